// ============================================================================
// tb_reset_sync.sv  Reset synchronizer assert and release testbench
// ============================================================================

`timescale 1ns/1ps

module tb_reset_sync;

    logic clk = 1'b0;
    logic arst_n = 1'b1;
    logic rst_n;
    int   errors = 0;
    int   edges;

    always #5 clk = ~clk;

    reset_sync dut (.*);

    task automatic fail(input string what);
        errors++;
        $display("ERROR %0t: %s", $time, what);
    endtask

    // release is seen on the second rising edge after arst_n rises
    task automatic check_release();
        edges = 0;
        while (!rst_n) begin
            @(posedge clk);
            edges++;
            #0.1;
        end
        if (edges != 2) fail($sformatf("released after %0d edges", edges));
    endtask

    initial begin
        #1 arst_n = 1'b0;
        repeat (4) @(posedge clk);
        if (rst_n !== 1'b0) fail("not in reset at start");

        #2 arst_n = 1'b1;
        check_release();

        // assertion between edges is immediate
        repeat (3) @(posedge clk);
        #3.3 arst_n = 1'b0;
        #0.1 if (rst_n !== 1'b0) fail("assertion waited for a clock");

        // release just after an edge
        @(posedge clk) #0.5 arst_n = 1'b1;
        check_release();

        // one-cycle glitch-free pulse still resets
        repeat (5) @(posedge clk);
        #1 arst_n = 1'b0;
        #1 arst_n = 1'b1;
        #0.1 if (rst_n !== 1'b0) fail("short reset pulse missed");
        check_release();

        if (errors == 0) $display("PASS tb_reset_sync");
        else             $display("FAIL tb_reset_sync: %0d errors", errors);
        $finish;
    end

endmodule
