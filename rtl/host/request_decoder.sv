// ============================================================================
// request_decoder.sv  Command execution, retry replay and reply framing
// ============================================================================

module request_decoder #(
    parameter logic [31:0] IDENTITY = 32'h4742_4831
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        link_up,

    // frame register
    input  logic        frame_valid,
    output logic        frame_take,
    input  logic [7:0]  frame_seq,
    input  logic [15:0] frame_command,
    input  logic [31:0] frame_address,
    input  logic [31:0] frame_data,
    input  logic [15:0] frame_crc,
    input  logic        frame_retry,

    // saved retry state and parser stall
    output logic        saved_valid,
    output logic [7:0]  saved_seq,
    output logic [15:0] saved_crc,
    output logic        hold_last,

    // register access
    output logic        access_request,
    output logic        access_write,
    output logic [31:0] access_address,
    output logic [31:0] access_write_data,
    input  logic        access_done,
    input  logic [7:0]  access_status,
    input  logic [31:0] access_read_data,

    // reply bytes
    output logic        out_valid,
    input  logic        out_ready,
    output logic [7:0]  out_data,

    output logic        retried
);

    localparam logic [7:0] REPLY_SYNC = 8'h5A;

    localparam logic [7:0] STATUS_OK          = 8'h00;
    localparam logic [7:0] STATUS_BAD_COMMAND = 8'h01;
    localparam logic [7:0] STATUS_BAD_ADDRESS = 8'h02;

    typedef enum logic [2:0] {
        KIND_READ,
        KIND_WRITE,
        KIND_BLOCK,
        KIND_OPEN,
        KIND_BAD
    } kind_t;

    typedef enum logic [1:0] {
        IDLE,
        EXEC,
        COMPLETE,
        SEND
    } state_t;

    state_t state;

    // ------------------------------------------------------------------------
    // Command decode
    // ------------------------------------------------------------------------
    kind_t frame_kind;

    always_comb begin
        if (frame_command == 16'h0000)             frame_kind = KIND_READ;
        else if (frame_command == 16'h8000)        frame_kind = KIND_WRITE;
        else if (frame_command[15:12] == 4'h1)     frame_kind = KIND_BLOCK;
        else if (frame_command == 16'h2000)        frame_kind = KIND_OPEN;
        else                                       frame_kind = KIND_BAD;
    end

    // A matching READ, WRITE or refused request is answered from the reply
    // buffer. OPEN_SESSION and BLOCK_READ are never saved, so they always run.
    logic resend;
    assign resend = frame_retry & (frame_kind != KIND_OPEN) & (frame_kind != KIND_BLOCK);

    assign frame_take = (state == IDLE) & frame_valid;
    assign hold_last  = (state == EXEC) | (state == COMPLETE);
    assign retried    = frame_take & resend;

    // ------------------------------------------------------------------------
    // Execution
    // ------------------------------------------------------------------------
    kind_t       exec_kind;
    logic [7:0]  exec_seq;
    logic [15:0] exec_crc;
    logic        exec_local;
    logic [7:0]  result_status;
    logic [31:0] result_data;

    // reply buffer, which holds the saved reply whenever saved_valid is set
    logic [7:0]  reply_seq;
    logic [7:0]  reply_status;
    logic [31:0] reply_data;
    logic        reply_body;

    logic [3:0]  send_index;
    logic [3:0]  send_last;
    logic [15:0] send_crc;
    logic [15:0] send_crc_next;

    assign access_write      = (exec_kind == KIND_WRITE);
    assign send_last         = reply_body ? 4'd8 : 4'd4;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state             <= IDLE;
            exec_kind         <= KIND_READ;
            exec_seq          <= '0;
            exec_crc          <= '0;
            exec_local        <= 1'b0;
            result_status     <= '0;
            result_data       <= '0;
            access_request    <= 1'b0;
            access_address    <= '0;
            access_write_data <= '0;
            saved_valid       <= 1'b0;
            saved_seq         <= '0;
            saved_crc         <= '0;
            reply_seq         <= '0;
            reply_status      <= '0;
            reply_data        <= '0;
            reply_body        <= 1'b0;
            send_index        <= '0;
            send_crc          <= '1;
        end else begin
            access_request <= 1'b0;

            case (state)
                IDLE: begin
                    if (frame_take) begin
                        exec_kind         <= frame_kind;
                        exec_seq          <= frame_seq;
                        exec_crc          <= frame_crc;
                        access_address    <= frame_address;
                        access_write_data <= frame_data;
                        result_data       <= '0;
                        send_index        <= '0;
                        send_crc          <= '1;

                        if (resend) begin
                            state <= SEND;
                        end else begin
                            state      <= EXEC;
                            exec_local <= 1'b1;
                            case (frame_kind)
                                KIND_READ, KIND_WRITE: begin
                                    if (frame_address[1:0] != 2'b00) begin
                                        result_status <= STATUS_BAD_ADDRESS;
                                    end else begin
                                        exec_local     <= 1'b0;
                                        access_request <= 1'b1;
                                    end
                                end
                                KIND_OPEN: begin
                                    result_status <= STATUS_OK;
                                    result_data   <= IDENTITY;
                                end
                                // capture is not built
                                KIND_BLOCK: result_status <= STATUS_BAD_ADDRESS;
                                default:    result_status <= STATUS_BAD_COMMAND;
                            endcase
                        end
                    end
                end

                EXEC: begin
                    if (exec_local) begin
                        state <= COMPLETE;
                    end else if (access_done) begin
                        result_status <= access_status;
                        result_data   <= (exec_kind == KIND_READ) ? access_read_data : '0;
                        state         <= COMPLETE;
                    end
                end

                // Reply buffer and saved state are written in the same cycle,
                // while the parser holds back the last byte of any new frame.
                COMPLETE: begin
                    reply_seq    <= exec_seq;
                    reply_status <= result_status;
                    reply_data   <= result_data;
                    reply_body   <= (result_status == STATUS_OK)
                                    && (exec_kind == KIND_READ || exec_kind == KIND_OPEN);
                    if (exec_kind == KIND_OPEN || exec_kind == KIND_BLOCK) begin
                        saved_valid <= 1'b0;
                    end else begin
                        saved_valid <= 1'b1;
                        saved_seq   <= exec_seq;
                        saved_crc   <= exec_crc;
                    end
                    state <= SEND;
                end

                // A lost link drops the rest of the reply, and the saved
                // reply stays for the retry that will follow.
                SEND: begin
                    if (!link_up) begin
                        state <= IDLE;
                    end else if (out_ready) begin
                        if (send_index != 4'd0 && send_index < send_last - 4'd1) begin
                            send_crc <= send_crc_next;
                        end
                        send_index <= send_index + 4'd1;
                        if (send_index == send_last) state <= IDLE;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Reply bytes
    // ------------------------------------------------------------------------
    always_comb begin
        case (send_index)
            4'd0:    out_data = REPLY_SYNC;
            4'd1:    out_data = reply_seq;
            4'd2:    out_data = reply_status;
            default: out_data = 8'h00;
        endcase
        if (reply_body) begin
            case (send_index)
                4'd3: out_data = reply_data[31:24];
                4'd4: out_data = reply_data[23:16];
                4'd5: out_data = reply_data[15:8];
                4'd6: out_data = reply_data[7:0];
                default: ;
            endcase
        end
        if (send_index == send_last - 4'd1) out_data = send_crc[15:8];
        else if (send_index == send_last)   out_data = send_crc[7:0];
    end

    crc16_byte reply_crc (.crc_in(send_crc), .data(out_data), .crc_out(send_crc_next));

    assign out_valid = (state == SEND) & link_up;

endmodule
