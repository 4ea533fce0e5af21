// ============================================================================
// lean_judge.sv  Monitor judgement, known-time test and pick
// ============================================================================

module lean_judge #(
    // T |dy| formed here in LUTs, or its bound taken from the pairs
    parameter bit TEST_IN_LUTS = 1'b0,
    // monitors judged a cycle
    parameter int STREAMS      = 2
) (
    input  logic               clk,
    input  logic               rst,

    // pass
    input  logic               pass_start,
    input  logic [16:0]        known_time,
    input  logic               tie_test,
    input  logic [3:0]         winner_index,
    input  logic [31:0]        band,
    input  logic [11:0]        switches,

    // monitors of the pass, STREAMS a cycle
    input  logic [STREAMS-1:0] monitor_valid,
    input  logic [3:0]         monitor_index [STREAMS],
    input  logic signed [35:0] monitor_value [STREAMS],
    input  logic signed [35:0] monitor_change [STREAMS],
    input  logic [35:0]        test_bound [STREAMS],
    output logic [34:0]        change_magnitude [STREAMS],

    // judgement of the pass
    output logic [11:0]        flip_mask,
    output logic               inconsistent,
    output logic [11:0]        crossing_mask,
    output logic [11:0]        early_mask,
    output logic               several_early,

    // divider feed: the lowest early monitor is read again on stream 0
    output logic [3:0]         lowest_early,
    input  logic               divide_request,
    output logic               divide_load,
    output logic [3:0]         divide_index,
    output logic [35:0]        divide_numerator,
    output logic [35:0]        divide_denominator
);

    // ------------------------------------------------------------------------
    // Stage 1: sum, magnitudes and signs
    // ------------------------------------------------------------------------
    // |dy| is held below 2**35, which changes the test only for dy = -2**35,
    // where no monitor can cross in a step.
    logic [STREAMS-1:0] valid_1;
    logic        divide_1;
    logic [3:0]  index_1 [STREAMS];
    logic [34:0] value_magnitude [STREAMS];
    logic [34:0] change_magnitude_1 [STREAMS];
    logic [35:0] bound_1 [STREAMS];
    logic [STREAMS-1:0] value_negative, value_zero, change_negative, change_zero, next_negative, next_zero;

    always_ff @(posedge clk) begin
        for (int l = 0; l < STREAMS; l++) begin
            logic signed [36:0] next_value;
            logic        [35:0] value_abs, change_abs;
            next_value = 37'(monitor_value[l]) + 37'(monitor_change[l]);
            value_abs  = monitor_value[l][35]  ? 36'(-monitor_value[l])  : 36'(monitor_value[l]);
            change_abs = monitor_change[l][35] ? 36'(-monitor_change[l]) : 36'(monitor_change[l]);

            valid_1[l]            <= monitor_valid[l] && !(l == 0 && divide_request);
            index_1[l]            <= monitor_index[l];
            value_magnitude[l]    <= value_abs[35]  ? {35{1'b1}} : value_abs[34:0];
            change_magnitude_1[l] <= change_abs[35] ? {35{1'b1}} : change_abs[34:0];
            bound_1[l]            <= test_bound[l];
            value_negative[l]     <= monitor_value[l][35];
            value_zero[l]         <= monitor_value[l] == 36'sd0;
            change_negative[l]    <= monitor_change[l][35];
            change_zero[l]        <= monitor_change[l] == 36'sd0;
            next_negative[l]      <= next_value[36];
            next_zero[l]          <= next_value == 37'sd0;
        end
    end

    assign change_magnitude = change_magnitude_1;

    always_ff @(posedge clk) divide_1 <= divide_request;

    assign divide_load        = divide_1;
    assign divide_index       = index_1[0];
    assign divide_numerator   = 36'(value_magnitude[0]);
    assign divide_denominator = 36'(change_magnitude_1[0]);

    // ------------------------------------------------------------------------
    // Stage 2: consistency, crossing and the known-time product
    // ------------------------------------------------------------------------
    // A monitor is inconsistent only with the forbidden sign, and inside the
    // band only when its change has the forbidden sign too. In a tie test a
    // monitor below the winner is tested against T + 1, so the lowest index
    // wins a tie. The pairs share one T on the buses, so with their bound the
    // tie test takes a second issue cycle for T + 1, and the bound of each
    // monitor arrives already raised.
    logic [STREAMS-1:0] valid_2, inconsistent_2, crossing_2;
    logic [3:0]  index_2 [STREAMS];
    logic [34:0] value_magnitude_2 [STREAMS];
    logic [51:0] product_2 [STREAMS];
    logic [35:0] bound_2 [STREAMS];

    always_ff @(posedge clk) begin
        for (int l = 0; l < STREAMS; l++) begin
            logic diode_on, forbidden, change_forbidden, in_band;
            logic [16:0] time_used;
            diode_on         = (index_1[l] < 4'd12) && switches[index_1[l]];
            forbidden        = diode_on ? value_negative[l]  : !(value_negative[l]  || value_zero[l]);
            change_forbidden = diode_on ? change_negative[l] : !(change_negative[l] || change_zero[l]);
            in_band          = 36'(value_magnitude[l]) <= 36'(band);
            time_used        = known_time + 17'(tie_test && index_1[l] < winner_index);

            valid_2[l]            <= valid_1[l];
            index_2[l]            <= index_1[l];
            inconsistent_2[l]     <= forbidden && (!in_band || change_forbidden);
            crossing_2[l]         <= diode_on ? (!value_negative[l] && next_negative[l])
                                              : ((value_negative[l] || value_zero[l]) && !next_negative[l] &&
                                                 !next_zero[l]);
            value_magnitude_2[l]  <= value_magnitude[l];
            bound_2[l]            <= bound_1[l];
            if (TEST_IN_LUTS) begin
                // shift and add, written out so that synthesis keeps it in LUTs
                logic [51:0] partial;
                partial = '0;
                for (int b = 0; b < 17; b++)
                    if (time_used[b]) partial = partial + (52'(change_magnitude_1[l]) << b);
                product_2[l] <= partial;
            end else begin
                product_2[l] <= '0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: the known-time test
    // ------------------------------------------------------------------------
    // The crossing lies before T when |y0| * 2**16 < T |dy|, which needs no
    // division. With the pairs' bound ceil(T |dy| / 2**16) it is |y0| < bound.
    logic [STREAMS-1:0] valid_3, inconsistent_3, crossing_3, early_3;
    logic [3:0]  index_3 [STREAMS];

    always_ff @(posedge clk) begin
        for (int l = 0; l < STREAMS; l++) begin
            logic ahead;
            if (TEST_IN_LUTS)
                ahead = {1'b0, value_magnitude_2[l], 16'b0} < product_2[l];
            else
                ahead = 36'(value_magnitude_2[l]) < bound_2[l];
            valid_3[l]        <= valid_2[l];
            index_3[l]        <= index_2[l];
            inconsistent_3[l] <= inconsistent_2[l];
            crossing_3[l]     <= crossing_2[l];
            early_3[l]        <= crossing_2[l] && ahead;
        end
    end

    // the form of the test not taken
    /* verilator lint_off UNUSEDSIGNAL */
    logic idle_test;
    /* verilator lint_on UNUSEDSIGNAL */

    always_comb begin
        idle_test = 1'b0;
        for (int l = 0; l < STREAMS; l++) idle_test = idle_test ^ (TEST_IN_LUTS ? ^bound_2[l] : ^product_2[l]);
    end

    // ------------------------------------------------------------------------
    // Masks of the pass
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst || pass_start) begin
            flip_mask     <= '0;
            inconsistent  <= 1'b0;
            crossing_mask <= '0;
            early_mask    <= '0;
        end else begin
            for (int l = 0; l < STREAMS; l++) begin
                if (valid_3[l] && index_3[l] < 4'd12) begin
                    if (inconsistent_3[l]) begin
                        flip_mask[index_3[l]] <= 1'b1;
                        inconsistent          <= 1'b1;
                    end
                    crossing_mask[index_3[l]] <= crossing_3[l];
                    early_mask[index_3[l]]    <= early_3[l];
                end
            end
        end
    end

    assign several_early = (early_mask & (early_mask - 12'd1)) != 12'd0;

    // ------------------------------------------------------------------------
    // Pick
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        lowest_early <= '0;
        for (int k = 11; k >= 0; k--) if (early_mask[k]) lowest_early <= 4'(k);
    end

endmodule
