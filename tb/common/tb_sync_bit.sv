// ============================================================================
// tb_sync_bit.sv  Two-flop synchronizer latency testbench
// ============================================================================

`timescale 1ns/1ps

module tb_sync_bit;

    logic       clk = 1'b0;
    logic       rst_n = 1'b1;
    logic [3:0] d = 4'h0;
    logic [3:0] q;
    int         errors = 0;

    always #5 clk = ~clk;

    sync_bit #(.WIDTH(4), .RESET_VALUE(4'ha)) dut (.*);

    task automatic fail(input string what);
        errors++;
        $display("ERROR %0t: %s", $time, what);
    endtask

    initial begin
        #1 rst_n = 1'b0;
        #0.1 if (q !== 4'ha) fail("reset value not applied");
        repeat (2) @(posedge clk);
        #1 rst_n = 1'b1;

        for (int value = 0; value < 16; value++) begin
            @(negedge clk) d = 4'(value);
            @(posedge clk) #0.1;
            if (q === 4'(value) && value != 4'ha) fail("output followed after one edge");
            @(posedge clk) #0.1;
            if (q !== 4'(value)) fail($sformatf("q %h, expected %h after two edges", q, value));
        end

        #3 rst_n = 1'b0;
        #0.1 if (q !== 4'ha) fail("asynchronous reset not applied");

        if (errors == 0) $display("PASS tb_sync_bit");
        else             $display("FAIL tb_sync_bit: %0d errors", errors);
        $finish;
    end

endmodule
