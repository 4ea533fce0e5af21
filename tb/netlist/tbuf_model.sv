// ============================================================================
// tbuf_model.sv  Yosys tristate buffer cell as a tristate assign
// ============================================================================
// synth_ecp5 leaves the tristate drivers of inout ports as $_TBUF_ cells for
// nextpnr to pack into the I/O cells, and write_verilog keeps them as
// instances.

/* verilator lint_off DECLFILENAME */
module \$_TBUF_ (
    input  wire A,
    input  wire E,
    output wire Y
);

    assign Y = E ? A : 1'bz;

endmodule
