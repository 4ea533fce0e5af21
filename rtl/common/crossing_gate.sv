// ============================================================================
// crossing_gate.sv  Open handshake between the two halves of a crossing
// ============================================================================

module crossing_gate #(
    parameter int HOLD_CYCLES = 8
) (
    input  logic a_clk,
    input  logic a_rst_n,
    output logic a_open,

    input  logic b_clk,
    input  logic b_rst_n,
    output logic b_open
);

    localparam int HOLD_WIDTH = $clog2(HOLD_CYCLES + 1);

    logic a_up;
    logic b_up;
    logic a_peer_up;
    logic b_peer_up;
    logic a_peer_seen;
    logic b_peer_seen;
    logic a_echo;
    logic b_echo;

    // ------------------------------------------------------------------------
    // Half a
    // ------------------------------------------------------------------------
    logic [HOLD_WIDTH-1:0] a_hold;
    logic                  a_armed;

    sync_bit a_peer_sync (.clk(a_clk), .rst_n(a_rst_n), .d(b_up), .q(a_peer_up));

    // A half counts its hold only after the echo shows that the other half
    // has seen it down, so a half whose clock stops keeps the gate closed.
    // The echo starts high, so only a sample taken after this half's reset
    // can arm it.
    sync_bit #(.RESET_VALUE(1'b1)) a_echo_sync (.clk(a_clk), .rst_n(a_rst_n), .d(b_peer_seen), .q(a_echo));

    // peer_seen is the echo that the other half reads. It starts high,
    // because a half in reset has not yet seen the other half down.
    always_ff @(posedge a_clk or negedge a_rst_n) begin
        if (!a_rst_n) begin
            a_peer_seen <= 1'b1;
            a_armed     <= 1'b0;
            a_hold      <= '0;
            a_up        <= 1'b0;
        end else begin
            a_peer_seen <= a_peer_up;

            // other half gone down
            if (a_peer_seen && !a_peer_up) begin
                a_armed <= 1'b0;
                a_hold  <= '0;
                a_up    <= 1'b0;
            end else if (!a_armed) begin
                a_armed <= ~a_echo;
            end else if (!a_up) begin
                a_hold <= a_hold + 1'b1;
                a_up   <= (a_hold == HOLD_WIDTH'(HOLD_CYCLES - 1));
            end
        end
    end

    assign a_open = a_up & a_peer_up;

    // ------------------------------------------------------------------------
    // Half b
    // ------------------------------------------------------------------------
    logic [HOLD_WIDTH-1:0] b_hold;
    logic                  b_armed;

    sync_bit b_peer_sync (.clk(b_clk), .rst_n(b_rst_n), .d(a_up), .q(b_peer_up));
    sync_bit #(.RESET_VALUE(1'b1)) b_echo_sync (.clk(b_clk), .rst_n(b_rst_n), .d(a_peer_seen), .q(b_echo));

    always_ff @(posedge b_clk or negedge b_rst_n) begin
        if (!b_rst_n) begin
            b_peer_seen <= 1'b1;
            b_armed     <= 1'b0;
            b_hold      <= '0;
            b_up        <= 1'b0;
        end else begin
            b_peer_seen <= b_peer_up;

            // other half gone down
            if (b_peer_seen && !b_peer_up) begin
                b_armed <= 1'b0;
                b_hold  <= '0;
                b_up    <= 1'b0;
            end else if (!b_armed) begin
                b_armed <= ~b_echo;
            end else if (!b_up) begin
                b_hold <= b_hold + 1'b1;
                b_up   <= (b_hold == HOLD_WIDTH'(HOLD_CYCLES - 1));
            end
        end
    end

    assign b_open = b_up & b_peer_up;

endmodule
