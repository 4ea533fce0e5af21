// ============================================================================
// two_resets.sv  Two-domain flag behind a joint or synchronized reset
// ============================================================================

module two_resets #(
    parameter bit SYNCHRONIZED = 1'b0
) (
    input  logic       clk_src,
    input  logic       clk_dst,
    input  logic       src_arst_n,
    input  logic       dst_arst_n,
    input  logic       start,
    output logic [3:0] count
);

    logic src_rst_n;
    logic dst_rst_n;

    reset_sync src_reset (.clk(clk_src), .arst_n(src_arst_n), .rst_n(src_rst_n));
    reset_sync dst_reset (.clk(clk_dst), .arst_n(dst_arst_n), .rst_n(dst_rst_n));

    // ------------------------------------------------------------------------
    // Destination half, held while either domain is in reset
    // ------------------------------------------------------------------------
    logic src_up;
    logic half_rst_n;
    logic up;

    if (SYNCHRONIZED) begin : seen
        sync_bit src_up_sync (.clk(clk_dst), .rst_n(dst_rst_n), .d(src_rst_n), .q(src_up));
    end else begin : joint
        assign src_up = src_rst_n;
    end

    reset_sync half_reset (.clk(clk_dst), .arst_n(dst_rst_n & src_up), .rst_n(half_rst_n));

    always_ff @(posedge clk_dst or negedge half_rst_n) begin
        if (!half_rst_n) up <= 1'b0;
        else             up <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // Destination register on its own reset only
    // ------------------------------------------------------------------------
    always_ff @(posedge clk_dst or negedge dst_rst_n) begin
        if (!dst_rst_n)       count <= '0;
        else if (up && start) count <= count + 1'b1;
    end

endmodule
