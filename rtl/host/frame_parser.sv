// ============================================================================
// frame_parser.sv  Request frame sync, fields, CRC and retry match
// ============================================================================

module frame_parser (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        link_up,
    input  logic [23:0] frame_timeout,

    // request bytes
    input  logic        in_valid,
    output logic        in_ready,
    input  logic [7:0]  in_data,

    // saved retry state and decoder stall
    input  logic        saved_valid,
    input  logic [7:0]  saved_seq,
    input  logic [15:0] saved_crc,
    input  logic        hold_last,

    // frame register
    output logic        frame_valid,
    input  logic        frame_take,
    output logic [7:0]  frame_seq,
    output logic [15:0] frame_command,
    output logic [31:0] frame_address,
    output logic [31:0] frame_data,
    output logic [15:0] frame_crc,
    output logic        frame_retry,

    // counter strobes
    output logic        bad_crc,
    output logic        timed_out,
    output logic        discarded
);

    localparam logic [7:0] REQUEST_SYNC = 8'hA5;

    // offset of the next byte in the frame, 0 while hunting
    logic [3:0]  offset;
    logic [3:0]  last_offset;
    logic [15:0] crc;
    logic [15:0] crc_next;
    logic [7:0]  crc_high;
    logic [23:0] gap;
    logic [23:0] gap_limit;
    logic [7:0]  work_seq;
    logic [15:0] work_command;
    logic [31:0] work_address;
    logic [31:0] work_data;
    logic        take_byte;
    logic        at_last;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------
    // The FIFO read port comes straight from block RAM, whose clock-to-output
    // delay leaves no room for the CRC in the same cycle.
    logic [7:0] byte_value;
    logic       byte_full;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            byte_value <= '0;
            byte_full  <= 1'b0;
        end else if (!link_up) begin
            byte_full <= 1'b0;
        end else if (in_valid && in_ready) begin
            byte_value <= in_data;
            byte_full  <= 1'b1;
        end else if (take_byte) begin
            byte_full <= 1'b0;
        end
    end

    crc16_byte crc_update (.crc_in(crc), .data(byte_value), .crc_out(crc_next));

    assign last_offset = work_command[15] ? 4'd13 : 4'd9;
    assign at_last     = (offset == last_offset);

    // The last CRC byte waits while a frame is held or the decoder is between
    // taking a frame and writing its saved state, because the retry match is
    // made from the saved state in the cycle this byte is taken.
    assign take_byte = link_up & byte_full & (~at_last | (~frame_valid & ~hold_last));
    assign in_ready  = link_up & (~byte_full | take_byte);

    // ------------------------------------------------------------------------
    // Timeout limit
    // ------------------------------------------------------------------------
    // FRAME_TIMEOUT is kept in the system registers, which can sit across the
    // die, so the compare takes a local copy and follows a write one cycle
    // later.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) gap_limit <= '0;
        else        gap_limit <= frame_timeout - 24'd1;
    end

    // ------------------------------------------------------------------------
    // Byte sequencing
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset        <= '0;
            crc           <= '1;
            crc_high      <= '0;
            gap           <= '0;
            work_seq      <= '0;
            work_command  <= '0;
            work_address  <= '0;
            work_data     <= '0;
            frame_seq     <= '0;
            frame_command <= '0;
            frame_address <= '0;
            frame_data    <= '0;
            frame_crc     <= '0;
            frame_retry   <= 1'b0;
            frame_valid   <= 1'b0;
            bad_crc       <= 1'b0;
            timed_out     <= 1'b0;
            discarded     <= 1'b0;
        end else begin
            bad_crc   <= 1'b0;
            timed_out <= 1'b0;
            discarded <= 1'b0;

            if (frame_take) frame_valid <= 1'b0;

            if (!link_up) begin
                offset      <= '0;
                gap         <= '0;
                frame_valid <= 1'b0;

            end else if (take_byte) begin
                gap <= '0;
                crc <= crc_next;

                case (offset)
                    4'd0: begin
                        crc        <= '1;
                        work_data  <= '0;
                        if (byte_value == REQUEST_SYNC) offset <= 4'd1;
                        else                         discarded <= 1'b1;
                    end
                    4'd1:  work_seq            <= byte_value;
                    4'd2:  work_command[15:8]  <= byte_value;
                    4'd3:  work_command[7:0]   <= byte_value;
                    4'd4:  work_address[31:24] <= byte_value;
                    4'd5:  work_address[23:16] <= byte_value;
                    4'd6:  work_address[15:8]  <= byte_value;
                    4'd7:  work_address[7:0]   <= byte_value;
                    default: begin
                        if (offset <= last_offset - 4'd2) begin
                            work_data <= {work_data[23:0], byte_value};
                        end else if (offset == last_offset - 4'd1) begin
                            crc_high <= byte_value;
                        end
                    end
                endcase

                if (offset != 4'd0) offset <= offset + 4'd1;

                // last CRC byte
                if (at_last) begin
                    offset <= '0;
                    if (crc_next == 16'h0000) begin
                        frame_valid   <= 1'b1;
                        frame_seq     <= work_seq;
                        frame_command <= work_command;
                        frame_address <= work_address;
                        frame_data    <= work_data;
                        frame_crc     <= {crc_high, byte_value};
                        frame_retry   <= saved_valid && (work_seq == saved_seq)
                                         && ({crc_high, byte_value} == saved_crc);
                    end else begin
                        bad_crc <= 1'b1;
                    end
                end

            end else if (offset != 4'd0 && !byte_full && !in_valid) begin
                if (gap >= gap_limit) begin
                    offset    <= '0;
                    gap       <= '0;
                    timed_out <= 1'b1;
                end else begin
                    gap <= gap + 24'd1;
                end
            end
        end
    end

endmodule
