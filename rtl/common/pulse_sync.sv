// ============================================================================
// pulse_sync.sv  Toggle-based single-pulse clock crossing
// ============================================================================

module pulse_sync #(
    parameter int HOLD_CYCLES = 6
) (
    input  logic src_clk,
    input  logic src_rst_n,
    input  logic src_pulse,
    output logic src_busy,

    input  logic dst_clk,
    input  logic dst_rst_n,
    output logic dst_pulse
);

    // ------------------------------------------------------------------------
    // Joint open
    // ------------------------------------------------------------------------
    // Either reset closes both halves, the other one on its own clock. A
    // source pulse while closed is dropped, and the destination follows the
    // toggle without a pulse while closed, so the toggle's reset on one side
    // is never seen as a pulse.
    logic src_open;
    logic dst_open;

    crossing_gate #(.HOLD_CYCLES(HOLD_CYCLES)) gate (
        .a_clk   (src_clk),
        .a_rst_n (src_rst_n),
        .a_open  (src_open),
        .b_clk   (dst_clk),
        .b_rst_n (dst_rst_n),
        .b_open  (dst_open)
    );

    logic src_toggle;
    logic src_ack;
    logic dst_toggle;
    logic dst_seen;
    logic dst_edge;

    // source toggle

    always_ff @(posedge src_clk or negedge src_rst_n) begin
        if (!src_rst_n)                 src_toggle <= 1'b0;
        else if (src_pulse && src_open) src_toggle <= ~src_toggle;
    end

    sync_bit ack_sync (.clk(src_clk), .rst_n(src_rst_n), .d(dst_seen), .q(src_ack));

    assign src_busy = (src_toggle ^ src_ack) | ~src_open;

    // destination edge detect
    sync_bit toggle_sync (.clk(dst_clk), .rst_n(dst_rst_n), .d(src_toggle), .q(dst_toggle));

    always_ff @(posedge dst_clk or negedge dst_rst_n) begin
        if (!dst_rst_n) begin
            dst_seen <= 1'b0;
            dst_edge <= 1'b0;
        end else begin
            dst_seen <= dst_toggle;
            dst_edge <= dst_toggle ^ dst_seen;
        end
    end

    // The mask is applied after the edge register, because a source reset
    // can reach the toggle synchronizer a cycle ahead of the gate's.
    assign dst_pulse = dst_edge & dst_open;

endmodule
