// ============================================================================
// lane_shift.sv  Rounding right shift with 36-bit saturation
// ============================================================================

module lane_shift (
    input  logic               clk,
    input  logic signed [49:0] value,
    input  logic        [5:0]  shift,
    output logic signed [35:0] result
);

    // Stage 1: shift by one less than asked, keep the round bit in bit 0
    logic signed [50:0] doubled;
    logic signed [37:0] shifted;
    logic        [13:0] sign_match;
    logic        [14:0] fits_from;
    logic signed [37:0] stage_value;
    logic               stage_fits;
    logic               stage_negative;

    assign doubled = {value, 1'b0};
    assign shifted = 38'(doubled >>> shift);

    // value fits in 36 + s bits when bits 35 + s to 48 match the sign
    always_comb begin
        for (int i = 0; i < 14; i++) sign_match[i] = (value[35 + i] == value[49]);
        for (int i = 0; i < 15; i++) begin
            fits_from[i] = 1'b1;
            for (int k = i; k < 14; k++) fits_from[i] = fits_from[i] & sign_match[k];
        end
    end

    always_ff @(posedge clk) begin
        stage_value    <= shifted;
        stage_fits     <= (shift >= 6'd14) ? 1'b1 : fits_from[shift[3:0]];
        stage_negative <= value[49];
    end

    // Stage 2: round half up and saturate, registered by the user
    logic signed [36:0] rounded;
    assign rounded = 37'((stage_value + 38'sd1) >>> 1);

    always_comb begin
        if (!stage_fits)
            result = stage_negative ? {1'b1, 35'b0} : {1'b0, {35{1'b1}}};
        else if (rounded[36:35] == 2'b01)
            result = {1'b0, {35{1'b1}}};
        else
            result = rounded[35:0];
    end

endmodule
