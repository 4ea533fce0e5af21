// ============================================================================
// lean_pair.sv  Two row multipliers with one pair accumulator
// ============================================================================

module lean_pair #(
    parameter int SUM_WIDTH     = 40,
    // the middle pair of a fresh group multiplies the low form
    parameter bit FRESH_LOW     = 1'b0,
    // the known-time bound ceil(T |dy| / 2**16) is formed on the pair
    parameter bit TEST_PRODUCTS = 1'b1,
    // the rollback takes the curvature term from a register of the pair
    parameter bit CURVATURE     = 1'b1
) (
    input  logic                        clk,

    // coefficient memories, even and odd column
    input  logic [1:0]                  coeff_write,
    input  logic [9:0]                  coeff_write_address,
    input  logic [17:0]                 coeff_write_data,
    input  logic [9:0]                  coeff_read_address,
    input  logic [1:0]                  coeff_read_clear,
    output logic [17:0]                 coeff_word [2],

    // buses, aligned with the memory output
    input  logic signed [17:0]          bus_rounded [2],
    input  logic signed [17:0]          bus_floor   [2],
    input  logic signed [17:0]          bus_low     [2],

    // operand controls, aligned with the memory output
    input  logic                        fresh,
    input  logic [1:0]                  local_word,
    input  logic                        clear,
    input  logic                        preload,
    input  logic                        accumulate,

    // local values
    input  logic                        state_load,
    input  logic                        change_load,
    input  logic                        bend_load,
    input  logic                        magnitude_load,
    input  logic signed [35:0]          row_in,
    input  logic [34:0]                 magnitude_in,

    output logic signed [35:0]          state,
    output logic signed [35:0]          change,
    output logic signed [SUM_WIDTH-1:0] sum
);

    localparam logic [1:0] LOCAL_NONE      = 2'd0;
    localparam logic [1:0] LOCAL_CHANGE    = 2'd1;
    localparam logic [1:0] LOCAL_BEND      = 2'd2;
    localparam logic [1:0] LOCAL_MAGNITUDE = 2'd3;

    // ------------------------------------------------------------------------
    // Coefficient memories
    // ------------------------------------------------------------------------
    // Written only while the lane is halted and read only while it runs, so
    // a read never meets a write. The register port clears the memories it
    // does not read through the output reset.
    (* no_rw_check *) logic [17:0] coeff_memory_even [1024];
    (* no_rw_check *) logic [17:0] coeff_memory_odd  [1024];

    always_ff @(posedge clk) begin
        if (coeff_write[0]) coeff_memory_even[coeff_write_address] <= coeff_write_data;
        if (coeff_read_clear[0]) coeff_word[0] <= '0;
        else                     coeff_word[0] <= coeff_memory_even[coeff_read_address];
    end
    always_ff @(posedge clk) begin
        if (coeff_write[1]) coeff_memory_odd[coeff_write_address] <= coeff_write_data;
        if (coeff_read_clear[1]) coeff_word[1] <= '0;
        else                     coeff_word[1] <= coeff_memory_odd[coeff_read_address];
    end

    // ------------------------------------------------------------------------
    // Local values
    // ------------------------------------------------------------------------
    // The bend register holds s - dx, the negated curvature, so that its
    // product adds like the others. |dy| is held below 2**35.
    logic signed [35:0] bend;
    logic [34:0]        magnitude;

    always_ff @(posedge clk) begin
        if (state_load)  state  <= row_in;
        if (change_load) change <= row_in;
    end

    if (CURVATURE) begin : bend_hold
        always_ff @(posedge clk)
            if (bend_load) bend <= row_in;
    end else begin : no_bend
        assign bend = '0;
        /* verilator lint_off UNUSEDSIGNAL */
        logic unused_bend;
        assign unused_bend = bend_load;
        /* verilator lint_on UNUSEDSIGNAL */
    end

    if (TEST_PRODUCTS) begin : test_hold
        always_ff @(posedge clk)
            if (magnitude_load) magnitude <= magnitude_in;
    end else begin : no_test
        assign magnitude = '0;
        /* verilator lint_off UNUSEDSIGNAL */
        logic unused_test;
        assign unused_test = magnitude_load ^ (^magnitude_in);
        /* verilator lint_on UNUSEDSIGNAL */
    end

    // ------------------------------------------------------------------------
    // Operand selects
    // ------------------------------------------------------------------------
    // A local product splits its 36-bit word into a signed upper part on the
    // even multiplier and an unsigned lower part of 18 bits on the odd one.
    // The fraction or the known time comes on the buses in that cycle.
    logic signed [35:0] local_value;
    logic signed [17:0] operand_a [2];
    logic signed [17:0] operand_b [2];
    logic               odd_signed;

    always_comb
        case (local_word)
            LOCAL_NONE, LOCAL_CHANGE: local_value = change;
            LOCAL_BEND:               local_value = CURVATURE ? bend : change;
            default:                  local_value = TEST_PRODUCTS ? {1'b0, magnitude} : change;
        endcase

    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            if (local_word == LOCAL_NONE)
                operand_a[b] <= coeff_word[b];
            else
                operand_a[b] <= (b == 0) ? local_value[35:18] : local_value[17:0];
            operand_b[b] <= fresh ? (FRESH_LOW ? bus_low[b] : bus_floor[b]) : bus_rounded[b];
        end
        odd_signed <= (local_word == LOCAL_NONE);
    end

    logic signed [35:0] product [2];

    lean_multiplier even (
        .clk      (clk),
        .a        (operand_a[0]),
        .b        (operand_b[0]),
        .a_signed (1'b1),
        .b_signed (1'b1),
        .product  (product[0])
    );

    lean_multiplier odd (
        .clk      (clk),
        .a        (operand_a[1]),
        .b        (operand_b[1]),
        .a_signed (odd_signed),
        .b_signed (1'b1),
        .product  (product[1])
    );

    // ------------------------------------------------------------------------
    // Pair accumulator
    // ------------------------------------------------------------------------
    // A local product is taken at the scale of its result. With w = hi * 2**18
    // + lo and a factor f below 2**17, round16(w * f) = 4 * (hi * f) +
    // ((lo * f + 2**15) >> 16), so the even product moves up by two bits, the
    // odd one down by 16, and its round bit is the carry in. The known-time
    // bound rounds up in place of half up. A rollback preloads the state and
    // adds round16(dx * f), then round16((s - dx) * g), so the row shift only
    // saturates.
    logic [1:0] accumulate_pipe, clear_pipe, preload_pipe, local_pipe, bound_pipe;

    always_ff @(posedge clk) begin
        accumulate_pipe <= {accumulate_pipe[0], accumulate};
        clear_pipe      <= {clear_pipe[0], clear};
        preload_pipe    <= {preload_pipe[0], preload};
        local_pipe      <= {local_pipe[0], local_word != LOCAL_NONE};
        bound_pipe      <= {bound_pipe[0], TEST_PRODUCTS && local_word == LOCAL_MAGNITUDE};
    end

    logic signed [SUM_WIDTH-1:0] base, even_term, odd_term;
    logic                        carry_in;

    assign base      = clear_pipe[1]   ? '0 :
                       preload_pipe[1] ? SUM_WIDTH'(state) : sum;
    assign even_term = local_pipe[1]   ? SUM_WIDTH'($signed({product[0], 2'b00})) : SUM_WIDTH'(product[0]);
    assign odd_term  = local_pipe[1]   ? SUM_WIDTH'(product[1] >>> 16) : SUM_WIDTH'(product[1]);
    assign carry_in  = local_pipe[1] && (bound_pipe[1] ? (product[1][15:0] != 16'd0) : product[1][15]);

    always_ff @(posedge clk)
        if (accumulate_pipe[1]) sum <= base + even_term + odd_term + SUM_WIDTH'(carry_in);

endmodule
