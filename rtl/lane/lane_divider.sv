// ============================================================================
// lane_divider.sv  Radix-4 event fraction divider
// ============================================================================

module lane_divider (
    input  logic        clk,
    input  logic        load,
    input  logic [35:0] numerator,
    input  logic [35:0] denominator,
    input  logic [37:0] denominator_triple,
    output logic [15:0] quotient
);

    logic [35:0] remainder;
    logic [37:0] divisor;
    logic [37:0] divisor_triple;

    // Partial remainders for the three nonzero digits
    logic [37:0] shifted;
    // Bits 37:36 of a difference are zero whenever it is kept.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [38:0] less_one;
    logic [38:0] less_two;
    logic [38:0] less_three;
    /* verilator lint_on UNUSEDSIGNAL */

    assign shifted    = {remainder, 2'b00};
    assign less_one   = {1'b0, shifted} - {1'b0, divisor};
    assign less_two   = {1'b0, shifted} - {1'b0, divisor[36:0], 1'b0};
    assign less_three = {1'b0, shifted} - {1'b0, divisor_triple};

    // The quotient is below 2**16 because a crossing has |dy| > |y0|, and
    // every partial remainder stays below the divisor, so 36 bits hold it.
    always_ff @(posedge clk) begin
        if (load) begin
            remainder      <= numerator;
            divisor        <= {2'b00, denominator};
            divisor_triple <= denominator_triple;
            quotient       <= '0;
        end else begin
            if (!less_three[38]) begin
                remainder <= less_three[35:0];
                quotient  <= {quotient[13:0], 2'd3};
            end else if (!less_two[38]) begin
                remainder <= less_two[35:0];
                quotient  <= {quotient[13:0], 2'd2};
            end else if (!less_one[38]) begin
                remainder <= less_one[35:0];
                quotient  <= {quotient[13:0], 2'd1};
            end else begin
                remainder <= shifted[35:0];
                quotient  <= {quotient[13:0], 2'd0};
            end
        end
    end

endmodule
