// ============================================================================
// lean_divider.sv  Event fraction divider, 16 quotient bits
// ============================================================================

module lean_divider #(
    // radix-4 steps a cycle: 1 takes eight cycles, 2 takes four
    parameter int STEPS = 1
) (
    input  logic        clk,
    input  logic        load,
    input  logic [35:0] numerator,
    input  logic [35:0] denominator,
    output logic        done,
    output logic [15:0] quotient
);

    localparam int CYCLES = 8 / STEPS;

    // ------------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------------
    // The triple of the divisor is formed once at the load, so every step
    // compares against three ready multiples.
    logic [35:0] remainder;
    logic [37:0] divisor;
    logic [37:0] divisor_triple;
    logic [3:0]  count;
    logic        busy;

    // ------------------------------------------------------------------------
    // Radix-4 steps
    // ------------------------------------------------------------------------
    // The quotient is below 2**16 because a crossing has |dy| > |y0|, and
    // every partial remainder stays below the divisor, so 36 bits hold it.
    logic [35:0] step_remainder [STEPS + 1];
    logic [1:0]  step_digit     [STEPS];

    always_comb begin
        step_remainder[0] = remainder;
        for (int s = 0; s < STEPS; s++) begin
            logic [37:0] shifted;
            // bits 37:36 of a kept difference are zero
            /* verilator lint_off UNUSEDSIGNAL */
            logic [38:0] less_one, less_two, less_three;
            /* verilator lint_on UNUSEDSIGNAL */
            shifted    = {step_remainder[s], 2'b00};
            less_one   = {1'b0, shifted} - {1'b0, divisor};
            less_two   = {1'b0, shifted} - {1'b0, divisor[36:0], 1'b0};
            less_three = {1'b0, shifted} - {1'b0, divisor_triple};
            if (!less_three[38]) begin
                step_remainder[s + 1] = less_three[35:0];
                step_digit[s]         = 2'd3;
            end else if (!less_two[38]) begin
                step_remainder[s + 1] = less_two[35:0];
                step_digit[s]         = 2'd2;
            end else if (!less_one[38]) begin
                step_remainder[s + 1] = less_one[35:0];
                step_digit[s]         = 2'd1;
            end else begin
                step_remainder[s + 1] = shifted[35:0];
                step_digit[s]         = 2'd0;
            end
        end
    end

    logic [2*STEPS-1:0] digits;

    always_comb
        for (int s = 0; s < STEPS; s++) digits[2*(STEPS-1-s) +: 2] = step_digit[s];

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        done <= 1'b0;
        if (load) begin
            remainder      <= numerator;
            divisor        <= {2'b00, denominator};
            divisor_triple <= {2'b00, denominator} + {1'b0, denominator, 1'b0};
            quotient       <= '0;
            count          <= '0;
            busy           <= 1'b1;
        end else if (busy) begin
            remainder <= step_remainder[STEPS];
            quotient  <= {quotient[15-2*STEPS:0], digits};
            count     <= count + 4'd1;
            if (count == 4'(CYCLES - 1)) begin
                busy <= 1'b0;
                done <= 1'b1;
            end
        end
    end

endmodule
