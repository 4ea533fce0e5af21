// ============================================================================
// monitor_reset_check.sv  Monitor unit decisions independent of start values
// ============================================================================

module monitor_reset_check (
    input  logic               clk,
    input  logic               rst,
    input  logic               start,
    input  logic               start_soon,
    input  logic               pass_start,
    input  logic               divide_allowed,
    input  logic [3:0]         slot_role [24],
    input  logic [16:0]        edge_fraction,
    input  logic [2:0]         interp_read_quad,
    input  logic signed [40:0] read_sum   [4],
    input  logic [4:0]         read_shift [4],
    input  logic [3:0]         read_index,
    input  logic [11:0]        switches,
    input  logic [31:0]        band,
    input  logic [16:0]        time_now,
    input  logic signed [49:0] interp_value,
    input  logic [5:0]         interp_shift,
    input  logic signed [49:0] interp_base_value,
    input  logic [5:0]         interp_base_shift
);

    // ------------------------------------------------------------------------
    // Two copies on the same inputs
    // ------------------------------------------------------------------------
    // Every register without a reset starts at its own free value in each
    // copy, so any difference in what the sequencer reads comes from a
    // register read before it was written after the reset.
    logic               done            [2];
    logic [11:0]        flip_mask       [2];
    logic               inconsistent    [2];
    logic               best_valid      [2];
    logic [19:0]        best_key        [2];
    logic [16:0]        best_time       [2];
    logic               best_after_edge [2];
    logic [2:0]         read_quad       [2];
    logic signed [35:0] shift_result      [2];
    logic signed [35:0] base_shift_result [2];

    for (genvar copy = 0; copy < 2; copy++) begin : copies
        lane_monitor dut (
            .clk               (clk),
            .rst               (rst),
            .start             (start),
            .start_soon        (start_soon),
            .pass_start        (pass_start),
            .divide_allowed    (divide_allowed),
            .slot_role         (slot_role),
            .done              (done[copy]),
            .flip_mask         (flip_mask[copy]),
            .inconsistent      (inconsistent[copy]),
            .best_valid        (best_valid[copy]),
            .best_key          (best_key[copy]),
            .best_time         (best_time[copy]),
            .best_after_edge   (best_after_edge[copy]),
            .edge_fraction     (edge_fraction),
            .interp_read_quad  (interp_read_quad),
            .read_quad         (read_quad[copy]),
            .read_sum          (read_sum),
            .read_shift        (read_shift),
            .read_index        (read_index),
            .switches          (switches),
            .band              (band),
            .time_now          (time_now),
            .interp_value      (interp_value),
            .interp_shift      (interp_shift),
            .shift_result      (shift_result[copy]),
            .interp_base_value (interp_base_value),
            .interp_base_shift (interp_base_shift),
            .base_shift_result (base_shift_result[copy])
        );
    end

    // ------------------------------------------------------------------------
    // Environment
    // ------------------------------------------------------------------------
    // A reset of two cycles at the start, the least that the lane reset
    // flop gives behind its two-flop synchronizer. Every other input is free
    // in every cycle, later resets included.
    logic [2:0] age = 3'd0;

    always_ff @(posedge clk) if (age != 3'd7) age <= age + 3'd1;

    always_comb if (age < 3'd2) assume (rst);

    // ------------------------------------------------------------------------
    // What the sequencer reads
    // ------------------------------------------------------------------------
    // From the end of the first reset: done, the read select, best_valid and
    // the shifter results in every cycle, the flips and the inconsistent
    // flag with done, the candidate while best_valid is set. The decisions
    // task leaves out the shifters, so that a planted fault must show in a
    // decision.
    always_comb begin
        if (age >= 3'd2) begin
            assert (done[0] == done[1]);
            assert (read_quad[0] == read_quad[1]);
            assert (best_valid[0] == best_valid[1]);
            if (done[0]) begin
                assert (flip_mask[0] == flip_mask[1]);
                assert (inconsistent[0] == inconsistent[1]);
            end
            if (best_valid[0]) begin
                assert (best_key[0] == best_key[1]);
                assert (best_time[0] == best_time[1]);
                assert (best_after_edge[0] == best_after_edge[1]);
            end
`ifndef DECISIONS
            assert (shift_result[0] == shift_result[1]);
            assert (base_shift_result[0] == base_shift_result[1]);
`endif
        end
    end

`ifdef INDUCTION
    // ------------------------------------------------------------------------
    // Agreement of the two copies, for the induction
    // ------------------------------------------------------------------------
    // The state and the valid bits agree from the first edge on. Registers
    // loaded in every cycle agree once their sources have. The others agree
    // from their first write in a batch, which is all that the batch reads.
    localparam logic [2:0] IDLE   = 3'd0;
    localparam logic [2:0] DRAIN  = 3'd2;
    localparam logic [2:0] DECIDE = 3'd3;
    localparam logic [2:0] DIVIDE = 3'd4;

    logic [2:0] state;

    assign state = copies[0].dut.monitor_state;

    always_comb begin
        if (age >= 3'd2) begin
            assert (copies[0].dut.monitor_state == copies[1].dut.monitor_state);
            assert (copies[0].dut.valid_pipe == copies[1].dut.valid_pipe);
            assert (copies[0].dut.idle_quad == copies[1].dut.idle_quad);
            assert (copies[0].dut.idle_remaining == copies[1].dut.idle_remaining);
            if (state == IDLE || state == DECIDE || state == DIVIDE) assert (copies[0].dut.valid_pipe == 5'd0);
            for (int s = 0; s < 5; s++)
                if (copies[0].dut.valid_pipe[s])
                    assert (copies[0].dut.sequence_pipe[s] == copies[1].dut.sequence_pipe[s]);
            if (state != IDLE) begin
                assert (copies[0].dut.pending == copies[1].dut.pending);
                assert (copies[0].dut.sequence_number == copies[1].dut.sequence_number);
                assert (copies[0].dut.crossing == copies[1].dut.crossing);
                assert (copies[0].dut.crossing_any == copies[1].dut.crossing_any);
                assert (copies[0].dut.inconsistent == copies[1].dut.inconsistent);
                assert (copies[0].dut.flip_mask == copies[1].dut.flip_mask);
                assert (copies[0].dut.crossing_any == (copies[0].dut.crossing != 8'd0));
                if (copies[0].dut.crossing_any) begin
                    assert (copies[0].dut.first_entry == copies[1].dut.first_entry);
                    assert (copies[0].dut.crossing[copies[0].dut.first_entry]);
                end
                for (int e = 0; e < 8; e++)
                    if (copies[0].dut.crossing[e]) assert (copies[0].dut.entry[e] == copies[1].dut.entry[e]);
            end
            if (state == DRAIN) assert (copies[0].dut.drain_count == copies[1].dut.drain_count);
            if (state == DIVIDE) begin
                assert (copies[0].dut.divide_count == copies[1].dut.divide_count);
                assert (copies[0].dut.divide_index == copies[1].dut.divide_index);
                assert (copies[0].dut.crossing_left == copies[1].dut.crossing_left);
                assert ((copies[0].dut.crossing_left & ~copies[0].dut.crossing) == 8'd0);
                assert (copies[0].dut.divider.remainder == copies[1].dut.divider.remainder);
                assert (copies[0].dut.divider.divisor == copies[1].dut.divider.divisor);
                assert (copies[0].dut.divider.divisor_triple == copies[1].dut.divider.divisor_triple);
                assert (copies[0].dut.divider.quotient == copies[1].dut.divider.quotient);
                if (copies[0].dut.divide_count != 4'd0) begin
                    assert (copies[0].dut.left_empty == copies[1].dut.left_empty);
                    assert (copies[0].dut.lowest_left == copies[1].dut.lowest_left);
                    assert (copies[0].dut.left_empty == (copies[0].dut.crossing_left == 8'd0));
                    if (!copies[0].dut.left_empty)
                        assert (copies[0].dut.crossing_left[copies[0].dut.lowest_left]);
                end
            end
        end
        if (age >= 3'd2) assert (copies[0].dut.sweep_remaining == copies[1].dut.sweep_remaining);
        if (age == 3'd7) begin
            for (int s = 1; s < 5; s++) assert (copies[0].dut.index_pipe[s] == copies[1].dut.index_pipe[s]);
            assert (copies[0].dut.fresh_sum == copies[1].dut.fresh_sum);
            assert (copies[0].dut.fresh_shift_pipe == copies[1].dut.fresh_shift_pipe);
            assert (copies[0].dut.change_value == copies[1].dut.change_value);
            assert (copies[0].dut.change_aligned == copies[1].dut.change_aligned);
            assert (copies[0].dut.fresh_value == copies[1].dut.fresh_value);
            assert (copies[0].dut.fresh_negative == copies[1].dut.fresh_negative);
            assert (copies[0].dut.fresh_zero == copies[1].dut.fresh_zero);
            assert (copies[0].dut.change_negative == copies[1].dut.change_negative);
            assert (copies[0].dut.change_zero == copies[1].dut.change_zero);
            assert (copies[0].dut.next_negative == copies[1].dut.next_negative);
            assert (copies[0].dut.next_zero == copies[1].dut.next_zero);
            assert (copies[0].dut.fresh_magnitude == copies[1].dut.fresh_magnitude);
            assert (copies[0].dut.change_magnitude == copies[1].dut.change_magnitude);
        end
    end
`endif

endmodule
