// ============================================================================
// tb_lean_divider.sv  Divider against reference quotients
// ============================================================================

`timescale 1ns/1ps

module tb_lean_divider #(
    parameter int STEPS = 1
);

    logic        clk = 1'b0;
    logic        load = 1'b0;
    logic [35:0] numerator = '0;
    logic [35:0] denominator = '0;
    logic        done;
    logic [15:0] quotient;

    always #5 clk = ~clk;

    lean_divider #(.STEPS(STEPS)) dut (.*);

    // one division a line: numerator, denominator, quotient
    logic [35:0] numerators [$], denominators [$];
    logic [15:0] quotients [$];
    int          errors  = 0;
    int          checked = 0;

    initial begin
        string       path;
        int          file;
        logic [35:0] n, d;
        logic [15:0] q;
        if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors= given");
        file = $fopen(path, "r");
        if (file == 0) $fatal(1, "cannot open %s", path);
        while ($fscanf(file, "%h %h %h\n", n, d, q) == 3) begin
            numerators.push_back(n);
            denominators.push_back(d);
            quotients.push_back(q);
        end
        $fclose(file);
        if (quotients.size() == 0) $fatal(1, "no vectors in %s", path);

        for (int k = 0; k < quotients.size(); k++) begin
            int cycles;
            @(negedge clk);
            load        = 1'b1;
            numerator   = numerators[k];
            denominator = denominators[k];
            @(negedge clk);
            load        = 1'b0;
            numerator   = 'x;
            denominator = 'x;
            cycles      = 0;
            while (!done && cycles < 20) begin
                @(negedge clk);
                cycles++;
            end
            checked++;
            if (!done || cycles != 8 / STEPS || quotient !== quotients[k]) begin
                errors++;
                if (errors <= 10)
                    $display("ERROR division %0d: quotient %h after %0d cycles, expected %h after %0d",
                             k, quotient, cycles, quotients[k], 8 / STEPS);
            end
        end

        $display("CHECKS %0d ERRORS %0d", checked, errors);
        if (errors == 0) $display("PASS tb_lean_divider");
        else             $display("FAIL tb_lean_divider");
        $finish;
    end

endmodule
