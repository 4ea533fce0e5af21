// ============================================================================
// lean_bus.sv  Operand bus with its three operand forms
// ============================================================================

module lean_bus #(
    parameter int STATES  = 12,
    parameter int SOURCES = 4
) (
    input  logic               clk,

    // operand words
    input  logic signed [35:0] state  [STATES],
    input  logic signed [35:0] change [STATES],
    input  logic signed [35:0] source [SOURCES],
    input  logic signed [35:0] source_change [SOURCES],
    input  logic [16:0]        fraction,

    // column of the round, one a cycle
    input  logic [2:0]         kind,
    input  logic [3:0]         number,
    input  logic [2:0]         gain,

    output logic signed [17:0] rounded,
    output logic signed [17:0] floor,
    output logic signed [17:0] low
);

    localparam logic [2:0] KIND_ZERO     = 3'd0;
    localparam logic [2:0] KIND_STATE    = 3'd1;
    localparam logic [2:0] KIND_CHANGE   = 3'd2;
    localparam logic [2:0] KIND_SOURCE   = 3'd3;
    localparam logic [2:0] KIND_DELTA    = 3'd4;
    localparam logic [2:0] KIND_FRACTION = 3'd5;

    // ------------------------------------------------------------------------
    // Word select
    // ------------------------------------------------------------------------
    logic signed [35:0] word;
    logic               scaled;
    logic               verbatim;
    logic [2:0]         word_gain;

    always_ff @(posedge clk) begin
        word     <= '0;
        scaled   <= 1'b0;
        verbatim <= 1'b0;
        case (kind)
            KIND_STATE:    if (32'(number) < STATES)  word <= state[number];
            KIND_CHANGE: begin
                if (32'(number) < STATES) word <= change[number];
                scaled <= 1'b1;
            end
            KIND_SOURCE:   if (32'(number) < SOURCES) word <= source[number[1:0]];
            KIND_DELTA:    if (32'(number) < SOURCES) word <= source_change[number[1:0]];
            KIND_FRACTION: begin
                word     <= 36'(fraction);
                verbatim <= 1'b1;
            end
            KIND_ZERO:     word <= '0;
            default:       word <= '0;
        endcase
        word_gain <= gain;
    end

    // ------------------------------------------------------------------------
    // Change gain, sat36(dx * 2**k)
    // ------------------------------------------------------------------------
    logic signed [35:0] gained;

    always_comb begin
        logic [42:0] wide;
        logic        fits;
        wide   = 43'($signed(word)) << (scaled ? word_gain : 3'd0);
        fits   = (wide[42:35] == {8{wide[42]}});
        gained = fits ? wide[35:0] : (wide[42] ? {1'b1, 35'b0} : {1'b0, {35{1'b1}}});
    end

    // ------------------------------------------------------------------------
    // Operand forms
    // ------------------------------------------------------------------------
    // Rounded upper 18 bits, with the one word that rounds past the top
    // clamped. The fraction or known time goes out as it is on the rounded
    // form, for the pairs' local products.
    logic [18:0] round_sum;

    assign round_sum = {gained[35], gained[35:18]} + 19'(gained[17]);

    always_ff @(posedge clk) begin
        floor <= gained[35:18];
        low   <= {1'b0, gained[17:1]};
        if (verbatim)
            rounded <= {1'b0, gained[16:0]};
        else if (!round_sum[18] && round_sum[17])
            rounded <= 18'sd131071;
        else
            rounded <= round_sum[17:0];
    end

endmodule
