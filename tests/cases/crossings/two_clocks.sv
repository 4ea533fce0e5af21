// ============================================================================
// two_clocks.sv  Small two-clock design for the crossing check
// ============================================================================

module two_clocks (
    input  logic       clk_slow,
    input  logic       clk_fast,
    input  logic       rst_n,
    input  logic [3:0] din,
    input  logic       din_valid,
    input  logic       enable_n,
    output logic [3:0] dout,
    output logic [3:0] word_out,
    output logic       level_out,
    output logic       enable_out
);

    logic rst_slow_n;
    logic rst_fast_n;

    reset_sync slow_reset (.clk(clk_slow), .arst_n(rst_n), .rst_n(rst_slow_n));
    reset_sync fast_reset (.clk(clk_fast), .arst_n(rst_n), .rst_n(rst_fast_n));

    // ------------------------------------------------------------------------
    // Slow side
    // ------------------------------------------------------------------------
    logic [3:0] word_in;
    logic       level;

    always_ff @(posedge clk_slow or negedge rst_slow_n) begin
        if (!rst_slow_n) begin
            word_in <= '0;
            level   <= 1'b0;
        end else begin
            if (din_valid) word_in <= din;
            level <= level ^ din[0];
        end
    end

    sync_bit level_sync (.clk(clk_fast), .rst_n(rst_fast_n), .d(level), .q(level_out));

    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(.WIDTH(4), .DEPTH_LOG2(4)) words (
        .wr_clk    (clk_slow),
        .wr_rst_n  (rst_slow_n),
        .wr_valid  (din_valid),
        .wr_ready  (),
        .wr_data   (word_in),
        .wr_active (),
        .rd_clk    (clk_fast),
        .rd_rst_n  (rst_fast_n),
        .rd_valid  (),
        .rd_ready  (1'b1),
        .rd_data   (dout),
        .rd_active ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Fast side
    // ------------------------------------------------------------------------
    // The held word changes only with the strobe and is read on its arrival.
    logic [3:0] held;
    logic       strobe;
    logic       arrived;

    assign strobe = dout[3] & ~dout[2];

    always_ff @(posedge clk_fast) begin
        if (strobe) held <= dout;
    end

    /* verilator lint_off PINCONNECTEMPTY */
    pulse_sync strobe_crossing (
        .src_clk   (clk_fast),
        .src_rst_n (rst_fast_n),
        .src_pulse (strobe),
        .src_busy  (),
        .dst_clk   (clk_slow),
        .dst_rst_n (rst_slow_n),
        .dst_pulse (arrived)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always_ff @(posedge clk_slow) begin
        if (arrived) word_out <= held;
    end

    sync_bit #(.RESET_VALUE(1'b1)) enable_sync (.clk(clk_fast), .rst_n(rst_fast_n), .d(enable_n),
                                                  .q(enable_out));

endmodule
