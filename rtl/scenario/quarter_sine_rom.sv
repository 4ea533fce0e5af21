// ============================================================================
// quarter_sine_rom.sv  Dual-port quarter-wave sine table
// ============================================================================

module quarter_sine_rom #(
    parameter string TABLE_FILE = "rtl/scenario/quarter_sine.mem"
) (
    input  logic        clk,
    input  logic [11:0] address_a,
    output logic [26:0] data_a,
    input  logic [11:0] address_b,
    output logic [26:0] data_b
);

    // Entries 0 to 4095 only, since entry 4096 is 2**27 and the generators
    // substitute it. The file path is relative to the repository root.
    logic [26:0] entries [4096];

    initial $readmemh(TABLE_FILE, entries);

    always_ff @(posedge clk) data_a <= entries[address_a];
    always_ff @(posedge clk) data_b <= entries[address_b];

endmodule
