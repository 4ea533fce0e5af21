// ============================================================================
// oddrx1f_model.sv  Behavioural ODDRX1F for simulation only
// ============================================================================

`timescale 1ps/1ps
/* verilator lint_off DECLFILENAME */
/* verilator lint_off WIDTHEXPAND */
module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  logic SCLK,
    input  logic RST,
    input  logic D0,
    input  logic D1,
    output logic Q
);

    // ------------------------------------------------------------------------
    // Settings outside the model
    // ------------------------------------------------------------------------
    // The halves start clear, as configuration leaves them, so Q shows no
    // edge before the first SCLK edge. A later global set/reset is not
    // simulated, so either GSR setting behaves the same. RST is modelled as
    // a synchronous clear of both halves.
    initial begin
        if (GSR != "ENABLED" && GSR != "DISABLED")
            $fatal(1, "ODDRX1F model: GSR setting not modelled");
    end

    // ------------------------------------------------------------------------
    // D0 in the high half of SCLK, D1 in the low half
    // ------------------------------------------------------------------------
    logic high_half;
    logic low_held;
    logic low_half;

    initial {high_half, low_held, low_half} = '0;

    always_ff @(posedge SCLK) begin
        high_half <= RST ? 1'b0 : D0;
        low_held  <= RST ? 1'b0 : D1;
    end

    always_ff @(negedge SCLK) begin
        low_half <= low_held;
    end

    assign Q = SCLK ? high_half : low_half;

endmodule
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on DECLFILENAME */
