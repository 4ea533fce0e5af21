// ============================================================================
// scenario_control.sv  Region 0x18: sources, leg pairs, I/O counters
// ============================================================================

module scenario_control #(
    parameter int    LANES      = 6,
    parameter string TABLE_FILE = "rtl/scenario/quarter_sine.mem"
) (
    input  logic        clk,
    input  logic        rst_n,

    // register port
    input  logic        reg_request,
    input  logic        reg_write,
    input  logic [23:0] reg_address,
    input  logic [31:0] reg_write_data,
    output logic        reg_done,
    output logic [7:0]  reg_status,
    output logic [31:0] reg_read_data,

    // lanes
    input  logic        lane_running   [LANES],
    input  logic        source_request [LANES],
    input  logic [15:0] source_window  [LANES],
    output logic        source_valid   [LANES],
    output logic [35:0] source_start   [LANES][4],
    output logic [35:0] source_change  [LANES][4],

    // sampler configuration and per-window drop counts
    output logic [31:0] leg_pairs      [LANES],
    input  logic [8:0]  window_drops   [LANES],

    // step timing and output crossing
    input  logic        solve_window,
    input  logic        solve_aligned,
    input  logic        solve_mismatch,
    input  logic        solve_realigned,
    input  logic        solve_sample_down,
    input  logic        output_late    [LANES]
);

    localparam logic [7:0] STATUS_OK           = 8'h00;
    localparam logic [7:0] STATUS_BAD_ADDRESS  = 8'h02;
    localparam logic [7:0] STATUS_READ_ONLY    = 8'h03;
    localparam logic [7:0] STATUS_LANE_RUNNING = 8'h04;

    // ------------------------------------------------------------------------
    // Request latch and address decode
    // ------------------------------------------------------------------------
    logic        held_write;
    logic [23:0] held_address;
    logic [31:0] held_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_write   <= 1'b0;
            held_address <= '0;
            held_data    <= '0;
        end else if (reg_request) begin
            held_write   <= reg_write;
            held_address <= reg_address;
            held_data    <= reg_write_data;
        end
    end

    logic [2:0] address_lane;
    logic [1:0] address_source;
    logic [2:0] address_field;
    logic       is_lane_block;
    logic       is_source;
    logic       is_global;
    logic       lane_halted;

    assign address_lane   = held_address[10:8];
    assign address_source = held_address[6:5];
    assign address_field  = held_address[4:2];
    assign is_lane_block  = (held_address[23:11] == '0) && (32'(address_lane) < LANES) &&
                            (held_address[1:0] == 2'b00);
    assign is_source      = is_lane_block && !held_address[7] && (address_field != 3'd7);
    assign is_global      = (held_address[23:8] == 16'h0008) && (held_address[1:0] == 2'b00);
    assign lane_halted    = is_lane_block && !lane_running[address_lane];

    // ------------------------------------------------------------------------
    // Source engine and table
    // ------------------------------------------------------------------------
    logic [9:0]       table_address;
    logic [71:0]      table_data;
    logic             engine_ready;
    logic             engine_read_done;
    logic [31:0]      engine_read_data;
    logic [LANES-1:0] restart;
    logic             param_write;
    logic             param_read;
    logic [LANES-1:0] source_late;

    logic [LANES-1:0] source_request_bits;
    logic [LANES-1:0] source_valid_bits;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            source_request_bits[lane] = source_request[lane];
            source_valid[lane]        = source_valid_bits[lane];
        end
    end

    // One engine serves every lane, so the second port of the table is idle.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [71:0] unused_table;
    /* verilator lint_on UNUSEDSIGNAL */

    quarter_sine_rom #(.TABLE_FILE(TABLE_FILE)) sine_table (
        .clk       (clk),
        .address_a (table_address),
        .data_a    (table_data),
        .address_b (10'd0),
        .data_b    (unused_table)
    );

    source_engine #(.LANES(LANES)) generator (
        .clk            (clk),
        .rst_n          (rst_n),
        .param_write    (param_write),
        .param_source   ({address_lane, address_source}),
        .param_field    (address_field),
        .param_data     (held_data),
        .read_request   (param_read),
        .read_done      (engine_read_done),
        .read_data      (engine_read_data),
        .ready          (engine_ready),
        .restart        (restart),
        .source_request (source_request_bits),
        .source_valid   (source_valid_bits),
        .source_start   (source_start),
        .source_change  (source_change),
        .source_late    (source_late),
        .table_address  (table_address),
        .table_data     (table_data)
    );

    // The lane's own step count is used instead of source_window, so a
    // source always advances one window per answered request.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] unused_window [LANES];
    assign unused_window = source_window;
    /* verilator lint_on UNUSEDSIGNAL */

    // ------------------------------------------------------------------------
    // Restart on halt and on source writes
    // ------------------------------------------------------------------------
    logic [LANES-1:0] running_before;
    logic             source_written;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) running_before <= '0;
        else for (int lane = 0; lane < LANES; lane++) running_before[lane] <= lane_running[lane];
    end

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            restart[lane] = (running_before[lane] & ~lane_running[lane]) |
                            (source_written & (32'(address_lane) == lane));
        end
    end

    // ------------------------------------------------------------------------
    // Counters and status
    // ------------------------------------------------------------------------
    // Bank indices: GATE_OVERFLOW 0 to 5, OUTPUT_LATE 6 to 11, SOURCE_LATE
    // 12 to 17, STEP_MISMATCH 18 and REALIGNMENTS 19.
    logic        mismatch_seen;
    logic        reset_seen;
    logic        aligned_before;
    logic        counter_clear;
    logic        status_clear;
    logic        counter_read;
    logic [4:0]  counter_index;
    logic        counter_done;
    logic [31:0] counter_data;
    logic [5:0]  drops_valid;
    logic [19:0] counter_events;

    // window_drops changes only on the sample cycle that sends the window
    // pulse and then holds for the whole window, and solve_window comes two
    // to four solve cycles later, so the copy needs no synchronizer.
    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            drops_valid[lane]         = solve_window;
            counter_events[6 + lane]  = output_late[lane];
            counter_events[12 + lane] = source_late[lane];
        end
        counter_events[5:0] = '0;
        counter_events[18]  = solve_mismatch;
        counter_events[19]  = solve_realigned;
    end

    counter_bank #(.COUNTERS(20), .AMOUNTS(LANES)) counters (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear        (counter_clear),
        .amount_valid (drops_valid),
        .amount       (window_drops),
        .event_pulse  (counter_events),
        .read_request (counter_read),
        .read_index   (counter_index),
        .read_done    (counter_done),
        .read_data    (counter_data)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mismatch_seen  <= 1'b0;
            reset_seen     <= 1'b0;
            aligned_before <= 1'b0;
        end else begin
            if (solve_realigned) aligned_before <= 1'b1;

            if (status_clear) begin
                mismatch_seen <= 1'b0;
                reset_seen    <= 1'b0;
            end else begin
                if (solve_mismatch)                      mismatch_seen <= 1'b1;
                if (solve_realigned && aligned_before)  reset_seen    <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------
    logic        waiting_read;
    logic        waiting_engine;
    logic        waiting_counter;
    logic        counter_register;
    logic [4:0]  counter_select;

    // LEG_PAIRS and TIMING_STATUS are registers, every other word of the
    // lane counters and timing counters comes from the bank
    assign counter_register = is_lane_block ? (held_address[3:2] != 2'd0) : (held_address[3:2] >= 2'd2);

    always_comb begin
        case ({is_lane_block, held_address[3:2]})
            3'b1_01: counter_select = 5'(address_lane);
            3'b1_10: counter_select = 5'd6 + 5'(address_lane);
            3'b1_11: counter_select = 5'd12 + 5'(address_lane);
            3'b0_10: counter_select = 5'd18;
            default: counter_select = 5'd19;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_done       <= 1'b0;
            reg_status     <= STATUS_OK;
            reg_read_data  <= '0;
            waiting_read   <= 1'b0;
            waiting_engine <= 1'b0;
            waiting_counter <= 1'b0;
            counter_read   <= 1'b0;
            counter_index  <= '0;
            param_write    <= 1'b0;
            param_read     <= 1'b0;
            source_written <= 1'b0;
            counter_clear  <= 1'b0;
            status_clear   <= 1'b0;
            for (int lane = 0; lane < LANES; lane++) leg_pairs[lane] <= '0;
        end else begin
            reg_done       <= 1'b0;
            counter_read   <= 1'b0;
            param_write    <= 1'b0;
            param_read     <= 1'b0;
            source_written <= 1'b0;
            counter_clear  <= 1'b0;
            status_clear   <= 1'b0;

            // Source requests wait for the engine's clear sweep after reset,
            // which lasts 24 cycles. The other registers do not.
            if (reg_request) begin
                waiting_read <= 1'b1;
            end else if (waiting_read && !waiting_engine && !waiting_counter && (engine_ready || !is_source)) begin
                waiting_read  <= 1'b0;
                reg_status    <= STATUS_OK;
                reg_read_data <= '0;
                if (is_source) begin
                    if (held_write && !lane_halted) begin
                        reg_status <= STATUS_LANE_RUNNING;
                        reg_done   <= 1'b1;
                    end else if (held_write) begin
                        param_write    <= 1'b1;
                        source_written <= 1'b1;
                        reg_done       <= 1'b1;
                    end else begin
                        param_read     <= 1'b1;
                        waiting_engine <= 1'b1;
                        waiting_read   <= 1'b1;
                    end
                end else if (is_lane_block && held_address[7:4] == 4'h8) begin
                    if (held_write && held_address[3:2] != 2'd0) begin
                        reg_status <= STATUS_READ_ONLY;
                    end else if (held_write && !lane_halted) begin
                        reg_status <= STATUS_LANE_RUNNING;
                    end else if (held_write) begin
                        leg_pairs[address_lane] <= held_data & 32'h7777_7777;
                    end
                    if (!held_write && counter_register) begin
                        counter_read    <= 1'b1;
                        counter_index   <= counter_select;
                        waiting_counter <= 1'b1;
                        waiting_read    <= 1'b1;
                    end else begin
                        if (!held_write) reg_read_data <= leg_pairs[address_lane];
                        reg_done <= 1'b1;
                    end
                end else if (is_global && held_address[7:4] == 4'h0) begin
                    if (held_write && held_address[3:2] == 2'd1) begin
                        counter_clear <= held_data[0];
                        status_clear  <= held_data[1];
                    end else if (held_write) begin
                        reg_status <= STATUS_READ_ONLY;
                    end
                    if (!held_write && counter_register) begin
                        counter_read    <= 1'b1;
                        counter_index   <= counter_select;
                        waiting_counter <= 1'b1;
                        waiting_read    <= 1'b1;
                    end else begin
                        if (!held_write && held_address[3:2] == 2'd0)
                            reg_read_data <= {28'd0, reset_seen, mismatch_seen, solve_sample_down, solve_aligned};
                        reg_done <= 1'b1;
                    end
                end else begin
                    reg_status <= STATUS_BAD_ADDRESS;
                    reg_done   <= 1'b1;
                end
            end

            if (waiting_counter && counter_done) begin
                waiting_counter <= 1'b0;
                waiting_read    <= 1'b0;
                reg_read_data   <= counter_data;
                reg_done        <= 1'b1;
            end

            if (waiting_engine && engine_read_done) begin
                waiting_engine <= 1'b0;
                waiting_read   <= 1'b0;
                reg_read_data  <= engine_read_data;
                reg_done       <= 1'b1;
            end
        end
    end

endmodule
