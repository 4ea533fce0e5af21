// ============================================================================
// lane_mac.sv  Column-broadcast multiply-accumulate array
// ============================================================================

module lane_mac (
    input  logic               clk,

    // coefficient memories
    input  logic [23:0]        coeff_write,
    input  logic [9:0]         coeff_write_address,
    input  logic [17:0]        coeff_write_data,
    input  logic [9:0]         coeff_read_address,
    input  logic [23:0]        coeff_read_select,
    input  logic               coeff_readback,
    output logic [17:0]        coeff_read_data,

    // pass, aligned with the memory output
    input  logic               descriptor_load,
    input  logic               column_valid,
    input  logic               column_first,
    input  logic               column_last,
    // bit 0 of the operand is below every operand form
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic signed [35:0] operand,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic               sums_ready,
    output logic               sums_ready_soon,

    // interpolation multipliers
    input  logic [3:0]         borrow,
    input  logic signed [17:0] override_a [4],
    input  logic signed [17:0] override_b [4],
    output logic signed [35:0] product_out [4],
    input  logic               curve_override,
    input  logic signed [17:0] curve_a,
    input  logic signed [17:0] curve_b,
    output logic signed [35:0] curve_product,

    // descriptors of every row
    output logic [3:0]         slot_role  [24],
    output logic [3:0]         slot_index [24],

    // row sums of one quad, registered
    input  logic [2:0]         read_quad,
    output logic signed [40:0] read_sum   [4],
    output logic [4:0]         read_shift [4],
    output logic [3:0]         read_index
);

    // the last column's sum is final four cycles after its operand
    logic [3:0] last_pipe;
    always_ff @(posedge clk) last_pipe <= {last_pipe[2:0], column_last};
    assign sums_ready      = last_pipe[3];
    assign sums_ready_soon = last_pipe[2];

    // ------------------------------------------------------------------------
    // Quads
    // ------------------------------------------------------------------------
    logic [17:0]        quad_coeff   [6][4];
    logic signed [35:0] quad_product [6][4];
    logic [3:0]         quad_role    [6][4];
    logic [3:0]         quad_index   [6][4];
    logic [4:0]         quad_shift   [6][4];
    logic signed [40:0] quad_sum     [6][4];

    // Operand forms, one copy for each pair of quads. The memory output goes
    // straight into these registers because the memory's clock-to-output
    // takes half the cycle. Keep stops yosys merging the copies, so each can
    // be placed beside its own multipliers, and the two quads of a pair
    // share one rounding increment.
    for (genvar c = 0; c < 3; c++) begin : operand_copies
        logic signed [17:0] floor;
        logic signed [17:0] low;

        (* keep *)
        always_ff @(posedge clk) begin
            floor <= operand[35:18];
            low   <= {1'b0, operand[17:1]};
        end
    end

    logic [23:0] coeff_clear;

    always_comb
        for (int p = 0; p < 24; p++) coeff_clear[p] = coeff_readback && !coeff_read_select[p];

    for (genvar q = 0; q < 6; q++) begin : quads
        logic [3:0]         quad_override;
        logic signed [17:0] quad_override_a [4];
        logic signed [17:0] quad_override_b [4];

        // quad 0 lends its multipliers to the interpolator, and position 0 of
        // quad 1 forms the parabola weight
        localparam logic [3:0] BORROWED = (q == 0) ? 4'b1111 : (q == 1) ? 4'b0001 : 4'b0000;

        if (q == 0) begin : lender
            assign quad_override   = borrow;
            assign quad_override_a = override_a;
            assign quad_override_b = override_b;
        end else if (q == 1) begin : weigher
            assign quad_override   = {3'b000, curve_override};
            assign quad_override_a = '{curve_a, 18'sd0, 18'sd0, 18'sd0};
            assign quad_override_b = '{curve_b, 18'sd0, 18'sd0, 18'sd0};
        end else begin : keeper
            assign quad_override   = '0;
            assign quad_override_a = '{default: '0};
            assign quad_override_b = '{default: '0};
        end

        logic signed [17:0] operand_floor;
        logic signed [17:0] operand_low;

        assign operand_floor = operand_copies[q / 2].floor;
        assign operand_low   = operand_copies[q / 2].low;

        lane_quad #(.BORROWED(BORROWED)) quad (
            .clk                 (clk),
            .coeff_write         (coeff_write[4*q +: 4]),
            .coeff_write_address (coeff_write_address),
            .coeff_write_data    (coeff_write_data),
            .coeff_read_address  (coeff_read_address),
            .coeff_read_clear    (coeff_clear[4*q +: 4]),
            .coeff_held          (quad_coeff[q]),
            .descriptor_load     (descriptor_load),
            .column_valid        (column_valid),
            .column_first        (column_first),
            .operand_half        (operand_low[16]),
            .operand_floor       (operand_floor),
            .operand_low         (operand_low),
            .borrow              (quad_override),
            .override_a          (quad_override_a),
            .override_b          (quad_override_b),
            .product_out         (quad_product[q]),
            .role                (quad_role[q]),
            .index               (quad_index[q]),
            .shift               (quad_shift[q]),
            .accumulator         (quad_sum[q])
        );

        for (genvar p = 0; p < 4; p++) begin : slots
            assign slot_role[4*q + p]  = quad_role[q][p];
            assign slot_index[4*q + p] = quad_index[q][p];
        end
    end

    assign product_out     = quad_product[0];
    assign curve_product   = quad_product[1][0];

    // ------------------------------------------------------------------------
    // Coefficient readback
    // ------------------------------------------------------------------------
    // While the register port owns the memories, every memory but the one
    // addressed reads zero through its output reset, so an OR merges them.
    always_comb begin
        coeff_read_data = '0;
        for (int p = 0; p < 24; p++) coeff_read_data = coeff_read_data | quad_coeff[p / 4][p % 4];
    end

    // ------------------------------------------------------------------------
    // Quad read port
    // ------------------------------------------------------------------------
    // Each bit is a 6:1 mux of three chained LUTs. The first picks quad 4
    // or 5 and otherwise passes read_quad[0] on, the second picks quad 2 or
    // 3 by that bit, and the last picks quad 0 or 1. Quads 6 and 7 read zero
    // through the synchronous reset.
    localparam int WORD = 4 * 40 + 4 * 5 + 4;

    logic [WORD-1:0] quad_word [6];
    logic [WORD-1:0] read_word;
    logic            read_upper;
    logic            read_none;

    for (genvar q = 0; q < 6; q++) begin : words
        assign quad_word[q] = {quad_index[q][0],
                               quad_shift[q][3], quad_shift[q][2], quad_shift[q][1], quad_shift[q][0],
                               quad_sum[q][3][39:0], quad_sum[q][2][39:0], quad_sum[q][1][39:0],
                               quad_sum[q][0][39:0]};
    end

    assign read_upper = read_quad[2] | read_quad[1];
    assign read_none  = read_quad[2] & read_quad[1];

    for (genvar b = 0; b < WORD; b++) begin : port
        logic high, middle;
        assign high   = read_quad[2] ? (read_quad[0] ? quad_word[5][b] : quad_word[4][b]) : read_quad[0];
        assign middle = read_quad[1] ? (high ? quad_word[3][b] : quad_word[2][b]) : high;

        always_ff @(posedge clk) begin
            if (read_none)
                read_word[b] <= 1'b0;
            else
                read_word[b] <= read_upper ? middle : (middle ? quad_word[1][b] : quad_word[0][b]);
        end
    end

    for (genvar p = 0; p < 4; p++) begin : fields
        assign read_sum[p]   = 41'($signed(read_word[40*p +: 40]));
        assign read_shift[p] = read_word[160 + 5*p +: 5];
    end
    assign read_index = read_word[180 +: 4];

endmodule
