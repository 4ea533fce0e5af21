// ============================================================================
// dcca_model.sv  Behavioural DCCA for simulation only
// ============================================================================

`timescale 1ps/1ps
/* verilator lint_off DECLFILENAME */
module DCCA (
    input  logic CLKI,
    input  logic CE,
    output logic CLKO
);

    // The primary clock network adds no delay here. The enable is not
    // synchronised to the clock as in the device, because every user ties it
    // high.
    assign CLKO = CLKI & CE;

endmodule
/* verilator lint_on DECLFILENAME */
