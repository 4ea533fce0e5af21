// ============================================================================
// lean_row_shift.sv  Row result shift for one group of three pairs
// ============================================================================

module lean_row_shift #(
    parameter int SUM_WIDTH = 40
) (
    input  logic                        clk,

    // group sums, captured together
    input  logic                        capture,
    input  logic signed [SUM_WIDTH-1:0] pair_sum [3],

    // one row a cycle from the captured sums
    input  logic                        fresh,
    input  logic                        direct,
    input  logic [1:0]                  pick,
    input  logic [4:0]                  shift,
    output logic signed [35:0]          result
);

    // a plain sum at 2**8 and a halved fresh sum both fit
    localparam int VALUE_WIDTH = SUM_WIDTH + 9;

    // ------------------------------------------------------------------------
    // Capture and combine
    // ------------------------------------------------------------------------
    // The three sums are captured in one cycle so that the pairs can start
    // their next round at once. A fresh row combines all three, and a plain
    // row takes one of them scaled by 2**8. A direct value (a rollback sum,
    // already rounded in the pair) goes in as it is and is only saturated.
    logic signed [SUM_WIDTH-1:0] held [3];

    always_ff @(posedge clk)
        if (capture) held <= pair_sum;

    // floor(z / 2**8) = hi * 2**9 + ext + floor(lo / 2**8)
    logic signed [SUM_WIDTH+1:0] fresh_low;
    logic signed [SUM_WIDTH+9:0] fresh_sum;
    logic signed [SUM_WIDTH-1:0] picked;

    assign fresh_low = (SUM_WIDTH + 2)'(held[2]) + (SUM_WIDTH + 2)'(held[1] >>> 8);
    assign fresh_sum = (SUM_WIDTH + 10)'($signed({held[0], 9'b0})) + (SUM_WIDTH + 10)'(fresh_low);
    assign picked    = pick[1] ? held[2] : pick[0] ? held[1] : held[0];

    // The fresh sum is shifted by one more than its row shift. Its low bit
    // goes in below the value, so every shift stays under 32.
    logic signed [VALUE_WIDTH-1:0] value;
    logic                          below;
    logic [4:0]                    amount;

    // The halved fresh sum has one sign bit to spare.
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [SUM_WIDTH+9:0] fresh_half;
    /* verilator lint_on UNUSEDSIGNAL */

    assign fresh_half = fresh_sum >>> 1;

    always_ff @(posedge clk) begin
        if (fresh) begin
            value <= fresh_half[VALUE_WIDTH-1:0];
            below <= fresh_sum[0];
        end else if (direct) begin
            value <= VALUE_WIDTH'(picked);
            below <= 1'b0;
        end else begin
            value <= VALUE_WIDTH'($signed({picked, 8'b0}));
            below <= 1'b0;
        end
        amount <= shift;
    end

    // ------------------------------------------------------------------------
    // Shift by s, round bit kept in bit 0
    // ------------------------------------------------------------------------
    // Largest step first. Only bits 35:0 of the shifted word are formed,
    // because saturation covers every value that does not fit.
    logic [VALUE_WIDTH:0] level [6];
    logic [35:0]          shifted;
    logic                 fits;
    logic                 negative;

    always_comb begin
        level[5] = {value, below};
        for (int l = 4; l >= 0; l--)
            for (int k = 0; k <= VALUE_WIDTH; k++)
                if (!amount[l])
                    level[l][k] = level[l + 1][k];
                else if (k + (1 << l) <= VALUE_WIDTH)
                    level[l][k] = level[l + 1][k + (1 << l)];
                else
                    level[l][k] = value[VALUE_WIDTH-1];
    end

    // the value fits in 36 + s bits when bits 35 + s upward match the sign
    localparam int SPAN = VALUE_WIDTH - 36;

    localparam int SELECT_WIDTH = $clog2(SPAN + 1);

    logic [SPAN-1:0] sign_match;
    logic [SPAN:0]   fits_from;

    always_comb begin
        for (int i = 0; i < SPAN; i++) sign_match[i] = (value[35 + i] == value[VALUE_WIDTH-1]);
        for (int i = 0; i <= SPAN; i++) begin
            fits_from[i] = 1'b1;
            for (int k = i; k < SPAN; k++) fits_from[i] = fits_from[i] & sign_match[k];
        end
    end

    always_ff @(posedge clk) begin
        shifted  <= level[0][35:0];
        fits     <= (32'(amount) >= SPAN) ? 1'b1 : fits_from[SELECT_WIDTH'(amount)];
        negative <= value[VALUE_WIDTH-1];
    end

    // ------------------------------------------------------------------------
    // Round half up and saturate
    // ------------------------------------------------------------------------
    // Only the largest positive word overflows, to 2**35, and inverting that
    // word gives the positive limit.
    logic [35:0] rounded;
    logic        overflow;

    assign rounded  = {negative, shifted[35:1]} + 36'(shifted[0]);
    assign overflow = !negative && rounded[35];

    always_ff @(posedge clk) begin
        if (!fits)
            result <= negative ? {1'b1, 35'b0} : {1'b0, {35{1'b1}}};
        else
            result <= rounded ^ {36{overflow}};
    end

endmodule
