// ============================================================================
// tb_lane_multiplier.sv  Row multiplier latency and product testbench
// ============================================================================

`timescale 1ns/1ps

module tb_lane_multiplier;

    logic               clk = 1'b0;
    logic signed [17:0] a = '0;
    logic signed [17:0] b = '0;
    logic signed [35:0] product;
    logic signed [35:0] expected [$];
    int                 errors = 0;
    int                 checked = 0;

    always #5 clk = ~clk;

`ifdef UNMODELLED_SETTING
    // a pipeline register the model does not cover must stop the run
    MULT18X18D #(.REG_PIPELINE_CLK("CLK0")) unmodelled (.CLK0(clk));
`endif

    lane_multiplier dut (.*);

    // extreme operands first
    function automatic logic signed [17:0] extreme(input int index);
        case (index)
            0:       return 18'sh20000;
            1:       return 18'sh1FFFF;
            2:       return 18'sh00000;
            3:       return 18'sh00001;
            4:       return 18'sh3FFFF;
            default: return 18'sh20001;
        endcase
    endfunction

    initial begin
        for (int cycle = 0; cycle < 2000; cycle++) begin
            @(negedge clk);
            if (cycle < 36) begin
                a = extreme(cycle % 6);
                b = extreme(cycle / 6);
            end else begin
                a = 18'($urandom);
                b = 18'($urandom);
            end
            expected.push_back(36'(a) * 36'(b));

            // one cycle of latency: the new operands must not show yet
            #1;
            if (cycle >= 1) begin
                if (product !== expected[0]) begin
                    errors++;
                    $display("ERROR cycle %0d: product %0d, expected %0d", cycle, product, expected[0]);
                end
                checked++;
                void'(expected.pop_front());
            end
        end
        if (errors == 0 && checked == 1999) $display("PASS tb_lane_multiplier: %0d products", checked);
        else $display("FAIL tb_lane_multiplier: %0d errors in %0d products", errors, checked);
        $finish;
    end

endmodule
