// ============================================================================
// lane_sequencer.sv  Step control, interpolation and event selection
// ============================================================================

module lane_sequencer (
    input  logic               clk,
    input  logic               rst,

    // configuration, static while running
    input  logic [3:0]         state_count,
    input  logic [2:0]         source_count,
    input  logic [4:0]         width,
    input  logic [1:0]         batch_code,
    input  logic [3:0]         retry_limit,
    input  logic [2:0]         monitor_quads_max,
    input  logic [7:0]         cycle_budget,
    input  logic [3:0]         gate_map [8],
    input  logic [28:0]        hint [12],
    input  logic [11:0]        switch_init,
    input  logic               run,
    input  logic               run_start,
    output logic               busy,
    output logic               state_bank,

    // records
    input  logic               token_available,
    input  logic [15:0]        token_window,
    output logic               token_accept,
    input  logic               record_pending,
    input  logic [15:0]        head_time,
    input  logic [7:0]         head_gate,
    input  logic               head_shoot,
    input  logic               last_valid,
    input  logic [7:0]         last_gate,
    input  logic               last_shoot,
    output logic               record_advance,
    output logic               record_discard,

    // sources
    output logic               source_request,
    output logic [15:0]        source_window,
    input  logic               source_valid,
    input  logic [6:0]         start_delay,
    input  logic [35:0]        source_start  [4],
    input  logic [35:0]        source_change [4],

    // multiply-accumulate array
    output logic [9:0]         coeff_read_address,
    output logic               descriptor_load,
    output logic               column_valid,
    output logic               column_first,
    output logic               column_last,
    output logic               check_enable,
    output logic [3:0]         borrow,
    output logic signed [17:0] override_a [4],
    output logic signed [17:0] override_b [4],
    input  logic signed [35:0] product_in [4],
    output logic               curve_override,
    output logic signed [17:0] curve_a,
    output logic signed [17:0] curve_b,
    input  logic signed [35:0] curve_product,
    output logic [11:0]        switches,
    input  logic [3:0]         slot_role  [24],
    input  logic [3:0]         slot_index [24],
    output logic [2:0]         interp_read_quad,
    input  logic signed [40:0] read_sum   [4],
    input  logic [4:0]         read_shift [4],

    // monitor unit
    output logic               pass_start,
    output logic               divide_allowed,
    output logic [16:0]        time_now,
    input  logic               monitor_done,
    input  logic [11:0]        monitor_flips,
    input  logic               monitor_inconsistent,
    input  logic               best_valid,
    input  logic [19:0]        best_key,
    input  logic [16:0]        best_time,
    input  logic               best_after_edge,
    output logic [16:0]        edge_fraction,
    output logic signed [49:0] interp_value,
    output logic [5:0]         interp_shift,
    input  logic signed [35:0] shift_result,
    output logic signed [49:0] interp_base_value,
    output logic [5:0]         interp_base_shift,
    input  logic signed [35:0] base_shift_result,
    output logic               operand_bypass,
    output logic signed [35:0] bypass_value,

    // snapshot memory
    output logic [8:0]         snapshot_read_address,
    input  logic [35:0]        snapshot_read_data,
    output logic               snapshot_write,
    output logic [8:0]         snapshot_write_address,
    output logic [35:0]        snapshot_write_data,

    // topology table
    output logic [11:0]        topology_address,
    input  logic [5:0]         topology_data,

    // step results
    output logic               output_valid,
    output logic [15:0]        output_window,
    output logic [35:0]        output_value [4],
    output logic               output_write,
    output logic [1:0]         output_write_index,
    output logic [35:0]        output_write_value,
    output logic [15:0]        last_window,
    output logic [4:0]         current_set,
    output logic [11:0]        current_vector,

    // counter and fault events
    output logic               count_step,
    output logic               count_event,
    output logic               count_gate_event,
    output logic               count_diode_event,
    output logic               count_retry,
    output logic               count_cut_fourth,
    output logic               count_cut_retry,
    output logic               count_cut_cycles,
    output logic               count_invalid,
    output logic               count_shoot,
    output logic [15:0]        step_cycles,
    output logic               fault_event,
    output logic [7:0]         fault_cause
);

    localparam logic [3:0] ROLE_STATE = 4'd1;
    localparam logic [3:0] ROLE_OUT   = 4'd6;

    localparam logic [8:0] CHANGE_BASE = 9'd64;

    typedef enum logic [4:0] {
        IDLE,
        SOURCE_WAIT,
        PASS_ISSUE,
        PASS_WAIT,
        RELOAD_WAIT,
        DECIDE,
        TABLE_WAIT,
        RETRY_LOOKUP,
        EVENT_START,
        EVENT_LOOKUP,
        EVENT_WAIT,
        FINISH_START,
        FINISH_RUN,
        FINISH_WAIT,
        PUBLISH,
        BOUNDARY
    } step_state_t;

    typedef enum logic [1:0] {
        CUT_NONE,
        CUT_FOURTH,
        CUT_RETRY,
        CUT_CYCLES
    } cut_t;

    typedef enum logic [1:0] {
        MODE_ROLLBACK,
        MODE_FINISH
    } interp_mode_t;

    typedef enum logic [1:0] {
        ITEM_STATE,
        ITEM_SOURCE,
        ITEM_OUTPUT
    } item_t;

    step_state_t step_state;

    // ------------------------------------------------------------------------
    // Short sums and compares
    // ------------------------------------------------------------------------
    // Counters and compares of up to eight bits are written out bit by bit.
    // Yosys maps every $alu to a carry chain, and nextpnr adds a feed-in and
    // a feed-out cell to each chain, so a short chain costs more COMB than
    // the same sum in LUTs.
    function automatic logic [7:0] add8(input logic [7:0] a, input logic [7:0] b, input logic carry_in);
        logic carry;
        carry = carry_in;
        for (int i = 0; i < 8; i++) begin
            add8[i] = a[i] ^ b[i] ^ carry;
            carry   = (a[i] & b[i]) | (carry & (a[i] ^ b[i]));
        end
    endfunction

    // a < b, unsigned
    function automatic logic less8(input logic [7:0] a, input logic [7:0] b);
        logic result;
        result = 1'b0;
        for (int i = 0; i < 8; i++)
            result = (!a[i] && b[i]) || (!(a[i] ^ b[i]) && result);
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // Shape and fixed costs
    // ------------------------------------------------------------------------
    logic [2:0]  batches;
    logic [5:0]  state_source;
    logic [5:0]  event_delay;
    logic [5:0]  finish_items;
    logic [9:0]  check_cost;
    logic [6:0]  start_offset;
    logic [6:0]  event_cost;
    // the budget less the check cost and the late start, below 256 when
    // not negative, and the same for the pass after an event
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [10:0] cycle_limit;
    logic signed [10:0] event_limit;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        multi_batch;
    logic        early_start;
    logic        bypass_fits;

    // The pass after a rollback takes its first n + m operands straight from
    // the interpolator when they arrive exactly in column order (seven cycles).
    // Otherwise it waits until they are in the snapshot memory and the two
    // borrowed multipliers are free again.
    // registered, because SHAPE holds still while the lane runs and the
    // start offset from cycle 1 on
    always_ff @(posedge clk) begin
        logic [7:0] items;
        batches      <= 3'd1 << batch_code;
        multi_batch  <= (batch_code != 2'd0);
        items        = add8(8'(state_count), 8'(source_count), 1'b0);
        state_source <= 6'(items);
        bypass_fits  <= less8(items, 8'd7);
        event_delay  <= less8(items, 8'd7) ? 6'd7 : less8(items, 8'd9) ? 6'd9 : 6'(add8(items, 8'd0, 1'b1));
        early_start  <= (batch_code == 2'd0) && (state_count != 4'd0);
        finish_items <= 6'(add8(8'(state_count), 8'd4, 1'b0));
        check_cost   <= (10'(add8(add8(8'(width), 8'(monitor_quads_max), 1'b0), 8'd11, 1'b0)) << batch_code)
                      + 10'(add8(8'(state_count), (batch_code != 2'd0) ? 8'(width) + 8'd20 :
                                                  (state_count != 4'd0) ? 8'd15 : 8'd16, 1'b0));
        cycle_limit  <= 11'(cycle_budget) - 11'(check_cost) - 11'(start_offset);
        event_cost   <= 7'(add8(8'(event_delay), multi_batch ? add8(8'(width), 8'd4, 1'b0) :
                                                 (state_count != 4'd0) ? 8'hFF : 8'd0, 1'b0));
        event_limit  <= cycle_limit - 11'(event_cost);
    end

    // ------------------------------------------------------------------------
    // Step registers
    // ------------------------------------------------------------------------
    logic [11:0] vector, vector_candidate;
    logic [4:0]  set;
    // The accepted vector and set also serve as the fallback, because PUBLISH
    // and RUN leave the two equal at every step start, and only a consistent
    // DECIDE, which sets accepted_valid, changes them within a step.
    logic [11:0] accepted_vector;
    logic [4:0]  accepted_set;
    logic        bank, accepted_bank, start_bank;
    // 65536 less the time of the accepted segment, the fraction of its finish
    logic [16:0] accepted_left;
    logic        accepted_valid, results_accepted;
    logic [1:0]  event_count;
    logic [4:0]  retry_count;
    logic        retry_at_limit;
    cut_t        cut;
    logic [15:0] cycle;
    logic [15:0] window;
    logic [35:0] start_value  [4];
    logic [35:0] change_value [4];
    logic [3:0]  change_clamp;
    logic        copy_active;
    logic [1:0]  copy_index;
    logic        copy_change;

    logic [1:0]  batch;
    logic [4:0]  column;
    logic [5:0]  wait_count;
    logic [11:0] flip_mask;
    logic        any_inconsistent;
    logic        reload_to_finish;
    logic        checking;
    logic        after_rollback;
    logic        winner_edge;

    assign switches       = vector;
    assign current_set    = set;
    assign current_vector = vector;
    assign busy           = (step_state != IDLE);

    // ------------------------------------------------------------------------
    // Gate application through the hints
    // ------------------------------------------------------------------------
    logic [11:0] gate_vector_in;
    logic [7:0]  gate_in;
    logic [11:0] gated_vector;
    logic [11:0] edge_vector;
    logic [16:0] edge_time;
    logic [16:0] time_left;
    logic        finishing;

    assign finishing      = (step_state == FINISH_START) || (step_state == FINISH_RUN) ||
                            (step_state == FINISH_WAIT)  || (step_state == PUBLISH);
    assign gate_vector_in = finishing ? accepted_vector : vector;
    assign gate_in        = finishing ? last_gate : head_gate;

    // GATE_MAP decoded and registered, one transistor mask per gate input
    logic [11:0] gate_drives [8];

    always_ff @(posedge clk)
        for (int g = 0; g < 8; g++)
            for (int k = 0; k < 12; k++)
                gate_drives[g][k] <= (gate_map[g] == 4'(k));

    // Three register stages: inputs, switch changes, masks applied. The
    // result settles three cycles after the vector or the record changes,
    // well before the next decision reads it. A crossing diode borrows the
    // last two stages in DECIDE for its own hint, which leaves edge_vector
    // wrong for the two cycles after, when no state reads it.
    logic [11:0] gate_vector_held;
    logic [7:0]  gate_held;
    logic [11:0] own_on_held;
    logic [11:0] driven_held;
    logic        hint_load;
    logic [11:0] diode_bit;
    logic        diode_turning_on;

    // The second stage holds the hint mask of every switch that changes,
    // on masks for those turning off and off masks for those turning on.
    // A mask register is cleared through its synchronous reset when its
    // switch does not change, so the masks merge with a plain OR. The
    // hints only change while the lane is halted.
    logic [11:0] set_mask   [12];
    logic [11:0] clear_mask [12];

    assign diode_bit        = 12'd1 << best_key[3:0];
    assign diode_turning_on = !(|(vector & diode_bit));

    // The own diode of a transistor is looked up in the first stage, which
    // keeps its 12:1 select out of the mask registers' reset.
    always_ff @(posedge clk) begin
        gate_vector_held <= gate_vector_in;
        gate_held        <= gate_in;
        for (int k = 0; k < 12; k++)
            own_on_held[k] <= hint[k][28] && (hint[k][27:24] < 4'd12) && gate_vector_in[hint[k][27:24]];
        for (int k = 0; k < 12; k++) begin
            logic driven;
            logic turning_off, turning_on;
            driven = gate_vector_held[k];
            for (int g = 0; g < 8; g++)
                if (gate_drives[g][k]) driven = gate_held[g];
            turning_off = gate_vector_held[k] && !driven && !own_on_held[k];
            turning_on  = !gate_vector_held[k] && driven;
            if (hint_load) begin
                turning_off = diode_turning_on && diode_bit[k];
                turning_on  = !diode_turning_on && diode_bit[k];
            end
            driven_held[k] <= driven;
            set_mask[k]    <= turning_off ? hint[k][11:0] : 12'd0;
            clear_mask[k]  <= turning_on ? hint[k][23:12] : 12'd0;
        end
        if (hint_load) driven_held <= vector ^ diode_bit;
    end

    always_comb begin
        logic [11:0] set_bits, clear_bits;
        set_bits   = '0;
        clear_bits = '0;
        for (int t = 0; t < 12; t++) begin
            set_bits   = set_bits   | set_mask[t];
            clear_bits = clear_bits | clear_mask[t];
        end
        gated_vector = (driven_held | set_bits) & ~clear_bits;
    end

    always_ff @(posedge clk) begin
        edge_vector   <= gated_vector;
        edge_fraction <= (17'(head_time) >= time_now) ? 17'(head_time) - time_now : 17'd0;
        edge_time     <= (17'(head_time) >= time_now) ? 17'(head_time) : time_now;
        time_left     <= 17'd65536 - time_now;
    end

    // ------------------------------------------------------------------------
    // Winner of the detection, decided in DECIDE
    // ------------------------------------------------------------------------
    logic        take_edge, take_diode;
    logic [15:0] decide_fraction;
    logic [16:0] decide_time;
    logic [11:0] decide_vector;

    assign take_edge       = record_pending && (!best_valid || best_after_edge);
    assign decide_time     = take_edge ? edge_time : best_time;
    assign take_diode      = !take_edge && best_valid;
    assign decide_fraction = take_edge ? edge_fraction[15:0] : best_key[19:4];
    assign decide_vector   = take_edge ? edge_vector : (vector ^ (12'd1 << best_key[3:0]));

    // ------------------------------------------------------------------------
    // Interpolation: sat36(base + round16(slope * fraction)), one item a cycle
    // ------------------------------------------------------------------------
    interp_mode_t interp_mode;
    logic        interp_active;
    logic [3:0]  interp_item;
    logic [5:0]  interp_count;
    logic        interp_read_bank, interp_write_bank;
    logic [16:0] interp_fraction;
    logic [16:0] interp_source_fraction;
    logic        interp_launch;
    interp_mode_t interp_launch_mode;
    logic        interp_launch_accepted;
    logic        interp_stop;
    logic        decide_event, decide_finish;
    logic        event_fail;

    // decide_event and decide_finish are the outcomes of a consistent DECIDE.
    // An event whose pass the budget check would cut finishes at once.
    always_comb begin
        decide_event  = 1'b0;
        decide_finish = 1'b0;
        if (step_state == DECIDE && !any_inconsistent) begin
            if (!take_edge && !take_diode)  decide_finish = 1'b1;
            else if (event_count == 2'd3)   decide_finish = 1'b1;
            else if (event_fail)            decide_finish = 1'b1;
            else                            decide_event  = 1'b1;
        end
    end

    assign hint_load = decide_event && take_diode;

    // The state items are the same for a rollback and a finish, so a
    // consistent single-batch pass starts them one cycle before DECIDE.
    logic speculate;
    logic speculate_allowed;

    always_ff @(posedge clk)
        speculate_allowed <= early_start && checking && step_state == PASS_WAIT && !any_inconsistent;

    assign speculate = speculate_allowed && step_state == PASS_WAIT && monitor_done && !monitor_inconsistent;

    // A speculative start is applied last in the issue control, so the late
    // monitor_done steers only the final selection of each issue register.
    always_comb begin
        interp_launch          = 1'b0;
        interp_launch_mode     = MODE_ROLLBACK;
        interp_launch_accepted = 1'b0;
        if (step_state == DECIDE && !early_start && (decide_event || decide_finish) && !multi_batch) begin
            interp_launch      = 1'b1;
            interp_launch_mode = decide_finish ? MODE_FINISH : MODE_ROLLBACK;
        end else if (step_state == EVENT_START) begin
            interp_launch = 1'b1;
        end else if (step_state == FINISH_RUN) begin
            interp_launch          = 1'b1;
            interp_launch_mode     = MODE_FINISH;
            interp_launch_accepted = 1'b1;
        end
    end

    assign interp_stop = (step_state == DECIDE) && any_inconsistent;

    // stage 0: item decode and row search
    item_t       s0_kind;
    logic [3:0]  s0_index;
    logic [8:0]  s0_destination;
    logic        s0_found;
    logic [2:0]  s0_quad;
    logic [1:0]  s0_slot;

    logic [23:0] row_match;

    // interp_in_states and interp_rest count the items, so the row search
    // starts from flops. The descriptor comparisons of an item are made in
    // the cycle before it, for the index it will have.
    logic       interp_in_states;
    logic [3:0] interp_rest;
    logic [3:0] match_index;
    logic       ahead_in_states;
    logic [5:0] ahead_item;
    logic [3:0] ahead_rest;

    // ahead_* describe the item after the one in stage 0
    assign match_index = !interp_active ? 4'd0 : ahead_in_states ? 4'(ahead_item) : ahead_rest;

    // A state searches every slot for its STATE row, any other item the even
    // slots for an OUT row, so both share one priority encoder. A source
    // item searches too, and its result is not used. A run is never launched
    // while another one issues, so an idle issue stage means item 0 is next.
    logic match_state;

    assign match_state = interp_active ? ahead_in_states : (state_count != 4'd0);

    always_ff @(posedge clk)
        for (int p = 0; p < 24; p++)
            row_match[p] <= (match_state ? (slot_role[p] == ROLE_STATE) : (p % 2 == 0 && slot_role[p] == ROLE_OUT))
                            && (slot_index[p] == match_index);

    always_comb begin
        s0_kind        = ITEM_STATE;
        s0_index       = 4'(interp_item);
        s0_destination = {3'b000, interp_write_bank, 1'b0, 4'(interp_item)};
        if (!interp_in_states) begin
            s0_index = interp_rest;
            if (interp_mode == MODE_ROLLBACK) begin
                s0_kind        = ITEM_SOURCE;
                s0_destination = {3'b000, interp_write_bank, 1'b1, interp_rest};
            end else begin
                s0_kind        = ITEM_OUTPUT;
                s0_destination = 9'(interp_rest);
            end
        end


        s0_found = 1'b0;
        s0_quad  = '0;
        s0_slot  = '0;
        for (int p = 23; p >= 0; p--)
            if (row_match[p]) begin
                s0_found = 1'b1;
                s0_quad  = 3'(p / 4);
                s0_slot  = 2'(p % 4);
            end
    end

    // stages 1 to 4: quad read, row select, rounding shift, multiplier operands
    logic        s1_valid, s2_valid, s3_valid, s4_valid, s5_valid, s6_valid, s7_valid, s8_valid;
    item_t       s1_kind, s2_kind, s3_kind, s4_kind, s5_kind, s6_kind, s7_kind, s8_kind;
    logic [1:0]  s1_index;
    logic [8:0]  s1_destination, s2_destination, s3_destination, s4_destination, s5_destination;
    logic [8:0]  s6_destination, s7_destination, s8_destination;
    logic        s1_found;
    logic [1:0]  s1_slot;
    logic        s2_pair, s2_slope_odd, s2_base_odd, s2_empty;
    logic signed [35:0] s2_base, s3_base, s4_base, s5_base, s6_base;
    logic [16:0] s5_fraction, s6_fraction;
    logic        s5_carry_bit, s6_carry_bit;
    logic        s5_curve_bit, s6_curve_bit;

    always_ff @(posedge clk) begin
        s1_valid       <= interp_active && !interp_stop;
        s1_kind        <= s0_kind;
        s1_index       <= s0_index[1:0];
        s1_destination <= s0_destination;
        s1_found       <= s0_found;
        s1_slot        <= s0_slot;

        s2_valid       <= s1_valid;
        s2_kind        <= s1_kind;
        s2_destination <= s1_destination;
        // row selects within the pair, and no row for a missing one
        s2_pair        <= s1_slot[1];
        s2_slope_odd   <= (s1_kind == ITEM_OUTPUT) || s1_slot[0];
        s2_base_odd    <= (s1_kind == ITEM_STATE);
        s2_empty       <= !s1_found && s1_kind != ITEM_SOURCE;
        s2_base        <= snapshot_read_data;

        s3_valid       <= s2_valid;
        s3_kind        <= s2_kind;
        s3_destination <= s2_destination;
        s3_base        <= s2_base;

        s4_valid       <= s3_valid;
        s4_kind        <= s3_kind;
        s4_destination <= s3_destination;
        s4_base        <= s3_base;
    end

    // The copies at the step start and the source items share one read of
    // u(0) and du. The copies end by cycle 8 and the first source item
    // reaches stage 2 after the first pass, so the two never meet.
    logic [1:0]  source_select;
    logic [35:0] start_selected, change_selected;

    assign start_selected  = start_value[source_select];
    assign change_selected = change_value[source_select];

    // the quad the next cycle reads, for the registered read select
    assign interp_read_quad = s0_quad;

    // The two shared shifters carry, for a state, its STATE and CURV rows
    // (the CURV row follows the STATE row in the quad), for an output its KOUT
    // and OUT rows, and for a source du and u0 unchanged. The multiplier
    // operands then come straight from the shifters, and the state itself
    // bypasses them. Every value on the first shifter has eight zero low
    // bits, so du enters as du * 2**8 with shift 8, which gives du back.
    logic [1:0] slope_row, base_row;

    assign slope_row = {s2_pair, s2_slope_odd};
    assign base_row  = {s2_pair, s2_base_odd};

    always_ff @(posedge clk) begin
        if (s2_empty) begin
            interp_value      <= '0;
            interp_shift      <= '0;
            interp_base_value <= '0;
            interp_base_shift <= '0;
        end else if (s2_kind == ITEM_SOURCE) begin
            interp_value      <= {{6{change_selected[35]}}, change_selected, 8'b0};
            interp_shift      <= 6'd8;
            interp_base_value <= 50'($signed(start_selected));
            interp_base_shift <= '0;
        end else begin
            interp_value      <= {read_sum[slope_row][40], read_sum[slope_row], 8'b0};
            interp_shift      <= {1'b0, read_shift[slope_row]};
            interp_base_value <= {read_sum[base_row][40], read_sum[base_row], 8'b0};
            interp_base_shift <= {1'b0, read_shift[base_row]};
        end
    end

    logic signed [35:0] s4_slope;
    logic signed [35:0] s4_curve;
    logic signed [35:0] s4_base_value;
    logic [16:0]        s4_fraction;
    logic [14:0]        s4_weight;

    // Only a state has a curvature term. The other items zero its weight,
    // which leaves the borrowed operands free of an extra multiplexer.
    assign s4_slope      = shift_result;
    assign s4_curve      = base_shift_result;
    assign s4_base_value = (s4_kind == ITEM_STATE) ? s4_base : base_shift_result;
    assign s4_fraction   = (s4_kind == ITEM_SOURCE) ? interp_source_fraction : interp_fraction;

    // Parabola weight g = round16(f * (65536 - f)), formed on position 0 of
    // quad 1 in the cycle after the fraction is set and ready three cycles
    // later. No pass runs then, and the items never use that multiplier.
    logic        curve_load, curve_product_ready, curve_capture;
    logic [14:0] curve_weight;

    assign curve_override = curve_load;
    assign curve_a        = 18'(interp_fraction);
    assign curve_b        = 18'(17'd65536 - interp_fraction);

    always_ff @(posedge clk) begin
        curve_load          <= (interp_launch && interp_launch_accepted) || decide_event || decide_finish ||
                               step_state == EVENT_START;
        curve_product_ready <= curve_load;
        curve_capture       <= curve_product_ready;
        if (curve_capture) curve_weight <= 15'((curve_product + 36'sd32768) >>> 16);
    end

    assign s4_weight = (s4_kind == ITEM_STATE) ? curve_weight : 15'd0;

    always_comb begin
        borrow      = s4_valid ? 4'b1111 : 4'b0000;
        override_a[0] = s4_slope[35:18];
        override_a[1] = {1'b0, s4_slope[16:0]};
        override_a[2] = s4_curve[35:18];
        override_a[3] = {1'b0, s4_curve[16:0]};
        override_b[0] = 18'(s4_fraction);
        override_b[1] = 18'(s4_fraction);
        override_b[2] = 18'(s4_weight);
        override_b[3] = 18'(s4_weight);
    end

    // stages 5 to 9: products, partial sums, the two rounded terms, their
    // difference with saturation, write
    logic signed [37:0] s7_sum_high;
    logic        [17:0] s7_sum_low;
    logic signed [35:0] s7_curve_high;
    logic        [17:0] s7_curve_low;
    logic signed [38:0] s8_line;
    logic signed [18:0] s8_low;
    logic signed [39:0] final_sum;
    logic signed [35:0] s9_value;
    logic        s9_valid;
    item_t       s9_kind;
    logic [8:0]  s9_destination;

    assign final_sum = 40'(s8_line) + 40'(s8_low);

    // Rounded low term in one carry chain, since a - ~b equals a + b + 1
    // (18 bits of (product + carry * 2**17 + 2**15) >> 16).
    function automatic logic [17:0] low_term(input logic [18:0] product_bits, input logic [16:0] carry);
        return 18'((product_bits - ~{carry, 2'b00}) >> 1);
    endfunction

    always_ff @(posedge clk) begin
        s5_valid <= s4_valid;
        s6_valid <= s5_valid;
        s7_valid <= s6_valid;
        s8_valid <= s7_valid;
        s9_valid <= s8_valid;

        s5_kind        <= s4_kind;
        s5_destination <= s4_destination;
        s5_base        <= s4_base_value;
        s5_carry_bit   <= s4_slope[17];
        s5_curve_bit   <= s4_curve[17] && s4_kind == ITEM_STATE;
        s5_fraction    <= s4_fraction;

        s6_kind        <= s5_kind;
        s6_destination <= s5_destination;
        s6_base        <= s5_base;
        s6_carry_bit   <= s5_carry_bit;
        s6_curve_bit   <= s5_curve_bit;
        s6_fraction    <= s5_fraction;

        s7_kind        <= s6_kind;
        s7_destination <= s6_destination;
        s7_sum_high    <= (38'(product_in[0]) <<< 2) + 38'(s6_base);
        s7_sum_low     <= low_term(product_in[1][33:15], s6_carry_bit ? s6_fraction : 17'd0);
        s7_curve_high  <= 36'(product_in[2]) <<< 2;
        s7_curve_low   <= low_term(product_in[3][33:15], s6_curve_bit ? 17'(curve_weight) : 17'd0);

        s8_kind        <= s7_kind;
        s8_destination <= s7_destination;
        // high parts and low parts apart, so the low difference is a short chain
        s8_line        <= 39'(s7_sum_high) - 39'(s7_curve_high);
        s8_low         <= $signed({1'b0, s7_sum_low}) - $signed({1'b0, s7_curve_low});

        s9_kind        <= s8_kind;
        s9_destination <= s8_destination;
        if (final_sum[39:35] != {5{final_sum[39]}})
            s9_value <= final_sum[39] ? {1'b1, 35'b0} : {1'b0, {35{1'b1}}};
        else
            s9_value <= final_sum[35:0];
    end

    logic [35:0] output_register [4];

    always_ff @(posedge clk) begin
        if (s9_valid && s9_kind == ITEM_OUTPUT) output_register[s9_destination[1:0]] <= s9_value;
    end

    assign output_write       = s9_valid && s9_kind == ITEM_OUTPUT;
    assign output_write_index = s9_destination[1:0];
    assign output_write_value = s9_value;

    // ------------------------------------------------------------------------
    // Step-start copies of u(0) and du, one a cycle from cycle 1
    // ------------------------------------------------------------------------
    logic        copy_load;
    logic        copy_active_next, copy_change_next;
    logic [1:0]  copy_index_next;
    logic        take_start, take_change, take_high, take_low;

    assign copy_load = (step_state == SOURCE_WAIT) && source_valid;

    // u(0) for every source, then du for every source
    always_comb begin
        copy_active_next = copy_active;
        copy_change_next = copy_change;
        copy_index_next  = copy_index;
        if (copy_active) begin
            if (less8(add8(8'(copy_index), 8'd0, 1'b1), 8'(source_count))) begin
                copy_index_next = 2'(add8(8'(copy_index), 8'd0, 1'b1));
            end else begin
                copy_index_next  = '0;
                copy_change_next = 1'b1;
                copy_active_next = !copy_change;
            end
        end
        if (copy_load) begin
            copy_index_next  = '0;
            copy_change_next = 1'b0;
            copy_active_next = (source_count != 3'd0);
        end
        if (rst) copy_active_next = 1'b0;
    end

    // The source select and the form of the copy are registered ahead from
    // the next counter values, because the copy feeds the snapshot write
    // port directly.
    always_ff @(posedge clk) begin
        logic clamp_next, negative_next;
        clamp_next    = change_clamp[copy_index_next];
        negative_next = change_value[copy_index_next][35];
        copy_active   <= copy_active_next;
        copy_change   <= copy_change_next;
        copy_index    <= copy_index_next;
        source_select <= copy_active_next ? copy_index_next : s1_index;
        take_start    <= copy_active_next && !copy_change_next;
        take_change   <= copy_active_next && copy_change_next && !clamp_next;
        take_high     <= copy_active_next && copy_change_next && clamp_next && !negative_next;
        take_low      <= copy_active_next && copy_change_next && clamp_next && negative_next;
    end

    always_comb begin
        if (copy_active) begin
            snapshot_write         = 1'b1;
            snapshot_write_address = copy_change ? CHANGE_BASE | 9'(copy_index) : {3'b000, bank, 1'b1, 2'b00, copy_index};
        end else begin
            snapshot_write         = s9_valid && (s9_kind != ITEM_OUTPUT);
            snapshot_write_address = s9_destination;
        end
        snapshot_write_data = ({36{take_start}}  & start_selected) |
                              ({36{take_change}} & {change_selected[27:0], 8'b0}) |
                              ({36{take_high}}   & {1'b0, {35{1'b1}}}) |
                              ({36{take_low}}    & {1'b1, 35'b0}) |
                              ({36{!copy_active}} & s9_value);
    end

    assign bypass_value = s9_value;

    // issue control
    logic [5:0] ahead_next;

    assign ahead_next = 6'(add8(8'(ahead_item), 8'd0, 1'b1));

    always_ff @(posedge clk) begin
        if (rst) begin
            interp_active <= 1'b0;
        end else if (interp_launch) begin
            interp_mode       <= interp_launch_mode;
            interp_item       <= '0;
            interp_in_states  <= (state_count != 4'd0);
            interp_rest       <= '0;
            ahead_item        <= 6'd1;
            ahead_in_states   <= (state_count > 4'd1);
            ahead_rest        <= (state_count == 4'd0) ? 4'd1 : 4'd0;
            interp_active     <= 1'b1;
            interp_count      <= (interp_launch_mode == MODE_FINISH) ? finish_items : state_source;
            interp_read_bank  <= interp_launch_accepted ? accepted_bank : bank;
            interp_write_bank <= interp_launch_accepted ? !accepted_bank : !bank;
            if (interp_launch_accepted) interp_fraction <= accepted_left;
        end else if (interp_active) begin
            // the item in stage 0 takes over the one ahead of it
            interp_item      <= 4'(ahead_item);
            interp_in_states <= ahead_in_states;
            interp_rest      <= ahead_rest;
            ahead_item <= ahead_next;
            if (ahead_in_states) ahead_in_states <= less8(8'(ahead_next), 8'(state_count));
            else                 ahead_rest      <= 4'(add8(8'(ahead_rest), 8'd0, 1'b1));
            // A speculative run never stops at DECIDE: a finish needs at least
            // five items, and the spare item of a one-item rollback writes an
            // unused source location.
            interp_active <= (less8(8'(ahead_item), 8'(interp_count)) || (early_start && step_state == DECIDE))
                             && !interp_stop;
        end

        if (speculate && !rst) begin
            interp_mode       <= MODE_ROLLBACK;
            interp_item       <= '0;
            interp_in_states  <= (state_count != 4'd0);
            interp_rest       <= '0;
            ahead_item        <= 6'd1;
            ahead_in_states   <= (state_count > 4'd1);
            ahead_rest        <= (state_count == 4'd0) ? 4'd1 : 4'd0;
            interp_active     <= 1'b1;
            interp_count      <= state_source;
            interp_read_bank  <= bank;
            interp_write_bank <= !bank;
        end

        // The outcome of DECIDE fixes the mode and the fractions of a started
        // run. An event with several batches starts its run after the reload,
        // and nothing writes the two fractions in between.
        if (decide_event) begin
            interp_fraction        <= 17'(decide_fraction);
            interp_source_fraction <= decide_time;
        end
        if (decide_finish) begin
            interp_fraction <= time_left;
            if (early_start) begin
                interp_mode  <= MODE_FINISH;
                interp_count <= finish_items;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Column issue
    // ------------------------------------------------------------------------
    logic [4:0] column_index;
    logic [8:0] column_address;

    assign column_index = 5'(add8(8'(column), 8'hFF, 1'b0));

    // the operand address of a column is formed in the cycle before it is read
    always_ff @(posedge clk) begin
        if (less8(8'(column), 8'(state_count)))
            column_address <= {3'b000, bank, 1'b0, 4'(column)};
        else if (less8(8'(column), 8'(state_source)))
            column_address <= {3'b000, bank, 1'b1, 4'(add8(8'(column), ~8'(state_count), 1'b1))};
        else
            column_address <= CHANGE_BASE | 9'(6'(add8(8'(column), ~8'(state_source), 1'b1)));
    end

    logic       issuing;
    logic [4:0] batch_block;

    assign issuing            = (step_state == PASS_ISSUE);
    assign batch_block        = (set << batch_code) | 5'(batch);
    assign coeff_read_address = {batch_block, (column == 5'd0) ? 5'd31 : column_index};

    // A pass of w = 0 issues its descriptor cycle alone. That cycle is then
    // also the first and the last, so the accumulators clear to the empty
    // sum and the monitor unit starts at w + 5 as for any other width.
    always_ff @(posedge clk) begin
        column_valid    <= issuing && (column != 5'd0);
        column_first    <= issuing && (column == 5'd1 || width == 5'd0);
        column_last     <= issuing && (column == width);
        descriptor_load <= issuing && (column == 5'd0);
        operand_bypass  <= issuing && after_rollback && (column != 5'd0) && less8(8'(column_index), 8'(state_source));
    end

    always_comb begin
        if (issuing && column != 5'd0)
            snapshot_read_address = column_address;
        else
            snapshot_read_address = {3'b000, interp_read_bank, 1'b0, s0_index};
    end

    assign check_enable   = checking;
    assign divide_allowed = !any_inconsistent;

    // ------------------------------------------------------------------------
    // Topology address
    // ------------------------------------------------------------------------
    always_comb begin
        case (step_state)
            IDLE, SOURCE_WAIT: topology_address = vector;
            DECIDE:            topology_address = vector ^ flip_mask;
            PUBLISH:           topology_address = edge_vector;
            default:           topology_address = vector_candidate;
        endcase
    end

    // ------------------------------------------------------------------------
    // Step control
    // ------------------------------------------------------------------------
    logic        head_shoot_latched;
    logic        topology_valid;
    logic [4:0]  topology_set;
    logic [5:0]  topology_held;
    step_state_t lookup_state;
    logic [1:0]  table_wait;
    logic [2:0]  lookup_lag;
    logic        hint_pending;
    logic        check_fail;
    logic [15:0] next_cycle;
    logic        boundary_apply;

    // The table word is registered before it steers anything, because the
    // memory's clock-to-output takes half the cycle.
    always_ff @(posedge clk) topology_held <= topology_data;

    assign topology_valid = topology_held[5];
    assign topology_set   = topology_held[4:0];
    assign next_cycle     = cycle + 16'd1;

    // finish items and nine cycles, one less after a speculative start
    logic [5:0] finish_wait;

    assign finish_wait = 6'(add8(8'(finish_items), 8'd8, step_state == FINISH_RUN || !early_start));

    // Cut before a pass that, with six monitor quads and the finish, would end
    // past the budget less the late start of the step. The comparison is
    // made a cycle ahead for the issue cycle, cycle + 1, because the count
    // advances every cycle of a step, and the limit carries that cycle and
    // the one of the comparison. A limit that is not negative is below 256.
    always_ff @(posedge clk)
        check_fail <= cycle_limit[10] || (cycle[15:8] != 8'd0) || (cycle[7:0] > 8'(cycle_limit));

    // the same check for the pass after an event decided in the next cycle
    always_ff @(posedge clk)
        event_fail <= event_limit[10] || (cycle[15:8] != 8'd0) || (cycle[7:0] > 8'(event_limit));

    always_ff @(posedge clk) begin
        token_accept      <= 1'b0;
        source_request    <= 1'b0;
        record_advance    <= 1'b0;
        record_discard    <= 1'b0;
        output_valid      <= 1'b0;
        pass_start        <= 1'b0;
        count_step        <= 1'b0;
        count_event       <= 1'b0;
        count_gate_event  <= 1'b0;
        count_diode_event <= 1'b0;
        count_retry       <= 1'b0;
        count_cut_fourth  <= 1'b0;
        count_cut_retry   <= 1'b0;
        count_cut_cycles  <= 1'b0;
        count_invalid     <= 1'b0;
        count_shoot       <= 1'b0;
        fault_event       <= 1'b0;

        if (step_state != IDLE && step_state != SOURCE_WAIT && !cycle[15])
            cycle <= next_cycle;

        // a crossing diode applies its own hint the cycle after DECIDE
        hint_pending <= hint_load;
        if (hint_pending) vector_candidate <= gated_vector;

        case (step_state)
            IDLE: begin
                if (run && token_available && !token_accept) begin
                    token_accept   <= 1'b1;
                    window         <= token_window;
                    source_request <= 1'b1;
                    source_window  <= token_window;
                    step_state     <= SOURCE_WAIT;
                end
            end

            // the vector has been in the table address since IDLE
            SOURCE_WAIT: begin
                if (source_valid) begin
                    start_value      <= source_start;
                    change_value     <= source_change;
                    for (int j = 0; j < 4; j++)
                        change_clamp[j] <= (source_change[j][35:27] != {9{source_change[j][35]}});
                    cycle            <= 16'd1;
                    start_offset     <= start_delay;
                    event_count      <= '0;
                    retry_count      <= '0;
                    retry_at_limit   <= (retry_limit == 4'd0);
                    accepted_valid   <= 1'b0;
                    results_accepted <= 1'b0;
                    time_now         <= '0;
                    start_bank       <= bank;
                    cut              <= CUT_NONE;
                    after_rollback   <= 1'b0;
                    if (topology_valid) begin
                        set <= topology_set;
                    end else begin
                        vector        <= accepted_vector;
                        set           <= accepted_set;
                        count_invalid <= 1'b1;
                        fault_event   <= 1'b1;
                        fault_cause   <= 8'd1;
                    end
                    begin_check_pass();
                end
            end

            PASS_ISSUE: begin
                if (column == 5'd0 && batch == 2'd0) results_accepted <= 1'b0;
                column <= 5'(add8(8'(column), 8'd0, 1'b1));
                if (column == width) begin
                    after_rollback <= 1'b0;
                    if (checking) begin
                        step_state <= PASS_WAIT;
                    end else begin
                        wait_count <= 6'd2;
                        step_state <= RELOAD_WAIT;
                    end
                end
            end

            PASS_WAIT: begin
                if (monitor_done) begin
                    flip_mask        <= flip_mask | monitor_flips;
                    any_inconsistent <= any_inconsistent | monitor_inconsistent;
                    if (less8(add8(8'(batch), 8'd0, 1'b1), 8'(batches))) begin
                        batch      <= 2'(add8(8'(batch), 8'd0, 1'b1));
                        column     <= '0;
                        step_state <= PASS_ISSUE;
                    end else begin
                        checking   <= 1'b0;
                        step_state <= DECIDE;
                    end
                end
            end

            // batch zero again in the accumulators before rows are read
            RELOAD_WAIT: begin
                wait_count <= 6'(add8(8'(wait_count), 8'hFF, 1'b0));
                if (wait_count == 6'd1) begin
                    results_accepted <= 1'b1;
                    step_state       <= reload_to_finish ? FINISH_RUN : EVENT_START;
                end
            end

            DECIDE: begin
                if (any_inconsistent) begin
                    vector_candidate <= vector ^ flip_mask;
                    count_retry      <= 1'b1;
                    retry_count      <= 5'(add8(8'(retry_count), 8'd0, 1'b1));
                    retry_at_limit   <= less8(8'(retry_limit), 8'(5'(add8(8'(retry_count), 8'd2, 1'b0))));
                    if (retry_at_limit) begin
                        cut             <= CUT_RETRY;
                        count_cut_retry <= 1'b1;
                        fault_event     <= 1'b1;
                        fault_cause     <= 8'd2;
                        step_state      <= FINISH_START;
                    end else begin
                        lookup_state <= RETRY_LOOKUP;
                        table_wait   <= 2'd1;
                        step_state   <= TABLE_WAIT;
                    end
                end else begin
                    accepted_valid   <= 1'b1;
                    accepted_vector  <= vector;
                    accepted_set     <= set;
                    accepted_bank    <= bank;
                    accepted_left    <= time_left;
                    results_accepted <= !multi_batch;
                    winner_edge      <= take_edge;
                    vector_candidate <= decide_vector;
                    head_shoot_latched <= head_shoot;
                    if (decide_finish) begin
                        if ((take_edge || take_diode) && event_count == 2'd3) begin
                            cut              <= CUT_FOURTH;
                            count_cut_fourth <= 1'b1;
                        end else if (take_edge || take_diode) begin
                            cut <= CUT_CYCLES;
                            if (take_edge && head_shoot) begin
                                count_shoot <= 1'b1;
                                fault_event <= 1'b1;
                                fault_cause <= 8'd3;
                            end
                        end
                        if (multi_batch) begin
                            begin_reload(1'b1);
                        end else begin
                            wait_count <= finish_wait;
                            step_state <= FINISH_WAIT;
                        end
                    end else if (multi_batch) begin
                        begin_reload(1'b0);
                    end else begin
                        if (take_edge) record_advance <= 1'b1;
                        time_now     <= decide_time;
                        lookup_state <= EVENT_LOOKUP;
                        lookup_lag   <= early_start ? 3'd5 : 3'd4;
                        table_wait   <= 2'd3;
                        step_state   <= TABLE_WAIT;
                    end
                end
            end

            // the table is addressed in the state before, or in the first
            // cycle here for an event decided in DECIDE
            TABLE_WAIT: begin
                table_wait <= 2'(add8(8'(table_wait), 8'hFF, 1'b0));
                if (table_wait == 2'd1) step_state <= lookup_state;
            end

            RETRY_LOOKUP: begin
                if (topology_valid) begin
                    vector <= vector_candidate;
                    set    <= topology_set;
                end else begin
                    vector        <= accepted_vector;
                    set           <= accepted_set;
                    count_invalid <= 1'b1;
                    fault_event   <= 1'b1;
                    fault_cause   <= 8'd1;
                end
                pass_or_cut();
            end

            EVENT_START: begin
                if (winner_edge) record_advance <= 1'b1;
                time_now     <= interp_source_fraction;
                lookup_state <= EVENT_LOOKUP;
                lookup_lag   <= 3'd2;
                table_wait   <= 2'd1;
                step_state   <= TABLE_WAIT;
            end

            EVENT_LOOKUP: begin
                if (winner_edge && head_shoot_latched) begin
                    count_shoot <= 1'b1;
                    fault_event <= 1'b1;
                    fault_cause <= 8'd3;
                end else if (!topology_valid) begin
                    count_invalid <= 1'b1;
                    fault_event   <= 1'b1;
                    fault_cause   <= 8'd1;
                end else begin
                    vector      <= vector_candidate;
                    set         <= topology_set;
                    event_count <= 2'(add8(8'(event_count), 8'd0, 1'b1));
                    count_event <= 1'b1;
                    if (winner_edge) count_gate_event  <= 1'b1;
                    else             count_diode_event <= 1'b1;
                end
                retry_count    <= '0;
                retry_at_limit <= (retry_limit == 4'd0);
                bank           <= !bank;
                after_rollback <= bypass_fits;
                // the rollback run started lookup_lag cycles before the pass
                // may issue
                wait_count <= 6'(add8(8'(event_delay), ~8'(lookup_lag), 1'b1));
                step_state <= EVENT_WAIT;
            end

            EVENT_WAIT: begin
                wait_count <= 6'(add8(8'(wait_count), 8'hFF, 1'b0));
                if (wait_count == 6'd1) pass_or_cut();
            end

            // restore the last accepted segment and evaluate it again
            FINISH_START: begin
                after_rollback <= 1'b0;
                vector <= accepted_vector;
                set    <= accepted_set;
                if (accepted_valid) begin
                    bank <= accepted_bank;
                end else begin
                    bank          <= start_bank;
                    accepted_bank <= start_bank;
                    accepted_left <= 17'd65536;
                end
                if (results_accepted)
                    step_state <= FINISH_RUN;
                else
                    begin_reload(1'b1);
            end

            FINISH_RUN: begin
                wait_count <= finish_wait;
                step_state <= FINISH_WAIT;
            end

            FINISH_WAIT: begin
                wait_count <= 6'(add8(8'(wait_count), 8'hFF, 1'b0));
                if (wait_count == 6'd1) step_state <= PUBLISH;
            end

            PUBLISH: begin
                output_valid    <= 1'b1;
                output_window   <= window;
                output_value    <= output_register;
                last_window     <= window;
                count_step      <= 1'b1;
                step_cycles     <= cycle;
                if (cut == CUT_CYCLES) count_cut_cycles <= 1'b1;
                state_bank      <= !accepted_bank;
                bank            <= !accepted_bank;
                set             <= accepted_set;
                vector          <= accepted_vector;
                vector_candidate <= edge_vector;
                record_discard  <= 1'b1;
                boundary_apply  <= (cut != CUT_NONE) && last_valid && !last_shoot;
                lookup_state    <= BOUNDARY;
                table_wait      <= 2'd1;
                step_state      <= TABLE_WAIT;
            end

            // the window's last gate vector after a cut, kept only when valid
            BOUNDARY: begin
                if (boundary_apply) begin
                    if (topology_valid) begin
                        vector <= vector_candidate;
                        set    <= topology_set;
                    end else begin
                        count_invalid <= 1'b1;
                        fault_event   <= 1'b1;
                        fault_cause   <= 8'd1;
                    end
                end
                step_state <= IDLE;
            end

            default: step_state <= IDLE;
        endcase

        if (run_start) begin
            vector          <= switch_init;
            accepted_vector <= switch_init;
            accepted_set    <= '0;
            set             <= '0;
            bank            <= state_bank;
        end

        if (rst) begin
            step_state   <= IDLE;
            state_bank   <= 1'b0;
            bank         <= 1'b0;
            checking     <= 1'b0;
            cycle        <= '0;
            start_offset <= '0;
            last_window  <= '0;
            vector       <= '0;
            set          <= '0;
            output_value <= '{default: '0};
        end
    end

    task automatic begin_check_pass();
        batch            <= '0;
        column           <= '0;
        flip_mask        <= '0;
        any_inconsistent <= 1'b0;
        checking         <= 1'b1;
        pass_start       <= 1'b1;
        step_state       <= PASS_ISSUE;
    endtask

    task automatic begin_reload(input logic to_finish_run);
        batch            <= '0;
        column           <= '0;
        checking         <= 1'b0;
        reload_to_finish <= to_finish_run;
        step_state       <= PASS_ISSUE;
    endtask

    task automatic pass_or_cut();
        if (check_fail) begin
            cut        <= CUT_CYCLES;
            step_state <= FINISH_START;
        end else begin
            begin_check_pass();
        end
    endtask

endmodule
