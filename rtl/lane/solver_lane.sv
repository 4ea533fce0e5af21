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
    input  logic [35:0] source_start  [4],
    input  logic [35:0] source_change [4],

    output logic        output_valid,
    output logic [15:0] output_window,
    output logic [17:0] output_value  [4],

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
    logic [31:0] shape;
    logic [31:0] band;
    logic [11:0] switch_init;
    logic [23:0] device_kind;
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
    typedef enum logic [3:0] {
        TARGET_NONE,
        TARGET_REGISTER,
        TARGET_STATE,
        TARGET_OUTPUT,
        TARGET_COEFF,
        TARGET_TOPOLOGY
    } target_t;

    logic        request_pending;
    logic        request_write;
    logic [23:0] request_address;
    logic [31:0] request_data;
    logic [2:0]  request_phase;
    target_t     target;
    logic        register_known;
    logic        register_read_only;
    logic        register_halted;
    logic [4:0]  coeff_position;

    assign coeff_position = request_address[16:12];

    always_comb begin
        target = TARGET_NONE;
        if (request_address[1:0] == 2'b00) begin
            if (request_address[23:16] == 8'h00)
                target = TARGET_REGISTER;
            else if (request_address[23:16] == 8'h01 && request_address[15:7] == '0)
                target = TARGET_STATE;
            else if (request_address[23:16] == 8'h02 && request_address[15:5] == '0)
                target = TARGET_OUTPUT;
            else if (request_address[23:20] == 4'h1 && request_address[19:17] == 3'b000 && coeff_position < 5'd24)
                target = TARGET_COEFF;
            else if (request_address[23:20] == 4'h2 && request_address[19:14] == '0)
                target = TARGET_TOPOLOGY;
        end
    end

    // counters
    typedef enum logic [3:0] {
        COUNT_STEPS,
        COUNT_EVENTS,
        COUNT_GATE_EVENTS,
        COUNT_DIODE_EVENTS,
        COUNT_RETRIES,
        COUNT_CUT_FOURTH,
        COUNT_CUT_RETRY,
        COUNT_CUT_CYCLES,
        COUNT_INVALID,
        COUNT_SHOOT,
        COUNT_CYCLES_LAST,
        COUNT_CYCLES_MAX,
        COUNT_OVERFLOW
    } counter_t;

    logic [31:0] counter [13];

    // register read selection, one bit per register, decoded ahead of the
    // read mux so the mux starts from flops
    logic [32:0] read_select, read_select_held;
    logic [31:0] read_value [33];

    always_comb begin
        register_known     = 1'b1;
        register_read_only = 1'b0;
        register_halted    = 1'b1;
        read_select        = '0;
        case (request_address[15:0])
            16'h0000: begin read_select[0] = 1'b1; register_halted = 1'b0; end
            16'h0004: begin read_select[1] = 1'b1; register_read_only = 1'b1; end
            16'h0008: read_select[2] = 1'b1;
            16'h000C: read_select[3] = 1'b1;
            16'h0010: read_select[4] = 1'b1;
            16'h0014: begin read_select[5] = 1'b1; register_read_only = 1'b1; end
            16'h0018: read_select[6] = 1'b1;
            16'h001C: read_select[7] = 1'b1;
            default: begin
                if (request_address[15:6] == 10'h001 && request_address[5:2] < 4'd12) begin
                    for (int k = 0; k < 12; k++)
                        read_select[8 + k] = (request_address[5:2] == 4'(k));
                end else if (request_address[15:7] == 9'h001 && request_address[6:2] < 5'd13) begin
                    for (int k = 0; k < 13; k++)
                        read_select[20 + k] = (request_address[6:2] == 5'(k));
                    register_read_only = 1'b1;
                end else begin
                    register_known = 1'b0;
                end
            end
        endcase
    end

    always_comb begin
        read_value[0] = {31'b0, run};
        read_value[1] = {last_window, fault_first, 6'b0, fault, lane_running};
        read_value[2] = shape;
        read_value[3] = band;
        read_value[4] = {20'b0, switch_init};
        read_value[5] = {11'b0, current_set, 4'b0, current_vector};
        read_value[6] = {8'b0, device_kind};
        read_value[7] = gate_map_word;
        for (int k = 0; k < 12; k++) read_value[8 + k]  = {3'b0, hint[k]};
        for (int k = 0; k < 13; k++) read_value[20 + k] = counter[k];
    end

    always_ff @(posedge clk) read_select_held <= read_select;

    // ------------------------------------------------------------------------
    // Register port sequence: latch, access, answer
    // ------------------------------------------------------------------------
    logic        run_start;
    logic        write_enable;
    logic [31:0] state_low;
    logic        counter_clear;
    logic        fault_clear;

    // The decoded write is registered and performed in phase 2, which keeps
    // the address decode off the paths into the memories.
    logic        write_control, write_shape, write_band, write_switch_init, write_device_kind, write_gate_map;
    logic        write_state_low, write_state_high, write_topology;
    logic [23:0] write_coeff;
    logic [11:0] write_hint;

    // The status is decided in phase 1 from the address decode held in phase
    // 0, and the write strobes are registered from it for phase 2.
    logic [7:0] status_held;
    target_t    target_held;
    logic       known_held, read_only_held, halted_held;

    always_ff @(posedge clk) begin
        target_held    <= target;
        known_held     <= register_known;
        read_only_held <= register_read_only;
        halted_held    <= register_halted;
    end

    always_comb begin
        status_held = STATUS_OK;
        case (target_held)
            TARGET_NONE:     status_held = STATUS_BAD_ADDRESS;
            TARGET_REGISTER: begin
                if (!known_held)                                  status_held = STATUS_BAD_ADDRESS;
                else if (request_write && read_only_held)         status_held = STATUS_READ_ONLY;
                else if (request_write && halted_held && lane_running) status_held = STATUS_LANE_RUNNING;
            end
            TARGET_OUTPUT:   if (request_write) status_held = STATUS_READ_ONLY;
            default:         if (lane_running)  status_held = STATUS_LANE_RUNNING;
        endcase
    end

    assign write_enable = request_pending && request_phase == 3'd1 && request_write && status_held == STATUS_OK;

    always_ff @(posedge clk) begin
        logic is_register;
        is_register       = write_enable && target_held == TARGET_REGISTER;
        write_control     <= is_register && request_address[15:0] == 16'h0000;
        write_shape       <= is_register && request_address[15:0] == 16'h0008;
        write_band        <= is_register && request_address[15:0] == 16'h000C;
        write_switch_init <= is_register && request_address[15:0] == 16'h0010;
        write_device_kind <= is_register && request_address[15:0] == 16'h0018;
        write_gate_map    <= is_register && request_address[15:0] == 16'h001C;
        for (int k = 0; k < 12; k++)
            write_hint[k] <= is_register && request_address[15:6] == 10'h001 && request_address[5:2] == 4'(k);
        write_state_low   <= write_enable && target_held == TARGET_STATE && !request_address[2];
        write_state_high  <= write_enable && target_held == TARGET_STATE && request_address[2];
        for (int p = 0; p < 24; p++)
            write_coeff[p] <= write_enable && target_held == TARGET_COEFF && coeff_position == 5'(p);
        write_topology    <= write_enable && target_held == TARGET_TOPOLOGY;
    end


    // memory words for the register port, held one cycle off the memory outputs
    logic [31:0] register_held, read_held;
    logic [35:0] output_held;
    logic [35:0] snapshot_held;
    logic [17:0] coeff_held;
    logic [5:0]  topology_held;

    always_ff @(posedge clk) begin
        snapshot_held <= snapshot_read_data;
        coeff_held    <= coeff_read_data;
        topology_held <= topology_read_data;
    end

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
            if (request_phase == 3'd1) reg_status <= status_held;
            if (write_control) begin
                run <= request_data[0];
                if (request_data[0] && !lane_running) run_start <= 1'b1;
                fault_clear   <= request_data[1];
                counter_clear <= request_data[2];
            end
            if (write_shape)       shape         <= request_data & 32'hFF7F_DF7F;
            if (write_band)        band          <= request_data;
            if (write_switch_init) switch_init   <= request_data[11:0];
            if (write_device_kind) device_kind   <= request_data[23:0];
            if (write_gate_map)    gate_map_word <= request_data;
            for (int k = 0; k < 12; k++)
                if (write_hint[k]) hint[k] <= request_data[28:0];
            if (write_state_low)   state_low     <= request_data;
            // read data in three registered steps: register file and output
            // words, then the selection by target, then the answer
            if (request_phase == 3'd2) begin
                logic [31:0] selected;
                selected = '0;
                for (int k = 0; k < 33; k++)
                    selected = selected | (read_select_held[k] ? read_value[k] : 32'd0);
                register_held <= selected;
                output_held   <= output_full[request_address[4:3]];
            end
            if (request_phase == 3'd3) begin
                case (target)
                    TARGET_REGISTER: read_held <= register_held;
                    TARGET_STATE:    read_held <= request_address[2] ? {{28{snapshot_held[35]}}, snapshot_held[35:32]}
                                                                     : snapshot_held[31:0];
                    TARGET_OUTPUT:   read_held <= request_address[2] ? {{28{output_held[35]}}, output_held[35:32]}
                                                                     : output_held[31:0];
                    TARGET_COEFF:    read_held <= {14'b0, coeff_held};
                    TARGET_TOPOLOGY: read_held <= {26'b0, topology_held};
                    default:         read_held <= '0;
                endcase
            end
            if (request_phase == 3'd4) begin
                request_pending <= 1'b0;
                reg_done        <= 1'b1;
                reg_read_data   <= (reg_status == STATUS_OK) ? read_held : 32'd0;
            end
        end

        if (rst) begin
            request_pending <= 1'b0;
            run             <= 1'b0;
            shape           <= '0;
            band            <= '0;
            switch_init     <= '0;
            device_kind     <= '0;
            gate_map_word   <= 32'hFFFF_FFFF;
            hint            <= '{default: '0};
            reg_status      <= STATUS_OK;
            reg_read_data   <= '0;
        end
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

    function automatic logic [31:0] saturating_increment(input logic [31:0] value);
        return (value == 32'hFFFF_FFFF) ? value : value + 32'd1;
    endfunction

    always_ff @(posedge clk) begin
        if (count_step)        counter[COUNT_STEPS]        <= saturating_increment(counter[COUNT_STEPS]);
        if (count_event)       counter[COUNT_EVENTS]       <= saturating_increment(counter[COUNT_EVENTS]);
        if (count_gate_event)  counter[COUNT_GATE_EVENTS]  <= saturating_increment(counter[COUNT_GATE_EVENTS]);
        if (count_diode_event) counter[COUNT_DIODE_EVENTS] <= saturating_increment(counter[COUNT_DIODE_EVENTS]);
        if (count_retry)       counter[COUNT_RETRIES]      <= saturating_increment(counter[COUNT_RETRIES]);
        if (count_cut_fourth)  counter[COUNT_CUT_FOURTH]   <= saturating_increment(counter[COUNT_CUT_FOURTH]);
        if (count_cut_retry)   counter[COUNT_CUT_RETRY]    <= saturating_increment(counter[COUNT_CUT_RETRY]);
        if (count_cut_cycles)  counter[COUNT_CUT_CYCLES]   <= saturating_increment(counter[COUNT_CUT_CYCLES]);
        if (count_invalid)     counter[COUNT_INVALID]      <= saturating_increment(counter[COUNT_INVALID]);
        if (count_shoot)       counter[COUNT_SHOOT]        <= saturating_increment(counter[COUNT_SHOOT]);
        if (overflow)          counter[COUNT_OVERFLOW]     <= saturating_increment(counter[COUNT_OVERFLOW]);
        if (count_step) begin
            counter[COUNT_CYCLES_LAST] <= 32'(step_cycles);
            if (32'(step_cycles) > counter[COUNT_CYCLES_MAX]) counter[COUNT_CYCLES_MAX] <= 32'(step_cycles);
        end
        if (rst || counter_clear) counter <= '{default: '0};
    end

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
        .coeff_read_select   (coeff_position),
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

endmodule
