// ============================================================================
// async_fifo.sv  Gray-pointer dual-clock FIFO with joint reset
// ============================================================================

module async_fifo #(
    parameter int WIDTH       = 8,
    parameter int DEPTH_LOG2  = 4,
    parameter int HOLD_CYCLES = 8
) (
    input  logic             wr_clk,
    input  logic             wr_rst_n,
    input  logic             wr_valid,
    output logic             wr_ready,
    input  logic [WIDTH-1:0] wr_data,
    output logic             wr_active,

    input  logic             rd_clk,
    input  logic             rd_rst_n,
    output logic             rd_valid,
    input  logic             rd_ready,
    output logic [WIDTH-1:0] rd_data,
    output logic             rd_active
);

    localparam int PTR_WIDTH  = DEPTH_LOG2 + 1;
    localparam int HOLD_WIDTH = $clog2(HOLD_CYCLES + 1);

    // full when the top two gray bits differ and the rest match
    localparam logic [PTR_WIDTH-1:0] FULL_MASK = {2'b11, {(PTR_WIDTH-2){1'b0}}};

    function automatic logic [PTR_WIDTH-1:0] to_gray(input logic [PTR_WIDTH-1:0] value);
        return value ^ (value >> 1);
    endfunction

    // ------------------------------------------------------------------------
    // Joint reset
    // ------------------------------------------------------------------------
    // Either side's reset clears both halves at once. Each half then waits
    // HOLD_CYCLES of its own clock and for the other half to come up, so a
    // half whose clock is stopped keeps the whole FIFO closed.
    logic both_rst_n;
    logic wr_local_rst_n;
    logic rd_local_rst_n;

    assign both_rst_n = wr_rst_n & rd_rst_n;

    reset_sync wr_reset (.clk(wr_clk), .arst_n(both_rst_n), .rst_n(wr_local_rst_n));
    reset_sync rd_reset (.clk(rd_clk), .arst_n(both_rst_n), .rst_n(rd_local_rst_n));

    logic [HOLD_WIDTH-1:0] wr_hold_count;
    logic [HOLD_WIDTH-1:0] rd_hold_count;
    logic                  wr_up;
    logic                  rd_up;
    logic                  wr_sees_rd_up;
    logic                  rd_sees_wr_up;

    always_ff @(posedge wr_clk or negedge wr_local_rst_n) begin
        if (!wr_local_rst_n) begin
            wr_hold_count <= '0;
            wr_up         <= 1'b0;
        end else if (!wr_up) begin
            wr_hold_count <= wr_hold_count + 1'b1;
            wr_up         <= (wr_hold_count == HOLD_WIDTH'(HOLD_CYCLES - 1));
        end
    end

    always_ff @(posedge rd_clk or negedge rd_local_rst_n) begin
        if (!rd_local_rst_n) begin
            rd_hold_count <= '0;
            rd_up         <= 1'b0;
        end else if (!rd_up) begin
            rd_hold_count <= rd_hold_count + 1'b1;
            rd_up         <= (rd_hold_count == HOLD_WIDTH'(HOLD_CYCLES - 1));
        end
    end

    sync_bit wr_up_sync (.clk(rd_clk), .rst_n(rd_local_rst_n), .d(wr_up), .q(rd_sees_wr_up));
    sync_bit rd_up_sync (.clk(wr_clk), .rst_n(wr_local_rst_n), .d(rd_up), .q(wr_sees_rd_up));

    assign wr_active = wr_up & wr_sees_rd_up;
    assign rd_active = rd_up & rd_sees_wr_up;

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------
    logic [WIDTH-1:0] storage [2**DEPTH_LOG2];

    logic [PTR_WIDTH-1:0] wr_bin;
    logic [PTR_WIDTH-1:0] wr_gray;
    logic [PTR_WIDTH-1:0] rd_bin;
    logic [PTR_WIDTH-1:0] rd_gray;
    logic [PTR_WIDTH-1:0] wr_gray_in_rd;
    logic [PTR_WIDTH-1:0] rd_gray_in_wr;

    // ------------------------------------------------------------------------
    // Write half
    // ------------------------------------------------------------------------
    logic                 wr_full;
    logic                 wr_take;
    logic [PTR_WIDTH-1:0] wr_bin_next;

    sync_bit #(.WIDTH(PTR_WIDTH)) rd_ptr_sync (
        .clk(wr_clk), .rst_n(wr_local_rst_n), .d(rd_gray), .q(rd_gray_in_wr));

    assign wr_full     = (wr_gray == (rd_gray_in_wr ^ FULL_MASK));
    assign wr_ready    = wr_active & ~wr_full;
    assign wr_take     = wr_valid & wr_ready;
    assign wr_bin_next = wr_bin + 1'b1;

    always_ff @(posedge wr_clk) begin
        if (wr_take) storage[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
    end

    always_ff @(posedge wr_clk or negedge wr_local_rst_n) begin
        if (!wr_local_rst_n) begin
            wr_bin  <= '0;
            wr_gray <= '0;
        end else if (wr_take) begin
            wr_bin  <= wr_bin_next;
            wr_gray <= to_gray(wr_bin_next);
        end
    end

    // ------------------------------------------------------------------------
    // Read half
    // ------------------------------------------------------------------------
    logic                 rd_empty;
    logic                 rd_fetch;
    logic [PTR_WIDTH-1:0] rd_bin_next;

    sync_bit #(.WIDTH(PTR_WIDTH)) wr_ptr_sync (
        .clk(rd_clk), .rst_n(rd_local_rst_n), .d(wr_gray), .q(wr_gray_in_rd));

    assign rd_empty    = (rd_gray == wr_gray_in_rd);
    assign rd_fetch    = rd_active & ~rd_empty & (~rd_valid | rd_ready);
    assign rd_bin_next = rd_bin + 1'b1;

    // The output register is the synchronous read port, so the storage can
    // be placed in block RAM.
    always_ff @(posedge rd_clk) begin
        if (rd_fetch) rd_data <= storage[rd_bin[DEPTH_LOG2-1:0]];
    end

    always_ff @(posedge rd_clk or negedge rd_local_rst_n) begin
        if (!rd_local_rst_n) begin
            rd_bin   <= '0;
            rd_gray  <= '0;
            rd_valid <= 1'b0;
        end else begin
            if (rd_fetch) begin
                rd_bin  <= rd_bin_next;
                rd_gray <= to_gray(rd_bin_next);
            end
            if (rd_fetch)      rd_valid <= 1'b1;
            else if (rd_ready) rd_valid <= 1'b0;
        end
    end

endmodule
