// ============================================================================
// gate_sampler.sv  Window counter, gate sampling and record FIFOs
// ============================================================================

module gate_sampler #(
    parameter int LANES           = 6,
    parameter int WINDOW          = 150,
    parameter int FIFO_DEPTH_LOG2 = 6,
    parameter bit IN_IO_CELL      = 1'b1
) (
    // sample domain
    input  logic                clk_sample,
    input  logic                rst_sample_n,
    input  logic [8*LANES-1:0]  gate_pins,
    output logic                window_pulse,
    output logic [15:0]         window_number,
    output logic [7:0]          sample_index,
    output logic [8:0]          window_drops [LANES],

    // leg pairs, solve-domain levels written while the lane is halted
    input  logic [31:0]         leg_pairs [LANES],

    // record FIFO read sides, solve domain
    input  logic                clk_solve,
    input  logic                rst_solve_n,
    output logic                record_valid [LANES],
    output logic [17:0]         record_data  [LANES],
    input  logic                record_ready [LANES],
    output logic                record_open  [LANES]
);

    // ------------------------------------------------------------------------
    // Input registers and second flop
    // ------------------------------------------------------------------------
    logic [8*LANES-1:0] gate_captured;
    logic [8*LANES-1:0] gate_second;

    gate_input_regs #(.WIDTH(8*LANES), .IN_IO_CELL(IN_IO_CELL)) input_regs (
        .clk      (clk_sample),
        .pins     (gate_pins),
        .captured (gate_captured)
    );

    always_ff @(posedge clk_sample) gate_second <= gate_captured;

    // ------------------------------------------------------------------------
    // Window counter
    // ------------------------------------------------------------------------
    // sample_index belongs to the vector now in the second flop. The first
    // cycle after reset is sample 0 of window 0 and gives the initial vector.
    logic window_end;
    logic window_end_late;

    assign window_end = (sample_index == 8'(WINDOW - 1));

    // sent on the edge that queues the token, two cycles after window_end
    (* keep *) always_ff @(posedge clk_sample or negedge rst_sample_n) begin
        if (!rst_sample_n) begin
            window_end_late <= 1'b0;
            window_pulse    <= 1'b0;
        end else begin
            window_end_late <= window_end;
            window_pulse    <= window_end_late;
        end
    end

    always_ff @(posedge clk_sample or negedge rst_sample_n) begin
        if (!rst_sample_n) begin
            sample_index  <= '0;
            window_number <= '0;
        end else begin
            if (window_end) begin
                sample_index  <= '0;
                window_number <= window_number + 16'd1;
            end else begin
                sample_index  <= sample_index + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------
    for (genvar lane = 0; lane < LANES; lane++) begin : lanes
        logic [31:0] pairs_synced;
        logic        fifo_valid;
        logic        fifo_ready;
        logic        fifo_active;
        logic [17:0] fifo_data;

        // LEG_PAIRS is written only while the lane is halted and discards its
        // records, so bits that settle on different cycles do no harm.
        sync_bit #(.WIDTH(32)) pairs_sync (
            .clk   (clk_sample),
            .rst_n (rst_sample_n),
            .d     (leg_pairs[lane]),
            .q     (pairs_synced)
        );

        // --------------------------------------------------------------------
        // Edge detect and shoot-through
        // --------------------------------------------------------------------
        // Both compares are made by the gate banks, from the second flop and
        // a held copy of the pairs. In the record former the 32 pair bits drew
        // them toward scenario control, and the gate vector crossed the die
        // into four levels of logic.
        logic [7:0]  gate_vector;
        logic [7:0]  gate_previous;
        logic [31:0] pairs_held;
        logic        lane_primed;
        logic        vector_changed;
        logic [3:0]  pair_shorted;

        assign gate_vector = gate_second[8*lane +: 8];

        // Kept apart from transport_vector and from the other lanes' flags,
        // which have the same inputs, so every lane has its own copies by its
        // gate pins. The flag keeps the first sample from making a record.
        (* keep *) always_ff @(posedge clk_sample) begin
            gate_previous <= gate_vector;
            pairs_held    <= pairs_synced;
        end

        (* keep *) always_ff @(posedge clk_sample or negedge rst_sample_n) begin
            if (!rst_sample_n) lane_primed <= 1'b0;
            else               lane_primed <= 1'b1;
        end

        assign vector_changed = lane_primed & (gate_vector != gate_previous);

        // The flag is an OR of the pair terms. Written as a chain of ifs, it was
        // mapped to a synchronous set of the record flop, which put the whole
        // compare on its LSR input.
        always_comb begin
            for (int pair = 0; pair < 4; pair++) begin
                logic [2:0] gate_a;
                logic [2:0] gate_b;
                gate_a = pairs_held[8*pair +: 3];
                gate_b = pairs_held[8*pair + 4 +: 3];
                pair_shorted[pair] = (gate_a != gate_b) & gate_vector[gate_a] & gate_vector[gate_b];
            end
        end

        // --------------------------------------------------------------------
        // Transport stage
        // --------------------------------------------------------------------
        // The record formers sit by the lanes they feed, up to half the die
        // from the gate banks. Every transport bit goes straight into a flop
        // of the record former, so the route across the die gets a whole
        // sample period wherever the placer puts this stage. The copies are
        // kept, because yosys would merge the counter copies of the lanes
        // into one that fans out across the die again.
        logic [7:0]  transport_vector;
        logic        transport_shoot;
        logic        transport_changed;
        logic [7:0]  transport_index;
        logic [15:0] transport_number;
        logic        transport_end;

        (* keep *) always_ff @(posedge clk_sample) begin
            transport_vector <= gate_vector;
            transport_shoot  <= |pair_shorted;
            transport_index  <= sample_index;
            transport_number <= window_number;
        end

        (* keep *) always_ff @(posedge clk_sample or negedge rst_sample_n) begin
            if (!rst_sample_n) begin
                transport_changed <= 1'b0;
                transport_end     <= 1'b0;
            end else begin
                transport_changed <= vector_changed;
                transport_end     <= window_end;
            end
        end

        sampler_lane lane_records (
            .clk           (clk_sample),
            .rst_n         (rst_sample_n),
            .vector        (transport_vector),
            .changed       (transport_changed),
            .shoot_through (transport_shoot),
            .sample_index  (transport_index),
            .window_end    (transport_end),
            .window_number (transport_number),
            .fifo_ready    (fifo_ready),
            .fifo_active   (fifo_active),
            .fifo_valid    (fifo_valid),
            .fifo_data     (fifo_data),
            .window_drops  (window_drops[lane])
        );

        async_fifo #(.WIDTH(18), .DEPTH_LOG2(FIFO_DEPTH_LOG2), .REGISTERED_FULL(1'b1)) records (
            .wr_clk    (clk_sample),
            .wr_rst_n  (rst_sample_n),
            .wr_valid  (fifo_valid),
            .wr_ready  (fifo_ready),
            .wr_data   (fifo_data),
            .wr_active (fifo_active),
            .rd_clk    (clk_solve),
            .rd_rst_n  (rst_solve_n),
            .rd_valid  (record_valid[lane]),
            .rd_ready  (record_ready[lane]),
            .rd_data   (record_data[lane]),
            .rd_active (record_open[lane])
        );
    end

endmodule
