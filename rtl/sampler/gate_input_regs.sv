// ============================================================================
// gate_input_regs.sv  Gate input registers in the I/O cells
// ============================================================================

module gate_input_regs #(
    parameter int WIDTH      = 48,
    parameter bit IN_IO_CELL = 1'b1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] pins,
    output logic [WIDTH-1:0] captured
);

    // No reset and no enable, so that nextpnr can pack every bit into the
    // IOLOGIC flip-flop of its own pin. IN_IO_CELL = 0 gives plain fabric
    // flops for out-of-context runs, which have no I/O cells.
    if (IN_IO_CELL) begin : io_cell
        (* syn_useioff *) logic [WIDTH-1:0] io_capture;
        always_ff @(posedge clk) io_capture <= pins;
        assign captured = io_capture;
    end else begin : fabric
        logic [WIDTH-1:0] capture;
        always_ff @(posedge clk) capture <= pins;
        assign captured = capture;
    end

endmodule
