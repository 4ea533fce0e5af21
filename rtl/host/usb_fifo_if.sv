// ============================================================================
// usb_fifo_if.sv  Synchronous 245 FIFO pins to byte streams
// ============================================================================

module usb_fifo_if (
    input  logic       usb_clk,
    input  logic       rst_n,

    // bridge chip pins, data buffer at the top level
    input  logic [7:0] usb_data_in,
    output logic [7:0] usb_data_out,
    output logic       usb_data_oe,
    input  logic       usb_rxf_n,
    input  logic       usb_txe_n,
    output logic       usb_rd_n,
    output logic       usb_wr_n,
    output logic       usb_oe_n,
    output logic       usb_siwu_n,

    // received bytes, towards the request FIFO
    output logic       rx_valid,
    input  logic       rx_ready,
    output logic [7:0] rx_data,

    // bytes to send, from the reply FIFO
    input  logic       tx_valid,
    output logic       tx_ready,
    input  logic [7:0] tx_data
);

    typedef enum logic [2:0] {
        IDLE,
        READ_TURN,
        READ,
        READ_END,
        WRITE
    } state_t;

    state_t state;

    // ------------------------------------------------------------------------
    // Pad registers
    // ------------------------------------------------------------------------
    logic [7:0] data_out;
    logic       data_drive;
    logic [7:0] data_in;
    logic       rxf_n;
    logic       txe_n;

    assign usb_data_out = data_out;
    assign usb_data_oe  = data_drive;
    assign usb_siwu_n   = 1'b1;

    always_ff @(posedge usb_clk) begin
        data_in <= usb_data_in;
    end

    always_ff @(posedge usb_clk or negedge rst_n) begin
        if (!rst_n) begin
            rxf_n <= 1'b1;
            txe_n <= 1'b1;
        end else begin
            rxf_n <= usb_rxf_n;
            txe_n <= usb_txe_n;
        end
    end

    // ------------------------------------------------------------------------
    // Receive skid buffer
    // ------------------------------------------------------------------------
    // RD# is registered and RXF# is seen a cycle late, so up to three bytes
    // can arrive after the decision to stop. Reading is allowed only while at
    // most one byte is buffered, and the buffer holds four.
    logic [7:0] skid [4];
    logic [1:0] skid_head;
    logic [1:0] skid_tail;
    logic [2:0] skid_count;
    logic       byte_in;
    logic       byte_out;
    logic       room;

    // a byte moved at the previous edge is in data_in now
    logic       read_strobe;

    assign byte_in  = read_strobe;
    assign byte_out = rx_valid & rx_ready;
    assign room     = (skid_count <= 3'd1);
    assign rx_valid = (skid_count != 3'd0);
    assign rx_data  = skid[skid_tail];

    always_ff @(posedge usb_clk) begin
        if (byte_in) skid[skid_head] <= data_in;
    end

    always_ff @(posedge usb_clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_head  <= '0;
            skid_tail  <= '0;
            skid_count <= '0;
        end else begin
            if (byte_in)  skid_head <= skid_head + 1'b1;
            if (byte_out) skid_tail <= skid_tail + 1'b1;
            skid_count <= skid_count + {2'b0, byte_in} - {2'b0, byte_out};
        end
    end

    // ------------------------------------------------------------------------
    // Bus sequencing
    // ------------------------------------------------------------------------
    // A byte moves on a rising edge where the strobe and its flag are both
    // low at the pins. Flags are compared here one cycle late, so a write
    // byte stays on the bus until the edge that took it has been seen.
    logic read_edge;
    logic write_edge;
    logic write_pending;

    assign read_edge  = ~usb_rd_n & ~usb_rxf_n;
    assign write_edge = ~usb_wr_n & ~usb_txe_n;
    assign tx_ready   = (state == WRITE) & (~write_pending | write_edge) & ~txe_n;

    always_ff @(posedge usb_clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            usb_rd_n      <= 1'b1;
            usb_wr_n      <= 1'b1;
            usb_oe_n      <= 1'b1;
            data_drive    <= 1'b0;
            data_out      <= '0;
            write_pending <= 1'b0;
            read_strobe   <= 1'b0;
        end else begin
            read_strobe <= read_edge;

            case (state)
                IDLE: begin
                    if (tx_valid & ~txe_n) begin
                        data_drive <= 1'b1;
                        state      <= WRITE;
                    end else if (~rxf_n & room) begin
                        usb_oe_n <= 1'b0;
                        state    <= READ_TURN;
                    end
                end

                // OE# leads RD# by one cycle so the chip owns the bus first
                READ_TURN: begin
                    usb_rd_n <= 1'b0;
                    state    <= READ;
                end

                READ: begin
                    if (usb_rxf_n | ~room) begin
                        usb_rd_n <= 1'b1;
                        state    <= READ_END;
                    end
                end

                READ_END: begin
                    usb_oe_n <= 1'b1;
                    state    <= IDLE;
                end

                WRITE: begin
                    if (write_edge) write_pending <= 1'b0;

                    if (tx_valid & tx_ready) begin
                        data_out      <= tx_data;
                        usb_wr_n      <= 1'b0;
                        write_pending <= 1'b1;
                    end else if (write_edge | ~write_pending) begin
                        usb_wr_n <= 1'b1;
                        if (~tx_valid | txe_n) begin
                            data_drive <= 1'b0;
                            state      <= IDLE;
                        end
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

endmodule
