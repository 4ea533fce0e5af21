// ============================================================================
// lean_bus.sv  Operand bus with its operand file and forms
// ============================================================================

module lean_bus #(
    // row shifters, each writing its own bank
    parameter int GROUPS = 4
) (
    input  logic               clk,

    // bank writes, one from each row shifter and one from the sources
    input  logic [GROUPS:0]    write,
    input  logic [3:0]         write_address [GROUPS + 1],
    input  logic signed [35:0] write_data    [GROUPS + 1],

    // column of the round, one a cycle
    input  logic [2:0]         bank,
    input  logic [3:0]         address,
    input  logic               scaled,
    input  logic               verbatim,
    input  logic [2:0]         gain,
    input  logic [16:0]        fraction,

    output logic signed [17:0] rounded,
    output logic signed [17:0] floor,
    output logic signed [17:0] low
);

    // ------------------------------------------------------------------------
    // Operand file
    // ------------------------------------------------------------------------
    // Every row shifter writes the words of its own three pairs (state,
    // change and source rows) into its own bank, and the sources of the
    // window have a bank of their own, so a bank never takes two writes in
    // a cycle. Each bus keeps its own copy, because a distributed memory has
    // one read port.
    logic signed [35:0] bank_word [GROUPS + 1];

    for (genvar g = 0; g <= GROUPS; g++) begin : banks
        logic signed [35:0] words [16];

        always_ff @(posedge clk)
            if (write[g]) words[write_address[g]] <= write_data[g];

        assign bank_word[g] = words[address];
    end

    // ------------------------------------------------------------------------
    // Word select
    // ------------------------------------------------------------------------
    logic signed [35:0] word;
    logic               word_scaled;
    logic               word_verbatim;
    logic [2:0]         word_gain;

    always_ff @(posedge clk) begin
        word <= '0;
        if (verbatim)
            word <= 36'(fraction);
        else
            for (int g = 0; g <= GROUPS; g++) if (32'(bank) == g) word <= bank_word[g];
        word_scaled   <= scaled && !verbatim;
        word_verbatim <= verbatim;
        word_gain     <= gain;
    end

    // ------------------------------------------------------------------------
    // Change gain, sat36(dx * 2**k)
    // ------------------------------------------------------------------------
    logic signed [35:0] gained;

    always_comb begin
        logic [42:0] wide;
        logic        fits;
        wide   = 43'($signed(word)) << (word_scaled ? word_gain : 3'd0);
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
        if (word_verbatim)
            rounded <= {1'b0, gained[16:0]};
        else if (!round_sum[18] && round_sum[17])
            rounded <= 18'sd131071;
        else
            rounded <= round_sum[17:0];
    end

endmodule
