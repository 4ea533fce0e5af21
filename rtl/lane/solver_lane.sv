// ============================================================================
// solver_lane.sv  Solver lane with registers, memories and counters
// ============================================================================

// LANE is part of the fixed port list; every lane is identical inside.
/* verilator lint_off UNUSEDPARAM */
module solver_lane #(
    parameter int LANE = 0
) (
/* verilator lint_on UNUSEDPARAM */
    input  logic        clk,
    input  logic        rst,

    input  logic        reg_request,
    input  logic        reg_write,
    input  logic [23:0] reg_address,
    input  logic [31:0] reg_write_data,
    output logic        reg_done,
    output logic [7:0]  reg_status,
    output logic [31:0] reg_read_data,

    input  logic        record_valid,
    input  logic [17:0] record_data,
    output logic        record_ready,

    output logic        source_request,
    output logic [15:0] source_window,
    input  logic        source_valid,
    input  logic [6:0]  start_delay,
    input  logic [35:0] source_start  [4],
    input  logic [35:0] source_change [4],

    output logic        output_valid,
    output logic [15:0] output_window,
    output logic [17:0] output_value  [4],

    output logic        quantity_valid,
    output logic [5:0]  quantity_index,
    output logic [35:0] quantity_value,
    output logic        quantity_commit,

    output logic        lane_running,
    output logic        lane_fault
);

    localparam logic [7:0] STATUS_OK           = 8'h00;
    localparam logic [7:0] STATUS_BAD_ADDRESS  = 8'h02;
    localparam logic [7:0] STATUS_READ_ONLY    = 8'h03;
    localparam logic [7:0] STATUS_LANE_RUNNING = 8'h04;

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------
    logic        run;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] shape;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [31:0] band;
    logic [11:0] switch_init;
    logic [31:0] gate_map_word;
    logic [28:0] hint [12];
    logic [3:0]  gate_map [8];
    logic        fault;
    logic [7:0]  fault_first;
    logic        busy;
    logic        state_bank;

    logic [35:0] snapshot_read_data;
    logic [5:0]  topology_read_data;
    logic [17:0] coeff_read_data;
    logic [35:0] output_full [4];
    logic [15:0] last_window;
    logic [4:0]  current_set;
    logic [11:0] current_vector;

    for (genvar g = 0; g < 8; g++) begin : gates
        assign gate_map[g] = gate_map_word[4*g +: 4];
    end

    // registered, because it steers every memory port and the record intake
    always_ff @(posedge clk) lane_running <= !rst && (run || busy);
    assign lane_fault   = fault;

    // ------------------------------------------------------------------------
    // Register port decode
    // ------------------------------------------------------------------------
    logic        request_pending;
    logic        request_write;
    logic [23:0] request_address;
    logic [31:0] request_data;
    logic [2:0]  request_phase;
    logic [4:0]  coeff_position;
    logic [15:0] offset;
    logic [3:0]  counter_index;
    logic [3:0]  shadow_entry;

    assign coeff_position = request_address[16:12];

    // one decode of the coefficient memory for its write and its readback
    logic [23:0] coeff_selected;

    always_comb
        for (int p = 0; p < 24; p++) coeff_selected[p] = coeff_position == 5'(p);
    assign offset         = request_address[15:0];
    assign counter_index  = request_address[5:2];

    // Hints and the other host-only words are read back from a copy in
    // distributed memory: hints 0 to 11, then BAND, SHAPE, GATE_MAP and
    // DEVICE_KIND.
    assign shadow_entry = request_address[6] ? request_address[5:2]
                                             : {2'b11, request_address[4], request_address[3] ^ request_address[2]};

    localparam int READ_CONTROL     = 0;
    localparam int READ_STATUS      = 1;
    localparam int READ_VECTOR      = 2;
    localparam int READ_SWITCH_INIT = 3;
    localparam int READ_GATE_MAP    = 4;   // all ones until GATE_MAP is written
    localparam int READ_SHADOW      = 5;
    localparam int READ_COUNTER     = 6;
    localparam int READ_CYCLES_LAST = 7;
    localparam int READ_CYCLES_MAX  = 8;
    localparam int READ_STATE_LOW   = 9;
    localparam int READ_STATE_HIGH  = 10;
    localparam int READ_OUTPUT_LOW  = 11;
    localparam int READ_OUTPUT_HIGH = 15;
    localparam int READ_COEFF       = 19;
    localparam int READ_TOPOLOGY    = 20;
    localparam int READ_SOURCES     = 21;

    logic        is_register, is_state, is_output, is_coeff, is_topology;
    logic        register_known, register_read_only, register_halted;
    logic        counter_read, shadow_offset;
    logic [READ_SOURCES-1:0] read_select;
    logic [15:0] shadow_written;

    // Address fields that steer the status and the read are decoded in the
    // cycle after the request and held, so later stages start from flops.
    always_comb begin
        logic aligned, hint_offset, counter_offset, low_offset;
        aligned        = request_address[1:0] == 2'b00;
        is_register    = aligned && request_address[23:16] == 8'h00;
        is_state       = aligned && request_address[23:16] == 8'h01 && request_address[15:7] == '0;
        is_output      = aligned && request_address[23:16] == 8'h02 && request_address[15:5] == '0;
        is_coeff       = aligned && request_address[23:20] == 4'h1 && request_address[19:17] == 3'b000
                      && coeff_position < 5'd24;
        is_topology    = aligned && request_address[23:20] == 4'h2 && request_address[19:14] == '0;

        low_offset     = offset[15:5] == '0;
        hint_offset    = offset[15:6] == 10'h001 && offset[5:2] < 4'd12;
        counter_offset = offset[15:7] == 9'h001 && offset[6:2] < 5'd13;

        register_known     = low_offset || hint_offset || counter_offset;
        register_read_only = counter_offset || (low_offset && (offset[4:2] == 3'd1 || offset[4:2] == 3'd5));
        register_halted    = !(low_offset && offset[4:2] == 3'd0);
        shadow_offset      = hint_offset || (low_offset && (offset[4:2] == 3'd2 || offset[4:2] == 3'd3
                                                     || offset[4:2] == 3'd6 || offset[4:2] == 3'd7));
        counter_read       = is_register && !request_write && counter_offset && counter_index != 4'd10
                          && counter_index != 4'd11;

        read_select = '0;
        read_select[READ_CONTROL]     = low_offset && offset[4:2] == 3'd0;
        read_select[READ_STATUS]      = low_offset && offset[4:2] == 3'd1;
        read_select[READ_SWITCH_INIT] = low_offset && offset[4:2] == 3'd4;
        read_select[READ_VECTOR]      = low_offset && offset[4:2] == 3'd5;
        read_select[READ_GATE_MAP]    = low_offset && offset[4:2] == 3'd7 && !shadow_written[14];
        read_select[READ_SHADOW]      = shadow_offset && shadow_written[shadow_entry];
        read_select[READ_COUNTER]     = counter_offset && counter_index != 4'd10 && counter_index != 4'd11;
        read_select[READ_CYCLES_LAST] = counter_offset && counter_index == 4'd10;
        read_select[READ_CYCLES_MAX]  = counter_offset && counter_index == 4'd11;
        read_select = read_select & {READ_SOURCES{is_register}};
        read_select[READ_STATE_LOW]   = is_state && !request_address[2];
        read_select[READ_STATE_HIGH]  = is_state && request_address[2];
        for (int o = 0; o < 4; o++) begin
            read_select[READ_OUTPUT_LOW + o]  = is_output && request_address[4:3] == 2'(o) && !request_address[2];
            read_select[READ_OUTPUT_HIGH + o] = is_output && request_address[4:3] == 2'(o) && request_address[2];
        end
        read_select[READ_COEFF]       = is_coeff;
        read_select[READ_TOPOLOGY]    = is_topology;
    end

    logic                    register_held, state_held, output_held;
    logic                    known_held, read_only_held, halted_held;
    logic                    counter_read_held, shadow_held;
    logic [READ_SOURCES-1:0] read_select_held;

    always_ff @(posedge clk) begin
        register_held     <= is_register;
        state_held        <= is_state;
        output_held       <= is_output;
        known_held        <= register_known;
        read_only_held    <= register_read_only;
        halted_held       <= register_halted;
        counter_read_held <= counter_read;
        shadow_held       <= shadow_offset;
        read_select_held  <= read_select;
    end

    // ------------------------------------------------------------------------
    // Register port sequence: latch, decode, status, access, read, answer
    // ------------------------------------------------------------------------
    logic        run_start;
    logic        write_enable;
    logic [31:0] state_low;
    logic        counter_clear;
    logic        fault_clear;
    logic [7:0]  status_decided;
    logic        status_ok;

    always_comb begin
        status_decided = STATUS_OK;
        if (register_held) begin
            if (!known_held)                                           status_decided = STATUS_BAD_ADDRESS;
            else if (request_write && read_only_held)                  status_decided = STATUS_READ_ONLY;
            else if (request_write && halted_held && lane_running)     status_decided = STATUS_LANE_RUNNING;
        end else if (output_held) begin
            if (request_write) status_decided = STATUS_READ_ONLY;
        end else if (state_held || read_select_held[READ_COEFF] || read_select_held[READ_TOPOLOGY]) begin
            if (lane_running)  status_decided = STATUS_LANE_RUNNING;
        end else begin
            status_decided = STATUS_BAD_ADDRESS;
        end
    end

    assign write_enable = request_pending && request_phase == 3'd1 && request_write && status_decided == STATUS_OK;

    // The decoded write is registered and performed in phase 2, which keeps
    // the address decode off the paths into the memories.
    logic        write_control, write_shape, write_band, write_switch_init, write_device_kind, write_gate_map;
    logic        write_shadow, write_state_low, write_state_high, write_topology;
    logic [23:0] write_coeff;
    logic [11:0] write_hint;

    always_ff @(posedge clk) begin
        logic to_register;
        to_register       = write_enable && register_held;
        write_control     <= to_register && offset == 16'h0000;
        write_shape       <= to_register && offset == 16'h0008;
        write_band        <= to_register && offset == 16'h000C;
        write_switch_init <= to_register && offset == 16'h0010;
        write_device_kind <= to_register && offset == 16'h0018;
        write_gate_map    <= to_register && offset == 16'h001C;
        for (int k = 0; k < 12; k++)
            write_hint[k] <= to_register && offset[15:6] == 10'h001 && offset[5:2] == 4'(k);
        write_shadow      <= to_register && shadow_held;
        write_state_low   <= write_enable && state_held && !request_address[2];
        write_state_high  <= write_enable && state_held && request_address[2];
        for (int p = 0; p < 24; p++)
            write_coeff[p] <= write_enable && read_select_held[READ_COEFF] && coeff_selected[p];
        write_topology    <= write_enable && read_select_held[READ_TOPOLOGY];
    end

    logic [31:0] read_word, read_held;

    always_ff @(posedge clk) begin
        reg_done      <= 1'b0;
        run_start     <= 1'b0;
        counter_clear <= 1'b0;
        fault_clear   <= 1'b0;

        if (reg_request && !request_pending) begin
            request_pending <= 1'b1;
            request_write   <= reg_write;
            request_address <= reg_address;
            request_data    <= reg_write_data;
            request_phase   <= 3'd0;
        end else if (request_pending) begin
            request_phase <= request_phase + 3'd1;
            if (request_phase == 3'd1) begin
                reg_status <= status_decided;
                status_ok  <= status_decided == STATUS_OK;
            end
            if (write_control) begin
                run <= request_data[0];
                if (request_data[0] && !lane_running) run_start <= 1'b1;
                fault_clear   <= request_data[1];
                counter_clear <= request_data[2];
            end
            if (write_shape)       shape         <= request_data & 32'hFF7F_DF7F;
            if (write_band)        band          <= request_data;
            if (write_switch_init) switch_init   <= request_data[11:0];
            if (write_gate_map)    gate_map_word <= request_data;
            for (int k = 0; k < 12; k++)
                if (write_hint[k]) hint[k] <= request_data[28:0];
            if (write_state_low)   state_low     <= request_data;
            if (request_phase == 3'd3) read_held <= status_ok ? read_word : 32'd0;
            if (request_phase == 3'd4) begin
                request_pending <= 1'b0;
                reg_done        <= 1'b1;
                reg_read_data   <= read_held;
            end
        end

        if (rst) begin
            request_pending <= 1'b0;
            run             <= 1'b0;
            shape           <= '0;
            band            <= '0;
            switch_init     <= '0;
            gate_map_word   <= 32'hFFFF_FFFF;
            hint            <= '{default: '0};
            reg_status      <= STATUS_OK;
            reg_read_data   <= '0;
        end
    end

    // ------------------------------------------------------------------------
    // Shadow words for read back
    // ------------------------------------------------------------------------
    // A word reads as its reset value, zero, until it is written after reset,
    // because the memory itself is not reset.
    logic [31:0] shadow_memory [16];
    logic [31:0] shadow_write_data;

    always_comb begin
        shadow_write_data = request_data;
        if (!offset[6]) begin
            if (offset[4:2] == 3'd2) shadow_write_data = request_data & 32'hFF7F_DF7F;
            if (offset[4:2] == 3'd6) shadow_write_data = request_data & 32'h00FF_FFFF;
        end else begin
            shadow_write_data = request_data & 32'h1FFF_FFFF;
        end
    end

    always_ff @(posedge clk)
        if (write_shadow) shadow_memory[shadow_entry] <= shadow_write_data;

    always_ff @(posedge clk) begin
        for (int k = 0; k < 12; k++)
            if (write_hint[k]) shadow_written[k] <= 1'b1;
        if (write_band)        shadow_written[12] <= 1'b1;
        if (write_shape)       shadow_written[13] <= 1'b1;
        if (write_gate_map)    shadow_written[14] <= 1'b1;
        if (write_device_kind) shadow_written[15] <= 1'b1;
        if (rst) shadow_written <= '0;
    end

    // ------------------------------------------------------------------------
    // Faults and counters
    // ------------------------------------------------------------------------
    logic        count_step, count_event, count_gate_event, count_diode_event, count_retry;
    logic        count_cut_fourth, count_cut_retry, count_cut_cycles, count_invalid, count_shoot;
    logic [15:0] step_cycles;
    logic        fault_event;
    logic [7:0]  fault_cause;
    logic        overflow;

    always_ff @(posedge clk) begin
        if (fault_event && !fault) begin
            fault       <= 1'b1;
            fault_first <= fault_cause;
        end
        if (rst || fault_clear) begin
            fault       <= 1'b0;
            fault_first <= '0;
        end
    end

    // cycle counts of the steps
    logic [15:0] cycles_last, cycles_max;

    always_ff @(posedge clk) begin
        if (count_step) begin
            cycles_last <= step_cycles;
            if (step_cycles > cycles_max) cycles_max <= step_cycles;
        end
        if (rst || counter_clear) begin
            cycles_last <= '0;
            cycles_max  <= '0;
        end
    end

    // The event counters live in distributed memory at their register index
    // and share one saturating incrementer. An event sets its pending bit,
    // and in the next cycle the lowest pending counter is read, raised and
    // written back. A pending bit is dropped when its counter is picked, so
    // the pick never waits on the write. Entry 15 is never written and stays zero: a counter
    // cleared by COUNTER_CLEAR or reset is read from it on its next update,
    // so the clear needs no sweep.
    localparam logic [3:0] ZERO_ENTRY     = 4'd15;
    localparam int         OVERFLOW_INDEX = 12;

    logic [31:0] counter_memory [16];
    logic [15:0] count_pulse, count_pending, count_candidate, count_cleared;
    logic [3:0]  update_index, update_read_index;
    logic        update_write;
    logic [4:0]  update_increment;
    logic [32:0] update_sum;

    // A burst of dropped records raises OVERFLOW in every cycle, and it is
    // served last. Its pending bit therefore stands for a count of the drops
    // that wait, and its update adds them all.
    logic [3:0]  overflow_held;
    logic [4:0]  overflow_total;

    assign overflow_total = 5'(overflow_held) + 5'(overflow);

    initial for (int k = 0; k < 16; k++) counter_memory[k] = '0;

    assign count_pulse = {3'b000, overflow, 2'b00, count_shoot, count_invalid, count_cut_cycles, count_cut_retry,
                          count_cut_fourth, count_retry, count_diode_event, count_gate_event, count_event, count_step};

    assign update_sum        = {1'b0, counter_memory[update_read_index]} + 33'(update_increment);

    always_ff @(posedge clk)
        if (update_write) counter_memory[update_index] <= update_sum[32] ? '1 : update_sum[31:0];

    assign count_candidate = count_pulse | count_pending;

    // Two events of one counter must be written back one by one. The
    // schedule keeps them apart, and the simulation stops if it ever fails.
    // The check arms on the first cycle with rst high. The device holds rst
    // from configuration (the lane's reset flop starts at its set value),
    // while a simulator can start it low over random counter flops.
`ifdef VERILATOR
    logic count_check_armed;

    initial count_check_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (rst) count_check_armed <= 1'b1;
        if (count_check_armed && !rst && !counter_clear &&
            |(count_pulse & count_pending & ~(16'(1) << OVERFLOW_INDEX)))
            $error("counter event lost: pulse %h pending %h", count_pulse, count_pending);
        if (count_check_armed && !rst && !counter_clear && overflow_total[4])
            $error("overflow drops held past 15");
    end
`endif

    // A counter read takes the incrementer in phase 2 and keeps the result,
    // so every event up to phase 1 is in the word it returns. The read holds
    // back the other counters for one cycle only, which keeps a pending event
    // ahead of the next event of its counter.
    logic [31:0] counter_word;

    always_ff @(posedge clk) begin
        if (request_phase == 3'd2) counter_word <= update_sum[31:0];
        if (request_phase == 3'd2 && update_sum[32]) counter_word <= '1;
    end

    always_ff @(posedge clk) begin
        logic [3:0]  next_index;
        logic        next_write, next_increment, next_cleared;
        logic [15:0] lowest, picked;
        // the lowest pending counter, isolated on a carry chain and encoded
        // by OR trees, which keeps the selection a few levels deep
        lowest = count_candidate & (~count_candidate + 16'd1);
        if (request_pending && request_phase == 3'd1 && counter_read_held) begin
            picked         = 16'(1) << counter_index;
            next_index     = counter_index;
            next_write     = 1'b1;
            next_increment = count_candidate[counter_index];
            next_cleared   = count_cleared[counter_index];
        end else begin
            picked         = lowest;
            next_index     = {|(lowest & 16'hFF00), |(lowest & 16'hF0F0), |(lowest & 16'hCCCC), |(lowest & 16'hAAAA)};
            next_write     = |count_candidate;
            next_increment = next_write;
            next_cleared   = |(lowest & count_cleared);
        end
        // the cleared-counter select is made here, off the memory read path
        update_index      <= next_index;
        update_read_index <= next_cleared ? ZERO_ENTRY : next_index;
        update_write      <= next_write;
        update_increment  <= !next_increment ? 5'd0 : picked[OVERFLOW_INDEX] ? overflow_total : 5'd1;
        overflow_held     <= (next_increment && picked[OVERFLOW_INDEX]) ? 4'd0 : overflow_total[3:0];
        count_pending     <= count_candidate & ~(picked & {16{next_increment}});
        count_cleared     <= count_cleared & ~(picked & {16{next_write}});
        if (rst || counter_clear) begin
            update_write  <= 1'b0;
            overflow_held <= '0;
            count_pending <= '0;
            count_cleared <= '1;
        end
    end

    // ------------------------------------------------------------------------
    // Read selection
    // ------------------------------------------------------------------------
    // one-hot AND-OR over flops and memory outputs, zeroed for a refused access
    logic [35:0] snapshot_held;
    logic [17:0] coeff_held;
    logic [5:0]  topology_held;

    always_ff @(posedge clk) begin
        snapshot_held <= snapshot_read_data;
        coeff_held    <= coeff_read_data;
        topology_held <= topology_read_data;
    end

    always_comb begin
        logic [31:0] value [READ_SOURCES];
        value = '{default: '0};
        value[READ_CONTROL]     = {31'b0, run};
        value[READ_STATUS]      = {last_window, fault_first, 6'b0, fault, lane_running};
        value[READ_VECTOR]      = {11'b0, current_set, 4'b0, current_vector};
        value[READ_SWITCH_INIT] = {20'b0, switch_init};
        value[READ_GATE_MAP]    = 32'hFFFF_FFFF;
        value[READ_SHADOW]      = shadow_memory[shadow_entry];
        value[READ_COUNTER]     = counter_word;
        value[READ_CYCLES_LAST] = {16'b0, cycles_last};
        value[READ_CYCLES_MAX]  = {16'b0, cycles_max};
        value[READ_STATE_LOW]   = snapshot_held[31:0];
        value[READ_STATE_HIGH]  = {{28{snapshot_held[35]}}, snapshot_held[35:32]};
        for (int o = 0; o < 4; o++) begin
            value[READ_OUTPUT_LOW + o]  = output_full[o][31:0];
            value[READ_OUTPUT_HIGH + o] = {{28{output_full[o][35]}}, output_full[o][35:32]};
        end
        value[READ_COEFF]       = {14'b0, coeff_held};
        value[READ_TOPOLOGY]    = {26'b0, topology_held};
        read_word = '0;
        for (int s = 0; s < READ_SOURCES; s++)
            read_word = read_word | (read_select_held[s] ? value[s] : 32'd0);
    end

    // ------------------------------------------------------------------------
    // Snapshot and topology memories
    // ------------------------------------------------------------------------
    // The step never reads a snapshot word in the cycle it is written (the
    // smoke testbench asserts it), and the table is written only while halted,
    // so neither memory needs collision logic.
    (* no_rw_check *) logic [35:0] snapshot_memory [512];
    (* no_rw_check *) logic [5:0]  topology_memory [4096];

    logic        sequencer_snapshot_write;
    logic [8:0]  sequencer_snapshot_write_address;
    logic [35:0] sequencer_snapshot_write_data;
    logic [8:0]  sequencer_snapshot_read_address;
    logic [11:0] sequencer_topology_address;
    logic [9:0]  sequencer_coeff_address;

    logic        snapshot_write;
    logic [8:0]  snapshot_write_address;
    logic [35:0] snapshot_write_data;
    logic [8:0]  snapshot_read_address;
    logic [8:0]  register_state_address;

    assign register_state_address = {3'b000, state_bank, 1'b0, request_address[6:3]};

    always_comb begin
        if (lane_running) begin
            snapshot_write         = sequencer_snapshot_write;
            snapshot_write_address = sequencer_snapshot_write_address;
            snapshot_write_data    = sequencer_snapshot_write_data;
            snapshot_read_address  = sequencer_snapshot_read_address;
        end else begin
            snapshot_write         = write_state_high;
            snapshot_write_address = register_state_address;
            snapshot_write_data    = {request_data[3:0], state_low};
            snapshot_read_address  = register_state_address;
        end
    end

    always_ff @(posedge clk) begin
        if (snapshot_write) snapshot_memory[snapshot_write_address] <= snapshot_write_data;
        snapshot_read_data <= snapshot_memory[snapshot_read_address];
    end

    logic        topology_write;
    logic [11:0] topology_read_address;

    assign topology_write        = write_topology;
    assign topology_read_address = lane_running ? sequencer_topology_address : request_address[13:2];

    always_ff @(posedge clk) begin
        if (topology_write) topology_memory[request_address[13:2]] <= request_data[5:0];
        topology_read_data <= topology_memory[topology_read_address];
    end

    // ------------------------------------------------------------------------
    // Datapath
    // ------------------------------------------------------------------------
    logic [23:0]        coeff_write;
    logic               descriptor_load;
    logic               column_valid, column_first, column_last;
    logic               sums_ready, sums_ready_soon, check_enable;
    logic [3:0]         borrow;
    logic signed [17:0] override_a [4];
    logic signed [17:0] override_b [4];
    logic signed [35:0] product [4];
    logic               curve_override;
    logic signed [17:0] curve_a, curve_b;
    logic signed [35:0] curve_product;
    logic [11:0]        switches;
    logic [3:0]         slot_role  [24];
    logic [3:0]         slot_index [24];
    logic [2:0]         read_quad, interp_read_quad;
    logic signed [40:0] read_sum   [4];
    logic [4:0]         read_shift [4];
    logic [3:0]         read_index;
    logic               pass_start, divide_allowed, monitor_done, monitor_inconsistent;
    logic [11:0]        monitor_flips;
    logic [16:0]        time_now;
    logic               best_valid, best_after_edge;
    logic [19:0]        best_key;
    logic [16:0]        best_time, edge_fraction;
    logic signed [49:0] interp_value;
    logic [5:0]         interp_shift;
    logic signed [35:0] shift_result;
    logic signed [49:0] interp_base_value;
    logic [5:0]         interp_base_shift;
    logic signed [35:0] base_shift_result;
    logic               operand_bypass;
    logic signed [35:0] bypass_value;

    assign coeff_write = write_coeff;

    lane_mac mac (
        .clk                 (clk),
        .coeff_write         (coeff_write),
        .coeff_write_address (request_address[11:2]),
        .coeff_write_data    (request_data[17:0]),
        .coeff_read_address  (lane_running ? sequencer_coeff_address : request_address[11:2]),
        .coeff_read_select   (coeff_selected),
        .coeff_readback      (!lane_running),
        .coeff_read_data     (coeff_read_data),
        .descriptor_load     (descriptor_load),
        .column_valid        (column_valid),
        .column_first        (column_first),
        .column_last         (column_last),
        .operand             (operand_bypass ? bypass_value : snapshot_read_data),
        .sums_ready          (sums_ready),
        .sums_ready_soon     (sums_ready_soon),
        .borrow            (borrow),
        .override_a          (override_a),
        .override_b          (override_b),
        .product_out         (product),
        .curve_override      (curve_override),
        .curve_a             (curve_a),
        .curve_b             (curve_b),
        .curve_product       (curve_product),
        .slot_role           (slot_role),
        .slot_index          (slot_index),
        .read_quad           (read_quad),
        .read_sum            (read_sum),
        .read_shift          (read_shift),
        .read_index          (read_index)
    );

    lane_monitor monitor (
        .clk              (clk),
        .rst              (rst),
        .start            (sums_ready && check_enable),
        .start_soon       (sums_ready_soon && check_enable),
        .pass_start       (pass_start),
        .divide_allowed   (divide_allowed),
        .slot_role        (slot_role),
        .done             (monitor_done),
        .flip_mask        (monitor_flips),
        .inconsistent     (monitor_inconsistent),
        .best_valid       (best_valid),
        .best_key         (best_key),
        .best_time        (best_time),
        .best_after_edge  (best_after_edge),
        .edge_fraction    (edge_fraction),
        .interp_read_quad (interp_read_quad),
        .read_quad        (read_quad),
        .read_sum         (read_sum),
        .read_shift       (read_shift),
        .read_index       (read_index),
        .switches         (switches),
        .band             (band),
        .time_now         (time_now),
        .interp_value      (interp_value),
        .interp_shift      (interp_shift),
        .shift_result      (shift_result),
        .interp_base_value (interp_base_value),
        .interp_base_shift (interp_base_shift),
        .base_shift_result (base_shift_result)
    );

    // ------------------------------------------------------------------------
    // Records and step control
    // ------------------------------------------------------------------------
    logic        token_available, token_accept;
    logic [15:0] token_window;
    logic        record_pending, head_shoot, last_valid, last_shoot;
    logic [15:0] head_time;
    logic [7:0]  head_gate, last_gate;
    logic        record_advance, record_discard;

    lane_records records (
        .clk             (clk),
        .rst             (rst),
        .running         (lane_running),
        .clear           (run_start),
        .record_valid    (record_valid),
        .record_data     (record_data),
        .record_ready    (record_ready),
        .token_available (token_available),
        .token_window    (token_window),
        .token_accept    (token_accept),
        .record_pending  (record_pending),
        .head_time       (head_time),
        .head_gate       (head_gate),
        .head_shoot      (head_shoot),
        .last_valid      (last_valid),
        .last_gate       (last_gate),
        .last_shoot      (last_shoot),
        .record_advance  (record_advance),
        .record_discard  (record_discard),
        .overflow        (overflow)
    );

    logic        output_write;
    logic [1:0]  output_write_index;
    logic [35:0] output_write_value;

    lane_sequencer sequencer (
        .clk                    (clk),
        .rst                    (rst),
        .state_count            (shape[3:0]),
        .source_count           (shape[6:4]),
        .width                  (shape[12:8]),
        .batch_code             (shape[15:14]),
        .retry_limit            (shape[19:16]),
        .monitor_quads_max      (shape[22:20]),
        .cycle_budget           (shape[31:24]),
        .gate_map               (gate_map),
        .hint                   (hint),
        .switch_init            (switch_init),
        .run                    (run),
        .run_start              (run_start),
        .busy                   (busy),
        .state_bank             (state_bank),
        .token_available        (token_available),
        .token_window           (token_window),
        .token_accept           (token_accept),
        .record_pending         (record_pending),
        .head_time              (head_time),
        .head_gate              (head_gate),
        .head_shoot             (head_shoot),
        .last_valid             (last_valid),
        .last_gate              (last_gate),
        .last_shoot             (last_shoot),
        .record_advance         (record_advance),
        .record_discard         (record_discard),
        .source_request         (source_request),
        .source_window          (source_window),
        .source_valid           (source_valid),
        .start_delay            (start_delay),
        .source_start           (source_start),
        .source_change          (source_change),
        .coeff_read_address     (sequencer_coeff_address),
        .descriptor_load        (descriptor_load),
        .column_valid           (column_valid),
        .column_first           (column_first),
        .column_last            (column_last),
        .check_enable           (check_enable),
        .borrow               (borrow),
        .override_a             (override_a),
        .override_b             (override_b),
        .product_in             (product),
        .curve_override         (curve_override),
        .curve_a                (curve_a),
        .curve_b                (curve_b),
        .curve_product          (curve_product),
        .switches               (switches),
        .slot_role              (slot_role),
        .slot_index             (slot_index),
        .interp_read_quad       (interp_read_quad),
        .read_sum               (read_sum),
        .read_shift             (read_shift),
        .pass_start             (pass_start),
        .divide_allowed         (divide_allowed),
        .time_now               (time_now),
        .monitor_done           (monitor_done),
        .monitor_flips          (monitor_flips),
        .monitor_inconsistent   (monitor_inconsistent),
        .best_valid             (best_valid),
        .best_key               (best_key),
        .best_time              (best_time),
        .best_after_edge        (best_after_edge),
        .edge_fraction          (edge_fraction),
        .interp_value           (interp_value),
        .interp_shift           (interp_shift),
        .shift_result           (shift_result),
        .interp_base_value      (interp_base_value),
        .interp_base_shift      (interp_base_shift),
        .base_shift_result      (base_shift_result),
        .operand_bypass         (operand_bypass),
        .bypass_value           (bypass_value),
        .snapshot_read_address  (sequencer_snapshot_read_address),
        .snapshot_read_data     (snapshot_read_data),
        .snapshot_write         (sequencer_snapshot_write),
        .snapshot_write_address (sequencer_snapshot_write_address),
        .snapshot_write_data    (sequencer_snapshot_write_data),
        .topology_address       (sequencer_topology_address),
        .topology_data          (topology_read_data),
        .output_valid           (output_valid),
        .output_window          (output_window),
        .output_value           (output_full),
        .output_write           (output_write),
        .output_write_index     (output_write_index),
        .output_write_value     (output_write_value),
        .last_window            (last_window),
        .current_set            (current_set),
        .current_vector         (current_vector),
        .count_step             (count_step),
        .count_event            (count_event),
        .count_gate_event       (count_gate_event),
        .count_diode_event      (count_diode_event),
        .count_retry            (count_retry),
        .count_cut_fourth       (count_cut_fourth),
        .count_cut_retry        (count_cut_retry),
        .count_cut_cycles       (count_cut_cycles),
        .count_invalid          (count_invalid),
        .count_shoot            (count_shoot),
        .step_cycles            (step_cycles),
        .fault_event            (fault_event),
        .fault_cause            (fault_cause)
    );

    for (genvar o = 0; o < 4; o++) begin : outputs
        assign output_value[o] = output_full[o][35:18];
    end

    // ------------------------------------------------------------------------
    // Quantity stream
    // ------------------------------------------------------------------------
    // States and outputs are sent as the interpolator writes them, so the
    // last write of a step, the finish, is the one that counts. The step's
    // own three words follow output_valid, and the commit comes four cycles
    // after it.
    logic        state_write;
    logic [1:0]  tail_count;
    logic        tail_active;
    logic [1:0]  step_events, step_retries;
    logic        step_cut_fourth, step_cut_retry, step_cut_cycles, step_invalid, step_shoot;
    logic [7:0]  step_gates;

    assign state_write = lane_running && sequencer_snapshot_write
                      && sequencer_snapshot_write_address[8:6] == 3'b000
                      && !sequencer_snapshot_write_address[4];

    // step record with the counts of this cycle
    logic [1:0]  events_now, retries_now;
    logic        cut_fourth_now, cut_retry_now, cut_cycles_now, invalid_now, shoot_now;
    logic [6:0]  cycles_used;

    // The two-bit increments and the cycle clamp are written out, because
    // yosys puts every sum and compare on a carry chain.
    assign events_now     = (count_event && !(&step_events)) ? {^step_events, !step_events[0]} : step_events;
    assign retries_now    = (count_retry && !(&step_retries)) ? {^step_retries, !step_retries[0]} : step_retries;
    assign cut_fourth_now = step_cut_fourth | count_cut_fourth;
    assign cut_retry_now  = step_cut_retry  | count_cut_retry;
    assign cut_cycles_now = step_cut_cycles | count_cut_cycles;
    assign invalid_now    = step_invalid    | count_invalid;
    assign shoot_now      = step_shoot      | count_shoot;
    assign cycles_used    = (|step_cycles[15:7]) ? 7'd127 : step_cycles[6:0];

    // Word 32 is formed in the cycle in which a fault of the boundary lookup
    // latches, so it takes the fault register's next value.
    logic fault_next;

    assign fault_next = !(rst || fault_clear) && (fault || fault_event);

    always_ff @(posedge clk) begin
        quantity_valid  <= 1'b0;
        quantity_commit <= 1'b0;

        // A state write comes from the interpolator, never from the step-start
        // copies, so its word is the interpolator's result like an output's.
        if (state_write || output_write) begin
            quantity_valid <= 1'b1;
            quantity_value <= output_write_value;
        end
        if (state_write)
            quantity_index <= {2'b00, sequencer_snapshot_write_address[3:0]};
        else if (output_write)
            quantity_index <= {4'b0111, output_write_index};

        // step record, gathered over the step
        step_events     <= events_now;
        step_retries    <= retries_now;
        step_cut_fourth <= cut_fourth_now;
        step_cut_retry  <= cut_retry_now;
        step_cut_cycles <= cut_cycles_now;
        step_invalid    <= invalid_now;
        step_shoot      <= shoot_now;
        if (last_valid) step_gates <= last_gate;

        // The record is sent with output_valid and starts again, so a count
        // of the boundary lookup after it goes into the next step's record.
        if (count_step) begin
            quantity_valid  <= 1'b1;
            quantity_index  <= 6'd33;
            quantity_value  <= {20'b0, cycles_used, shoot_now, invalid_now, cut_cycles_now, cut_retry_now,
                                cut_fourth_now, retries_now, events_now};
            tail_active     <= 1'b1;
            tail_count      <= 2'd0;
            step_events     <= '0;
            step_retries    <= '0;
            step_cut_fourth <= 1'b0;
            step_cut_retry  <= 1'b0;
            step_cut_cycles <= 1'b0;
            step_invalid    <= 1'b0;
            step_shoot      <= 1'b0;
        end else if (tail_active) begin
            quantity_valid <= tail_count != 2'd2;
            tail_count     <= tail_count + 2'd1;
            case (tail_count)
                2'd0: begin
                    quantity_index <= 6'd34;
                    quantity_value <= {20'b0, output_window};
                end
                // two cycles after output_valid, when a cut step's boundary vector is in force
                2'd1: begin
                    quantity_index <= 6'd32;
                    quantity_value <= {10'b0, fault_next, current_set, step_gates, current_vector};
                end
                default: begin
                    quantity_commit <= 1'b1;
                    tail_active     <= 1'b0;
                end
            endcase
        end

        // The tail of the last step before a halt still runs, because
        // lane_running falls right after that step's publish.
        if (rst || run_start) begin
            quantity_valid  <= 1'b0;
            quantity_commit <= 1'b0;
            tail_active     <= 1'b0;
            tail_count      <= '0;
            step_events     <= '0;
            step_retries    <= '0;
            step_cut_fourth <= 1'b0;
            step_cut_retry  <= 1'b0;
            step_cut_cycles <= 1'b0;
            step_invalid    <= 1'b0;
            step_shoot      <= 1'b0;
            step_gates      <= '0;
        end
    end

endmodule
