// ============================================================================
// tb_lean_row_shift.sv  Row shift against reference vectors
// ============================================================================

`timescale 1ns/1ps

module tb_lean_row_shift;

    localparam int SUM_WIDTH = 40;
    localparam int LATENCY   = 4;

    logic                        clk = 1'b0;
    logic                        capture = 1'b0;
    logic signed [SUM_WIDTH-1:0] pair_sum [3] = '{default: '0};
    logic                        fresh = 1'b0;
    logic                        direct = 1'b0;
    logic [1:0]                  pick = '0;
    logic [4:0]                  shift = '0;
    logic signed [35:0]          result;

    always #5 clk = ~clk;

    lean_row_shift #(.SUM_WIDTH(SUM_WIDTH)) dut (.*);

    // one vector a line: three sums, fresh, direct, pick, shift, expected
    typedef struct {
        logic signed [SUM_WIDTH-1:0] sums [3];
        logic                        fresh, direct;
        logic [1:0]                  pick;
        logic [4:0]                  shift;
        logic signed [35:0]          expected;
    } vector_t;

    vector_t vectors [$];
    int      errors  = 0;
    int      checked = 0;

    initial begin
        string path;
        int    file;
        vector_t v;
        if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors= given");
        file = $fopen(path, "r");
        if (file == 0) $fatal(1, "cannot open %s", path);
        while ($fscanf(file, "%h %h %h %h %h %h %h %h\n", v.sums[0], v.sums[1], v.sums[2], v.fresh,
                       v.direct, v.pick, v.shift, v.expected) == 8)
            vectors.push_back(v);
        $fclose(file);
        if (vectors.size() == 0) $fatal(1, "no vectors in %s", path);

        // sums are captured one cycle ahead of the row controls
        for (int k = 0; k < vectors.size() + LATENCY; k++) begin
            @(negedge clk);
            if (k >= LATENCY) begin
                checked++;
                if (result !== vectors[k - LATENCY].expected) begin
                    errors++;
                    if (errors <= 10)
                        $display("ERROR vector %0d: result %h, expected %h", k - LATENCY, result,
                                 vectors[k - LATENCY].expected);
                end
            end
            capture = k < vectors.size();
            if (k < vectors.size()) pair_sum = vectors[k].sums;
            if (k >= 1 && k - 1 < vectors.size()) begin
                fresh  = vectors[k - 1].fresh;
                direct = vectors[k - 1].direct;
                pick   = vectors[k - 1].pick;
                shift  = vectors[k - 1].shift;
            end
        end

        $display("CHECKS %0d ERRORS %0d", checked, errors);
        if (errors == 0) $display("PASS tb_lean_row_shift");
        else             $display("FAIL tb_lean_row_shift");
        $finish;
    end

endmodule
