// ============================================================================
// crc16_byte.sv  CRC-16/CCITT-FALSE update by one byte
// ============================================================================

module crc16_byte (
    input  logic [15:0] crc_in,
    input  logic [7:0]  data,
    output logic [15:0] crc_out
);

    always_comb begin
        crc_out = crc_in ^ {data, 8'h00};
        for (int i = 0; i < 8; i++) begin
            crc_out = crc_out[15] ? ((crc_out << 1) ^ 16'h1021) : (crc_out << 1);
        end
    end

endmodule
