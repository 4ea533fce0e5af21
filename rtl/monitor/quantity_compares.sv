// ============================================================================
// quantity_compares.sv  Compares of one lane's quantity stream
// ============================================================================

module quantity_compares #(
    parameter int COMPARES = 4
) (
    input  logic                      clk,
    input  logic                      rst_n,

    // lane quantity stream
    input  logic                      quantity_valid,
    input  logic [5:0]                quantity_index,
    input  logic [35:0]               quantity_value,
    input  logic                      quantity_commit,

    // settings, thresholds in offset binary (sign bit inverted)
    input  logic [COMPARES-1:0][5:0]  compare_index,
    input  logic [COMPARES-1:0][1:0]  compare_kind,
    input  logic [COMPARES-1:0]       compare_trip,
    input  logic [COMPARES-1:0][35:0] compare_threshold,
    input  logic [COMPARES-1:0]       renumber,

    // snapshot phase
    input  logic                      evaluate,
    output logic [COMPARES-1:0]       hit,
    output logic [COMPARES-1:0]       armed
);

    localparam logic [1:0]  KIND_AT_OR_ABOVE = 2'd1;
    localparam logic [1:0]  KIND_BELOW       = 2'd2;
    localparam logic [35:0] OFFSET_ZERO      = 36'h8_0000_0000;

    // Values are kept in offset binary, so one unsigned carry chain makes
    // the signed compare. The inverted sign bit is formed once for the lane.
    logic [35:0] offset_value;

    assign offset_value = {~quantity_value[35], quantity_value[34:0]};

    for (genvar c = 0; c < COMPARES; c++) begin : compares

        // --------------------------------------------------------------------
        // Values of the open step and of the last commit
        // --------------------------------------------------------------------
        // A word in the commit cycle belongs to the next step. Every number
        // reads zero after a reset. A compare given a new number has no value
        // and never hits until the lane sends that number and commits, so
        // the values themselves need not be held at a renumber. The open value
        // is copied at every commit: without a word since the last commit it
        // already equals the committed value.
        (* keep *) logic [2:0] pair_equal;
        (* keep *) logic       match;
        logic        written;
        logic        known;
        logic [35:0] pending;
        logic [35:0] committed;

        for (genvar p = 0; p < 3; p++) begin : pairs
            assign pair_equal[p] = quantity_index[2*p +: 2] == compare_index[c][2*p +: 2];
        end
        assign match = quantity_valid && &pair_equal;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                pending   <= OFFSET_ZERO;
                committed <= OFFSET_ZERO;
            end else begin
                if (match)                      pending   <= offset_value;
                if (quantity_commit)            committed <= pending;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                written <= 1'b0;
                known   <= 1'b1;
            end else begin
                written <= !renumber[c] && (match || (written && !quantity_commit));
                known   <= !renumber[c] && (known || (quantity_commit && written));
            end
        end

        // --------------------------------------------------------------------
        // Compare
        // --------------------------------------------------------------------
        logic below;
        logic result;

        assign below  = committed < compare_threshold[c];
        assign result = known && (compare_kind[c] == KIND_AT_OR_ABOVE ? !below :
                                  compare_kind[c] == KIND_BELOW       ? below  : 1'b0);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                hit[c]   <= 1'b0;
                armed[c] <= 1'b0;
            end else if (evaluate) begin
                hit[c]   <= result;
                armed[c] <= compare_trip[c];
            end
        end
    end

endmodule
