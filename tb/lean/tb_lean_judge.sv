// ============================================================================
// tb_lean_judge.sv  Judgement unit against reference passes
// ============================================================================

`timescale 1ns/1ps

module tb_lean_judge #(
    parameter bit TEST_IN_LUTS = 1'b0
);

    logic               clk = 1'b0;
    logic               rst = 1'b1;
    logic               pass_start = 1'b0;
    logic [16:0]        known_time = '0;
    logic               tie_test = 1'b0;
    logic [3:0]         winner_index = '0;
    logic [31:0]        band = '0;
    logic [11:0]        switches = '0;
    logic [1:0]         monitor_valid = '0;
    logic [3:0]         monitor_index [2] = '{default: '0};
    logic signed [35:0] monitor_value [2] = '{default: '0};
    logic signed [35:0] monitor_change [2] = '{default: '0};
    logic [35:0]        test_bound [2] = '{default: '0};
    logic [34:0]        change_magnitude [2];
    logic [11:0]        flip_mask;
    logic               inconsistent;
    logic [11:0]        crossing_mask;
    logic [11:0]        early_mask;
    logic               several_early;
    logic [3:0]         lowest_early;
    logic               divide_request = 1'b0;
    logic               divide_load;
    logic [3:0]         divide_index;
    logic [35:0]        divide_numerator;
    logic [35:0]        divide_denominator;

    always #5 clk = ~clk;

    lean_judge #(.TEST_IN_LUTS(TEST_IN_LUTS)) dut (.*);

    int errors  = 0;
    int checked = 0;

    task automatic expect_equal(input string what, input longint actual, input longint expected, input int pass);
        checked++;
        if (actual != expected) begin
            errors++;
            if (errors <= 10) $display("ERROR pass %0d %s: %h, expected %h", pass, what, actual, expected);
        end
    endtask

    // A pass a line: switches, band, T, tie test, winner, then value,
    // change and bound of monitors 0 to 11, then the expected flip, crossing
    // and early masks, inconsistent, several early and lowest early.
    initial begin
        string       path;
        int          file, pass;
        logic [11:0] line_switches, expect_flip, expect_crossing, expect_early;
        logic [31:0] line_band;
        logic [16:0] line_time;
        logic        line_tie, expect_inconsistent, expect_several;
        logic [3:0]  line_winner, expect_lowest;
        logic [35:0] values [12], changes [12], bounds [12];

        if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors= given");
        file = $fopen(path, "r");
        if (file == 0) $fatal(1, "cannot open %s", path);

        repeat (2) @(negedge clk);
        rst  = 1'b0;
        pass = 0;
        while ($fscanf(file, "%h %h %h %h %h", line_switches, line_band, line_time, line_tie, line_winner) == 5) begin
            for (int k = 0; k < 12; k++)
                if ($fscanf(file, "%h %h %h", values[k], changes[k], bounds[k]) != 3) $fatal(1, "short line");
            if ($fscanf(file, "%h %h %h %h %h %h\n", expect_flip, expect_crossing, expect_early,
                        expect_inconsistent, expect_several, expect_lowest) != 6)
                $fatal(1, "short line");

            @(negedge clk);
            pass_start   = 1'b1;
            switches     = line_switches;
            band         = line_band;
            known_time   = line_time;
            tie_test     = line_tie;
            winner_index = line_winner;
            @(negedge clk);
            pass_start = 1'b0;

            // two monitors a cycle, even ones on stream 0
            for (int k = 0; k < 12; k += 2) begin
                monitor_valid = 2'b11;
                for (int l = 0; l < 2; l++) begin
                    monitor_index[l]  = 4'(k + l);
                    monitor_value[l]  = values[k + l];
                    monitor_change[l] = changes[k + l];
                    test_bound[l]     = bounds[k + l];
                end
                @(negedge clk);
            end
            monitor_valid = '0;
            repeat (5) @(negedge clk);

            expect_equal("flip mask", flip_mask, expect_flip, pass);
            expect_equal("inconsistent", inconsistent, expect_inconsistent, pass);
            expect_equal("crossing mask", crossing_mask, expect_crossing, pass);
            expect_equal("early mask", early_mask, expect_early, pass);
            expect_equal("several early", several_early, expect_several, pass);
            expect_equal("lowest early", lowest_early, expect_lowest, pass);

            // the lowest early monitor read again for the divider
            if (expect_early != '0) begin
                logic [35:0] value_abs, change_abs;
                monitor_index[0]  = lowest_early;
                monitor_value[0]  = values[lowest_early];
                monitor_change[0] = changes[lowest_early];
                monitor_valid     = 2'b01;
                divide_request    = 1'b1;
                @(negedge clk);
                monitor_valid  = '0;
                divide_request = 1'b0;
                value_abs  = values[expect_lowest][35]  ? -values[expect_lowest]  : values[expect_lowest];
                change_abs = changes[expect_lowest][35] ? -changes[expect_lowest] : changes[expect_lowest];
                expect_equal("divide load", divide_load, 1, pass);
                expect_equal("divide index", divide_index, expect_lowest, pass);
                expect_equal("numerator", divide_numerator, value_abs[35] ? 36'h7FFFFFFFF : value_abs, pass);
                expect_equal("denominator", divide_denominator, change_abs[35] ? 36'h7FFFFFFFF : change_abs, pass);
                @(negedge clk);
                // a divided monitor does not count again in the masks
                expect_equal("early mask after divide", early_mask, expect_early, pass);
            end
            pass++;
        end
        $fclose(file);
        if (pass == 0) $fatal(1, "no passes in %s", path);

        $display("CHECKS %0d ERRORS %0d", checked, errors);
        if (errors == 0) $display("PASS tb_lean_judge");
        else             $display("FAIL tb_lean_judge");
        $finish;
    end

endmodule
