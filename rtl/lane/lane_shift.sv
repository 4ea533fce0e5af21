// ============================================================================
// lane_shift.sv  Rounding right shift with 36-bit saturation
// ============================================================================

module lane_shift (
    input  logic               clk,
    input  logic signed [49:0] value,
    input  logic               below,
    input  logic        [5:0]  shift,
    output logic signed [35:0] result
);

    // ------------------------------------------------------------------------
    // Stage 1: shift by one less than asked, keep the round bit in bit 0
    // ------------------------------------------------------------------------
    // Largest step first, so each later level is only as wide as the bits
    // that can still reach the output. Bits 37:36 of the shifted word equal
    // the sign whenever the value fits, and saturation covers the rest, so
    // only bits 35:0 are formed. The bit below the value is the round bit of
    // a shift by zero.
    logic        [50:0] level [7];
    logic        [13:0] sign_match;
    logic        [14:0] fits_from;
    logic        [35:0] stage_value;
    logic               stage_fits;
    logic               stage_negative;

    always_comb begin
        level[6] = {value, below};
        for (int l = 5; l >= 0; l--)
            for (int k = 0; k < 51; k++)
                if (!shift[l])
                    level[l][k] = level[l + 1][k];
                else if (k + (1 << l) <= 50)
                    level[l][k] = level[l + 1][k + (1 << l)];
                else
                    level[l][k] = value[49];
    end

    // value fits in 36 + s bits when bits 35 + s to 48 match the sign
    always_comb begin
        for (int i = 0; i < 14; i++) sign_match[i] = (value[35 + i] == value[49]);
        for (int i = 0; i < 15; i++) begin
            fits_from[i] = 1'b1;
            for (int k = i; k < 14; k++) fits_from[i] = fits_from[i] & sign_match[k];
        end
    end

    always_ff @(posedge clk) begin
        stage_value    <= level[0][35:0];
        stage_fits     <= (shift >= 6'd14) ? 1'b1 : fits_from[shift[3:0]];
        stage_negative <= value[49];
    end

    // ------------------------------------------------------------------------
    // Stage 2: round half up and saturate, registered by the user
    // ------------------------------------------------------------------------
    // Only the largest positive word overflows, to 2**35, and inverting that
    // word gives the positive limit.
    logic [35:0] rounded;
    logic        overflow;

    assign rounded  = {stage_negative, stage_value[35:1]} + 36'(stage_value[0]);
    assign overflow = !stage_negative && rounded[35];

    always_comb begin
        if (!stage_fits)
            result = stage_negative ? {1'b1, 35'b0} : {1'b0, {35{1'b1}}};
        else
            result = rounded ^ {36{overflow}};
    end

endmodule
