// ============================================================================
// lane_quad.sv  Four row multipliers with their coefficient memories
// ============================================================================

module lane_quad #(
    // positions whose multiplier the interpolator can borrow
    parameter logic [3:0] BORROWED = 4'b1111
) (
    input  logic               clk,

    // coefficient memories
    input  logic [3:0]         coeff_write,
    input  logic [9:0]         coeff_write_address,
    input  logic [17:0]        coeff_write_data,
    input  logic [9:0]         coeff_read_address,
    input  logic [3:0]         coeff_read_clear,
    output logic [17:0]        coeff_held [4],

    // pass, aligned with the memory output
    input  logic               descriptor_load,
    input  logic               column_valid,
    input  logic               column_first,

    // broadcast operand, one cycle after the memory output
    input  logic               operand_half,
    input  logic signed [17:0] operand_floor,
    input  logic signed [17:0] operand_low,

    // interpolation use of the multipliers
    input  logic [3:0]         borrow,
    input  logic signed [17:0] override_a [4],
    input  logic signed [17:0] override_b [4],
    output logic signed [35:0] product_out [4],

    // descriptors and row sums
    output logic [3:0]         role  [4],
    output logic [3:0]         index [4],
    output logic [4:0]         shift [4],
    output logic signed [40:0] accumulator [4]
);

    localparam logic [3:0] ROLE_CHI  = 4'd3;
    localparam logic [3:0] ROLE_CLO  = 4'd4;
    localparam logic [3:0] ROLE_CEXT = 4'd5;

    // ------------------------------------------------------------------------
    // Coefficient memories
    // ------------------------------------------------------------------------
    // Packed, so each memory's read register and its reset stay inside the
    // block RAM. The register port clears the memories it does not read.
    logic [3:0][17:0] coeff_read_data;
    // Written only while the lane is halted and read only while it runs, so
    // a read never meets a write and needs no collision logic.
    (* no_rw_check *) logic [17:0] coeff_memory_0 [1024];
    (* no_rw_check *) logic [17:0] coeff_memory_1 [1024];
    (* no_rw_check *) logic [17:0] coeff_memory_2 [1024];
    (* no_rw_check *) logic [17:0] coeff_memory_3 [1024];

    always_ff @(posedge clk) begin
        if (coeff_write[0]) coeff_memory_0[coeff_write_address] <= coeff_write_data;
        if (coeff_read_clear[0]) coeff_read_data[0] <= '0;
        else                     coeff_read_data[0] <= coeff_memory_0[coeff_read_address];
    end
    always_ff @(posedge clk) begin
        if (coeff_write[1]) coeff_memory_1[coeff_write_address] <= coeff_write_data;
        if (coeff_read_clear[1]) coeff_read_data[1] <= '0;
        else                     coeff_read_data[1] <= coeff_memory_1[coeff_read_address];
    end
    always_ff @(posedge clk) begin
        if (coeff_write[2]) coeff_memory_2[coeff_write_address] <= coeff_write_data;
        if (coeff_read_clear[2]) coeff_read_data[2] <= '0;
        else                     coeff_read_data[2] <= coeff_memory_2[coeff_read_address];
    end
    always_ff @(posedge clk) begin
        if (coeff_write[3]) coeff_memory_3[coeff_write_address] <= coeff_write_data;
        if (coeff_read_clear[3]) coeff_read_data[3] <= '0;
        else                     coeff_read_data[3] <= coeff_memory_3[coeff_read_address];
    end

    // ------------------------------------------------------------------------
    // Descriptors
    // ------------------------------------------------------------------------
    // one flag a position for the unrounded forms, so the operand select
    // needs no role compare
    logic [3:0] unrounded;

    always_ff @(posedge clk) begin
        if (descriptor_load) begin
            for (int p = 0; p < 4; p++) begin
                role[p]  <= coeff_read_data[p][17:14];
                index[p] <= coeff_read_data[p][13:10];
                shift[p] <= coeff_read_data[p][9:5];
            end
            unrounded <= {coeff_read_data[3][17:14] == ROLE_CEXT, coeff_read_data[2][17:14] == ROLE_CLO,
                          coeff_read_data[1][17:14] == ROLE_CHI, 1'b0};
        end
    end

    // ------------------------------------------------------------------------
    // Multiply and accumulate
    // ------------------------------------------------------------------------
    // Round half up on bit 17. Only 131071 + 1 overflows, and that case
    // loads the clamp value through the register's synchronous set and
    // reset, so the sum feeds the multiplier operand without a clamp mux.
    logic signed [18:0] round_sum;
    logic               round_over;

    assign round_sum  = {operand_floor[17], operand_floor} + 19'(operand_half);
    assign round_over = !round_sum[18] && round_sum[17];

    // The fresh-monitor operand forms are wired only where the monitor quad
    // layout puts CHI, CLO and CEXT; every other row takes the rounded form.
    logic signed [17:0] coeff_delayed [4];
    logic signed [17:0] mult_a [4];
    logic signed [17:0] mult_b [4];
    logic signed [35:0] product [4];
    logic [2:0] valid_pipe;
    logic [1:0] first_pipe;

    // A pass has at most 31 columns and no product exceeds 2**34 in
    // magnitude, so a row sum stays below 2**39 and fits in 40 bits. The
    // accumulator port sign-extends it to 41.
    logic signed [39:0] sum [4];

    always_ff @(posedge clk) begin
        valid_pipe <= {valid_pipe[1:0], column_valid};
        first_pipe <= {first_pipe[0], column_first};
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 4; p++) begin
            coeff_delayed[p] <= coeff_read_data[p];

            if (BORROWED[p] && borrow[p]) begin
                mult_a[p] <= override_a[p];
                mult_b[p] <= override_b[p];
            end else begin
                mult_a[p] <= coeff_delayed[p];
                if (!unrounded[p])  mult_b[p] <= round_sum[17:0];
                else if (p == 2)    mult_b[p] <= operand_low;
                else                mult_b[p] <= operand_floor;
            end

            if (round_over && !unrounded[p] && !(BORROWED[p] && borrow[p]))
                mult_b[p] <= 18'sd131071;
        end
    end

    for (genvar p = 0; p < 4; p++) begin : multipliers
        lane_multiplier multiplier (
            .clk     (clk),
            .a       (mult_a[p]),
            .b       (mult_b[p]),
            .product (product[p])
        );
    end

    // cleared one cycle ahead of the first product, so no adder input mux
    always_ff @(posedge clk) begin
        for (int p = 0; p < 4; p++) begin
            if (first_pipe[1])
                sum[p] <= '0;
            else if (valid_pipe[2])
                sum[p] <= sum[p] + 40'(product[p]);
        end
    end

    for (genvar p = 0; p < 4; p++) begin : sums
        assign accumulator[p] = 41'(sum[p]);
    end

    // the register port reads the memory words one cycle after the pass does
    for (genvar p = 0; p < 4; p++) begin : held
        assign coeff_held[p] = coeff_delayed[p];
    end

    assign product_out = product;

endmodule
