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
    // Every pad register sits in the I/O cell of its pin. The inputs are
    // taken on the falling edge, so each holds from mid-cycle what the chip
    // presents for the next rising edge, where the logic below acts on it.
    // The strobe registers drive their pads only, and an inverted copy of
    // each feeds the logic. The data output enable stays in the fabric because
    // nextpnr packs no enable register into the I/O cell behind an inverter,
    // and it is raised a cycle before WR# falls.
    (* syn_useioff *) logic [7:0] data_pad;
    (* syn_useioff *) logic       rxf_pad;
    (* syn_useioff *) logic       txe_pad;
    (* syn_useioff *) logic [7:0] data_out;
    (* syn_useioff *) logic       rd_pad;
    (* syn_useioff *) logic       wr_pad;
    (* syn_useioff *) logic       oe_pad;
    logic       data_drive;
    logic [7:0] data_in;
    logic       rxf_n;
    logic       txe_n;
    logic       rd_low;
    logic       wr_low;
    logic       oe_low;

    assign usb_data_out = data_out;
    assign usb_data_oe  = data_drive;
    assign usb_rd_n     = rd_pad;
    assign usb_wr_n     = wr_pad;
    assign usb_oe_n     = oe_pad;
    assign usb_siwu_n   = 1'b1;

    always_ff @(negedge usb_clk or negedge rst_n) begin
        if (!rst_n) begin
            data_pad <= '0;
            rxf_pad  <= 1'b1;
            txe_pad  <= 1'b1;
        end else begin
            data_pad <= usb_data_in;
            rxf_pad  <= usb_rxf_n;
            txe_pad  <= usb_txe_n;
        end
    end

    always_ff @(posedge usb_clk) begin
        data_in <= data_pad;
    end

    always_ff @(posedge usb_clk or negedge rst_n) begin
        if (!rst_n) begin
            rxf_n <= 1'b1;
            txe_n <= 1'b1;
        end else begin
            rxf_n <= rxf_pad;
            txe_n <= txe_pad;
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
    logic       read_edge;
    logic       write_edge;
    logic       write_pending;
    logic       rd_next;
    logic       wr_next;
    logic       oe_next;
    logic       load;

    assign read_edge  = rd_low & ~rxf_pad;
    assign write_edge = wr_low & ~txe_pad;
    assign tx_ready   = (state == WRITE) & (~write_pending | write_edge) & ~txe_n;
    assign load       = (state == WRITE) & tx_valid & tx_ready;

    always_comb begin
        rd_next = ~rd_low;
        wr_next = ~wr_low;
        oe_next = ~oe_low;
        case (state)
            IDLE:      if (~(tx_valid & ~txe_n) & ~rxf_n & room) oe_next = 1'b0;
            READ_TURN: rd_next = 1'b0;
            READ:      if (rxf_pad | ~room) rd_next = 1'b1;
            READ_END:  oe_next = 1'b1;
            WRITE: begin
                if (load)                             wr_next = 1'b0;
                else if (write_edge | ~write_pending) wr_next = 1'b1;
            end
            default: ;
        endcase
    end

    // pad strobes, one register per pin
    always_ff @(posedge usb_clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_pad   <= 1'b1;
            wr_pad   <= 1'b1;
            oe_pad   <= 1'b1;
            data_out <= '0;
        end else begin
            rd_pad <= rd_next;
            wr_pad <= wr_next;
            oe_pad <= oe_next;
            if (load) data_out <= tx_data;
        end
    end

    // Synthesis merges registers that share an input, even a kept one, and
    // a merged register cannot sit in the I/O cell. The copies are therefore
    // stored inverted, so their inputs differ from those of the pin registers.
    (* keep *)
    always_ff @(posedge usb_clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_low <= 1'b0;
            wr_low <= 1'b0;
            oe_low <= 1'b0;
        end else begin
            rd_low <= ~rd_next;
            wr_low <= ~wr_next;
            oe_low <= ~oe_next;
        end
    end

    always_ff @(posedge usb_clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            data_drive    <= 1'b0;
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
                        state <= READ_TURN;
                    end
                end

                // OE# leads RD# by one cycle so the chip owns the bus first
                READ_TURN: state <= READ;

                READ: if (rxf_pad | ~room) state <= READ_END;

                READ_END: state <= IDLE;

                WRITE: begin
                    if (write_edge) write_pending <= 1'b0;

                    if (load) begin
                        write_pending <= 1'b1;
                    end else if (write_edge | ~write_pending) begin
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
