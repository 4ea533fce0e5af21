// ============================================================================
// output_crossing.sv  Lane outputs from solve to mem, once per step
// ============================================================================

module output_crossing #(
    parameter int LANES          = 6,
    parameter int SNAPSHOT_PHASE = 85
) (
    // solve domain
    input  logic        clk_solve,
    input  logic        rst_solve_n,
    input  logic        output_valid  [LANES],
    input  logic [17:0] output_value  [LANES][4],
    input  logic        lane_running  [LANES],
    input  logic [6:0]  solve_phase,
    input  logic        solve_aligned,
    output logic        output_late   [LANES],

    // mem domain
    input  logic        clk_mem,
    input  logic        rst_mem_n,
    output logic [17:0] crossed_value [4*LANES],
    output logic        crossed_strobe
);

    // ------------------------------------------------------------------------
    // Solve side
    // ------------------------------------------------------------------------
    logic [17:0] captured  [4*LANES];
    logic [17:0] snapshot  [4*LANES];
    logic        published [LANES];
    logic        published_before [LANES];
    logic        take;
    logic        busy;

    assign take = solve_aligned & (solve_phase == 7'(SNAPSHOT_PHASE));

    // A lane that published in the step before and still runs must publish
    // again before the snapshot, or its step is counted late.
    always_ff @(posedge clk_solve or negedge rst_solve_n) begin
        if (!rst_solve_n) begin
            for (int index = 0; index < 4*LANES; index++) captured[index] <= '0;
            for (int lane = 0; lane < LANES; lane++) begin
                published[lane]        <= 1'b0;
                published_before[lane] <= 1'b0;
                output_late[lane]      <= 1'b0;
            end
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                output_late[lane] <= 1'b0;
                if (output_valid[lane]) begin
                    for (int output_index = 0; output_index < 4; output_index++)
                        captured[4*lane + output_index] <= output_value[lane][output_index];
                end
                if (take) begin
                    published[lane]        <= output_valid[lane];
                    published_before[lane] <= published[lane];
                    output_late[lane]      <= published_before[lane] & lane_running[lane] & ~published[lane];
                end else if (output_valid[lane]) begin
                    published[lane] <= 1'b1;
                end
            end
        end
    end

    // The snapshot has no reset, because the mem side reads it only after a
    // take. A solve reset while the DAC units read it must not change it.
    always_ff @(posedge clk_solve) begin
        if (take) for (int index = 0; index < 4*LANES; index++) snapshot[index] <= captured[index];
    end

    // ------------------------------------------------------------------------
    // Mem side
    // ------------------------------------------------------------------------
    // The DAC units read the snapshot itself while they scale, at the end of
    // the strobe cycle and of the five cycles after it. It was written more
    // than three mem cycles before the first read and is held for a whole
    // step, so the reads need no synchronizer and no mem copy. The strobe is
    // the synchronizer's own output register, to save a mem cycle of latency.
    pulse_sync snapshot_pulse (
        .src_clk   (clk_solve),
        .src_rst_n (rst_solve_n),
        .src_pulse (take),
        .src_busy  (busy),
        .dst_clk   (clk_mem),
        .dst_rst_n (rst_mem_n),
        .dst_pulse (crossed_strobe)
    );

    // busy clears long before the next snapshot, one step later
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_busy;
    assign unused_busy = busy;
    /* verilator lint_on UNUSEDSIGNAL */

    always_comb begin
        for (int index = 0; index < 4*LANES; index++) crossed_value[index] = snapshot[index];
    end

endmodule
