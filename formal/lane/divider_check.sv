// ============================================================================
// divider_check.sv  Event fraction divider against floor division
// ============================================================================

module divider_check (
    input  logic        clk,
    input  logic        load,
    input  logic [35:0] numerator,
    input  logic [35:0] denominator
);

    logic [37:0] denominator_triple;
    logic [15:0] quotient;

    lane_divider dut (.*);

    // ------------------------------------------------------------------------
    // Interface
    // ------------------------------------------------------------------------
    // The monitor unit forms three times |dy| on the way out of its entry,
    // and it loads only a crossing monitor, whose |dy| exceeds its |y0|.
    assign denominator_triple = {2'b00, denominator} + {1'b0, denominator, 1'b0};

    always_comb if (load) assume (numerator < denominator);

    // ------------------------------------------------------------------------
    // Division identity along the run
    // ------------------------------------------------------------------------
    // After k digits the quotient q and the numerator n must satisfy
    // q * d <= n * 4**k < (q + 1) * d. The product q * d is accumulated
    // digit by digit in Horner form, so the check holds no multiplier.
    logic [3:0]  age = 4'd0;
    logic [35:0] held_denominator;
    logic [51:0] scaled_numerator;
    logic [51:0] product_before;
    logic [51:0] product;
    logic [15:0] quotient_before;

    assign product = {product_before[49:0], 2'b00} + 52'(quotient[1:0]) * 52'(held_denominator);

    always_ff @(posedge clk) begin
        quotient_before <= quotient;
        if (load) begin
            age              <= 4'd1;
            held_denominator <= denominator;
            scaled_numerator <= 52'(numerator);
            product_before   <= '0;
        end else begin
            if (age != 4'd0 && age != 4'd10) age <= age + 4'd1;
            scaled_numerator <= {scaled_numerator[49:0], 2'b00};
            product_before   <= product;
        end
    end

    // The quotient is read nine cycles after the load, with all eight
    // digits in place. Up to then every cycle appends exactly one digit.
    always_comb begin
        if (age == 4'd1) assert (quotient == 16'd0);
        if (age >= 4'd2 && age <= 4'd9) assert (quotient[15:2] == quotient_before[13:0]);
        if (age != 4'd0 && age <= 4'd9) begin
            assert (53'(scaled_numerator) < (53'd1 << (6'd34 + 6'(age) * 6'd2)));
            assert (product <= scaled_numerator);
            assert (scaled_numerator - product < 52'(held_denominator));
            assert (52'(dut.remainder) == scaled_numerator - product);
            assert (dut.divisor == 38'(held_denominator));
            assert (dut.divisor_triple == 38'(held_denominator) * 38'd3);
        end
    end

endmodule
