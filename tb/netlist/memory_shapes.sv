// ============================================================================
// memory_shapes.sv  Block RAM shapes of the design for the DP16KD check
// ============================================================================

module memory_shapes (
    input  logic        clk,
    input  logic        clk_read,

    input  logic        write_18,
    input  logic [9:0]  write_address_18,
    input  logic [17:0] write_data_18,
    input  logic        read_18,
    input  logic [9:0]  read_address_18,
    output logic [17:0] read_data_18,

    input  logic [3:0]  write_bytes_36,
    input  logic [8:0]  write_address_36,
    input  logic [35:0] write_data_36,
    input  logic [8:0]  read_address_36,
    output logic [35:0] read_data_36,

    input  logic        write_9,
    input  logic [10:0] write_address_9,
    input  logic [8:0]  write_data_9,
    input  logic [10:0] read_address_9,
    output logic [8:0]  read_data_9,

    input  logic        write_6,
    input  logic [11:0] write_address_6,
    input  logic [5:0]  write_data_6,
    input  logic [11:0] read_address_6,
    output logic [5:0]  read_data_6,

    input  logic        write_cleared,
    input  logic [6:0]  write_address_cleared,
    input  logic [35:0] write_data_cleared,
    input  logic        read_cleared,
    input  logic        clear,
    input  logic [6:0]  read_address_cleared,
    output logic [35:0] read_data_cleared,

    input  logic [9:0]  rom_address,
    output logic [17:0] rom_data
);

    // 18 bits, read clock of its own and read enable
    (* no_rw_check *) logic [17:0] memory_18 [1024];

    always_ff @(posedge clk)
        if (write_18) memory_18[write_address_18] <= write_data_18;

    always_ff @(posedge clk_read)
        if (read_18) read_data_18 <= memory_18[read_address_18];

    // 36 bits with byte enables
    (* no_rw_check *) logic [35:0] memory_36 [512];

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++)
            if (write_bytes_36[b]) memory_36[write_address_36][9 * b +: 9] <= write_data_36[9 * b +: 9];
        read_data_36 <= memory_36[read_address_36];
    end

    // 9 bits
    (* no_rw_check *) logic [8:0] memory_9 [2048];

    always_ff @(posedge clk) begin
        if (write_9) memory_9[write_address_9] <= write_data_9;
        read_data_9 <= memory_9[read_address_9];
    end

    // 6 bits in two 4-bit blocks
    (* no_rw_check *) logic [5:0] memory_6 [4096];

    always_ff @(posedge clk) begin
        if (write_6) memory_6[write_address_6] <= write_data_6;
        read_data_6 <= memory_6[read_address_6];
    end

    // read register cleared through the RAM output reset
    (* no_rw_check *) logic [35:0] memory_cleared [128];

    always_ff @(posedge clk) begin
        if (write_cleared) memory_cleared[write_address_cleared] <= write_data_cleared;
        if (read_cleared) begin
            if (clear) read_data_cleared <= '0;
            else       read_data_cleared <= memory_cleared[read_address_cleared];
        end
    end

    // initial contents
    logic [17:0] rom [1024];

    initial
        for (int i = 0; i < 1024; i++) rom[i] = 18'((i * 40503 + 12345) ^ (i << 7));

    always_ff @(posedge clk) rom_data <= rom[rom_address];

endmodule
