// ============================================================================
// pulse_sync.sv  Toggle-based single-pulse clock crossing
// ============================================================================

module pulse_sync (
    input  logic src_clk,
    input  logic src_rst_n,
    input  logic src_pulse,
    output logic src_busy,

    input  logic dst_clk,
    input  logic dst_rst_n,
    output logic dst_pulse
);

    // Either reset clears both halves, because a toggle reset on one side
    // alone would be seen as a pulse by the other.
    logic both_rst_n;
    logic src_local_rst_n;
    logic dst_local_rst_n;

    assign both_rst_n = src_rst_n & dst_rst_n;

    reset_sync src_reset (.clk(src_clk), .arst_n(both_rst_n), .rst_n(src_local_rst_n));
    reset_sync dst_reset (.clk(dst_clk), .arst_n(both_rst_n), .rst_n(dst_local_rst_n));

    logic src_toggle;
    logic src_ack;
    logic dst_toggle;
    logic dst_seen;

    // source toggle

    always_ff @(posedge src_clk or negedge src_local_rst_n) begin
        if (!src_local_rst_n)  src_toggle <= 1'b0;
        else if (src_pulse)    src_toggle <= ~src_toggle;
    end

    sync_bit ack_sync (.clk(src_clk), .rst_n(src_local_rst_n), .d(dst_seen), .q(src_ack));

    assign src_busy = (src_toggle ^ src_ack) | ~src_local_rst_n;

    // destination edge detect
    sync_bit toggle_sync (.clk(dst_clk), .rst_n(dst_local_rst_n), .d(src_toggle), .q(dst_toggle));

    always_ff @(posedge dst_clk or negedge dst_local_rst_n) begin
        if (!dst_local_rst_n) begin
            dst_seen  <= 1'b0;
            dst_pulse <= 1'b0;
        end else begin
            dst_seen  <= dst_toggle;
            dst_pulse <= dst_toggle ^ dst_seen;
        end
    end

endmodule
