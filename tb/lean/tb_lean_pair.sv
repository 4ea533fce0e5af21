// ============================================================================
// tb_lean_pair.sv  Pair rows, rollback and known-time bound
// ============================================================================

`timescale 1ns/1ps

module tb_lean_pair;

    localparam int SUM_WIDTH = 40;
    localparam int COLUMNS   = 11;
    localparam logic [1:0] LOCAL_NONE      = 2'd0;
    localparam logic [1:0] LOCAL_CHANGE    = 2'd1;
    localparam logic [1:0] LOCAL_BEND      = 2'd2;
    localparam logic [1:0] LOCAL_MAGNITUDE = 2'd3;

    logic                        clk = 1'b0;
    logic [1:0]                  coeff_write = '0;
    logic [9:0]                  coeff_write_address = '0;
    logic [17:0]                 coeff_write_data = '0;
    logic [9:0]                  coeff_read_address = '0;
    logic [1:0]                  coeff_read_clear = '0;
    logic signed [17:0]          bus_rounded [2] = '{default: '0};
    logic signed [17:0]          bus_floor   [2] = '{default: '0};
    logic signed [17:0]          bus_low     [2] = '{default: '0};
    logic                        fresh = 1'b0;
    logic [1:0]                  local_word = LOCAL_NONE;
    logic                        clear = 1'b0;
    logic                        preload = 1'b0;
    logic                        accumulate = 1'b0;
    logic                        state_load = 1'b0;
    logic                        change_load = 1'b0;
    logic                        bend_load = 1'b0;
    logic                        magnitude_load = 1'b0;
    logic signed [35:0]          row_in = '0;
    logic [34:0]                 magnitude_in = '0;

    logic [17:0]                 coeff_word [2][2];
    logic signed [35:0]          state [2], change [2];
    logic signed [SUM_WIDTH-1:0] sum [2];

    always #5 clk = ~clk;

    // a pair of each fresh form, on the same inputs
    for (genvar f = 0; f < 2; f++) begin : pairs
        lean_pair #(.SUM_WIDTH(SUM_WIDTH), .FRESH_LOW(f == 1)) dut (
            .clk                 (clk),
            .coeff_write         (coeff_write),
            .coeff_write_address (coeff_write_address),
            .coeff_write_data    (coeff_write_data),
            .coeff_read_address  (coeff_read_address),
            .coeff_read_clear    (coeff_read_clear),
            .coeff_word          (coeff_word[f]),
            .bus_rounded         (bus_rounded),
            .bus_floor           (bus_floor),
            .bus_low             (bus_low),
            .fresh               (fresh),
            .local_word          (local_word),
            .clear               (clear),
            .preload             (preload),
            .accumulate          (accumulate),
            .state_load          (state_load),
            .change_load         (change_load),
            .bend_load           (bend_load),
            .magnitude_load      (magnitude_load),
            .row_in              (row_in),
            .magnitude_in        (magnitude_in),
            .state               (state[f]),
            .change              (change[f]),
            .sum                 (sum[f])
        );
    end

    int errors  = 0;
    int checked = 0;

    function automatic longint round16(input longint value);
        return (value + 32768) >>> 16;
    endfunction

    function automatic logic signed [17:0] random18();
        return 18'($urandom);
    endfunction

    task automatic check(input string what, input int pair, input longint expected);
        checked++;
        if (sum[pair] !== SUM_WIDTH'(expected)) begin
            errors++;
            if (errors <= 10)
                $display("ERROR %s pair %0d: sum %0d, expected %0d", what, pair, sum[pair], expected);
        end
    endtask

    // idle controls, and enough cycles for the last product to land
    task automatic settle();
        fresh      = 1'b0;
        local_word = LOCAL_NONE;
        clear      = 1'b0;
        preload    = 1'b0;
        accumulate = 1'b0;
        repeat (4) @(negedge clk);
    endtask

    initial begin
        logic signed [17:0] even_words [COLUMNS], odd_words [COLUMNS];
        logic signed [17:0] operands [COLUMNS][3][2];

        // --------------------------------------------------------------------
        // Rows: plain and fresh forms, the sum of both products per column
        // --------------------------------------------------------------------
        for (int trial = 0; trial < 200; trial++) begin
            longint expected [2];
            logic   fresh_row;
            fresh_row = trial % 2 == 1;

            for (int j = 0; j < COLUMNS; j++) begin
                even_words[j] = (trial < 4) ? ((trial % 2) ? 18'sh20000 : 18'sh1FFFF) : random18();
                odd_words[j]  = (trial < 4) ? 18'sh20000 : random18();
                @(negedge clk);
                coeff_write         = 2'b11;
                coeff_write_address = 10'(trial * 16 + j);
                coeff_write_data    = even_words[j];
                @(negedge clk);
                coeff_write         = 2'b10;
                coeff_write_data    = odd_words[j];
            end
            @(negedge clk);
            coeff_write = '0;

            expected = '{0, 0};
            for (int j = 0; j < COLUMNS; j++)
                for (int b = 0; b < 2; b++) begin
                    operands[j][0][b] = random18();
                    operands[j][1][b] = random18();
                    operands[j][2][b] = {1'b0, 17'($urandom)};
                end

            // address in one cycle, word and its controls in the next
            for (int j = 0; j <= COLUMNS; j++) begin
                if (j < COLUMNS) coeff_read_address = 10'(trial * 16 + j);
                if (j > 0) begin
                    int c;
                    c           = j - 1;
                    fresh       = fresh_row;
                    clear       = (c == 0);
                    accumulate  = 1'b1;
                    bus_rounded = operands[c][0];
                    bus_floor   = operands[c][1];
                    bus_low     = operands[c][2];
                    for (int f = 0; f < 2; f++) begin
                        int form;
                        form = !fresh_row ? 0 : (f == 0) ? 1 : 2;
                        expected[f] += longint'(even_words[c]) * longint'(operands[c][form][0]) +
                                       longint'(odd_words[c])  * longint'(operands[c][form][1]);
                    end
                end
                @(negedge clk);
            end
            settle();
            check(fresh_row ? "fresh row" : "plain row", 0, expected[0]);
            check(fresh_row ? "fresh row" : "plain row", 1, expected[1]);
        end

        // --------------------------------------------------------------------
        // Rollback: x + round16(dx * f) + round16((s - dx) * g)
        // --------------------------------------------------------------------
        for (int trial = 0; trial < 500; trial++) begin
            logic signed [35:0] x, dx, bend;
            logic [16:0]        f;
            logic [14:0]        g;
            longint             expected;
            x    = (trial < 3) ? {1'b0, {35{1'b1}}} : {$urandom, $urandom} >> 28;
            dx   = (trial < 3) ? {1'b1, 35'b0}      : 36'($signed({$urandom, $urandom}) >>> ($urandom % 36));
            bend = 36'($signed({$urandom, $urandom}) >>> ($urandom % 36));
            f    = (trial == 0) ? 17'd65536 : 17'($urandom % 65537);
            g    = 15'($urandom % 16385);

            @(negedge clk);
            row_in = x;    state_load  = 1'b1;
            @(negedge clk);
            state_load = 1'b0;
            row_in = dx;   change_load = 1'b1;
            @(negedge clk);
            change_load = 1'b0;
            row_in = bend; bend_load   = 1'b1;
            @(negedge clk);
            bend_load   = 1'b0;
            local_word  = LOCAL_CHANGE;
            preload     = 1'b1;
            accumulate  = 1'b1;
            bus_rounded = '{18'(f), 18'(f)};
            @(negedge clk);
            local_word  = LOCAL_BEND;
            preload     = 1'b0;
            bus_rounded = '{18'(g), 18'(g)};
            @(negedge clk);
            settle();
            expected = longint'(x) + round16(longint'(dx) * longint'(f)) + round16(longint'(bend) * longint'(g));
            check("rollback", 0, expected);
        end

        // --------------------------------------------------------------------
        // Known-time bound: ceil(T |dy| / 2**16)
        // --------------------------------------------------------------------
        for (int trial = 0; trial < 500; trial++) begin
            logic [34:0] magnitude;
            logic [16:0] known;
            longint      product;
            magnitude = (trial < 2) ? {35{1'b1}} : 35'({$urandom, $urandom} >> ($urandom % 64));
            known     = (trial < 2) ? 17'd65536  : 17'($urandom % 65537);
            product   = longint'(magnitude) * longint'(known);

            @(negedge clk);
            magnitude_in   = magnitude;
            magnitude_load = 1'b1;
            @(negedge clk);
            magnitude_load = 1'b0;
            local_word     = LOCAL_MAGNITUDE;
            clear          = 1'b1;
            accumulate     = 1'b1;
            bus_rounded    = '{18'(known), 18'(known)};
            @(negedge clk);
            settle();
            check("bound", 0, (product + 65535) >>> 16);
        end

        $display("CHECKS %0d ERRORS %0d", checked, errors);
        if (errors == 0) $display("PASS tb_lean_pair");
        else             $display("FAIL tb_lean_pair");
        $finish;
    end

endmodule
