// ============================================================================
// quarter_sine_rom.sv  Dual-port packed quarter-wave sine table
// ============================================================================

module quarter_sine_rom #(
    parameter string TABLE_FILE = "rtl/scenario/quarter_sine.mem"
) (
    input  logic        clk,
    input  logic [9:0]  address_a,
    output logic [71:0] data_a,
    input  logic [9:0]  address_b,
    output logic [71:0] data_b
);

    // One word per four entries, 1024 x 72 in four DP16KD of 1024 x 18.
    // The file path is relative to the repository root.
    logic [71:0] words [1024];

    initial $readmemh(TABLE_FILE, words);

    always_ff @(posedge clk) data_a <= words[address_a];
    always_ff @(posedge clk) data_b <= words[address_b];

endmodule
