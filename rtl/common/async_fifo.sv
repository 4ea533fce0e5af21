// ============================================================================
// async_fifo.sv  Gray-pointer dual-clock FIFO with joint open
// ============================================================================

module async_fifo #(
    parameter int WIDTH       = 8,
    parameter int DEPTH_LOG2  = 4,
    parameter int HOLD_CYCLES = 8,
    parameter bit REGISTERED_FULL = 1'b0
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

    // full when the top two gray bits differ and the rest match
    localparam logic [PTR_WIDTH-1:0] FULL_MASK = {2'b11, {(PTR_WIDTH-2){1'b0}}};

    function automatic logic [PTR_WIDTH-1:0] to_gray(input logic [PTR_WIDTH-1:0] value);
        return value ^ (value >> 1);
    endfunction

    // ------------------------------------------------------------------------
    // Joint open
    // ------------------------------------------------------------------------
    // Either side's reset closes both halves, the other one on its own clock.
    // A closed half clears its pointers, and its valid and ready are masked
    // in the cycle it closes, because a pointer of the reset side can reach
    // this side a cycle before its reset does.
    logic wr_open;
    logic rd_open;

    crossing_gate #(.HOLD_CYCLES(HOLD_CYCLES)) gate (
        .a_clk   (wr_clk),
        .a_rst_n (wr_rst_n),
        .a_open  (wr_open),
        .b_clk   (rd_clk),
        .b_rst_n (rd_rst_n),
        .b_open  (rd_open)
    );

    assign wr_active = wr_open;
    assign rd_active = rd_open;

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
    logic [PTR_WIDTH-1:0] wr_gray_next;
    logic [PTR_WIDTH-1:0] rd_gray_full;

    sync_bit #(.WIDTH(PTR_WIDTH)) rd_ptr_sync (
        .clk(wr_clk), .rst_n(wr_rst_n), .d(rd_gray), .q(rd_gray_in_wr));

    assign wr_ready     = wr_open & ~wr_full;
    assign wr_take      = wr_valid & wr_ready;
    assign wr_bin_next  = wr_bin + 1'b1;
    assign rd_gray_full = rd_gray_in_wr ^ FULL_MASK;

    // A registered full flag keeps the pointer compare out of the write
    // enable, for writers at the sample clock. It compares the next write
    // pointer, held one ahead, with the read pointer of this cycle, which can
    // only have moved on, so it may show full one cycle after a slot frees
    // but never misses a full FIFO.
    if (REGISTERED_FULL) begin : full_register
        logic [PTR_WIDTH-1:0] gray_ahead;

        always_ff @(posedge wr_clk or negedge wr_rst_n) begin
            if (!wr_rst_n) begin
                wr_full    <= 1'b0;
                gray_ahead <= to_gray(PTR_WIDTH'(1));
            end else if (!wr_open) begin
                wr_full    <= 1'b0;
                gray_ahead <= to_gray(PTR_WIDTH'(1));
            end else if (wr_take) begin
                wr_full    <= (gray_ahead == rd_gray_full);
                gray_ahead <= to_gray(wr_bin_next + 1'b1);
            end else begin
                wr_full    <= (wr_gray == rd_gray_full);
            end
        end

        assign wr_gray_next = gray_ahead;
    end else begin : full_compare
        assign wr_full      = (wr_gray == rd_gray_full);
        assign wr_gray_next = to_gray(wr_bin_next);
    end

    always_ff @(posedge wr_clk) begin
        if (wr_take) storage[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
    end

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_bin  <= '0;
            wr_gray <= '0;
        end else if (!wr_open) begin
            wr_bin  <= '0;
            wr_gray <= '0;
        end else if (wr_take) begin
            wr_bin  <= wr_bin_next;
            wr_gray <= wr_gray_next;
        end
    end

    // ------------------------------------------------------------------------
    // Read half
    // ------------------------------------------------------------------------
    logic                 rd_empty;
    logic                 rd_fetch;
    logic                 rd_held;
    logic [PTR_WIDTH-1:0] rd_bin_next;

    sync_bit #(.WIDTH(PTR_WIDTH)) wr_ptr_sync (
        .clk(rd_clk), .rst_n(rd_rst_n), .d(wr_gray), .q(wr_gray_in_rd));

    assign rd_empty    = (rd_gray == wr_gray_in_rd);
    assign rd_fetch    = rd_open & ~rd_empty & (~rd_held | rd_ready);
    assign rd_valid    = rd_held & rd_open;
    assign rd_bin_next = rd_bin + 1'b1;

    // The output register is the synchronous read port, so the storage can
    // be placed in block RAM.
    always_ff @(posedge rd_clk) begin
        if (rd_fetch) rd_data <= storage[rd_bin[DEPTH_LOG2-1:0]];
    end

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_bin  <= '0;
            rd_gray <= '0;
            rd_held <= 1'b0;
        end else if (!rd_open) begin
            rd_bin  <= '0;
            rd_gray <= '0;
            rd_held <= 1'b0;
        end else begin
            if (rd_fetch) begin
                rd_bin  <= rd_bin_next;
                rd_gray <= to_gray(rd_bin_next);
            end
            if (rd_fetch)      rd_held <= 1'b1;
            else if (rd_ready) rd_held <= 1'b0;
        end
    end

endmodule
