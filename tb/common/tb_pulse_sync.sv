// ============================================================================
// tb_pulse_sync.sv  Toggle pulse crossing count and reset testbench
// ============================================================================

`timescale 1ns/1ps

module tb_pulse_sync;

    real src_half = 5.0;
    real dst_half = 3.3;

    logic src_clk = 1'b0;
    logic dst_clk = 1'b0;
    logic src_rst_n = 1'b1;
    logic dst_rst_n = 1'b1;
    logic src_pulse = 1'b0;
    logic src_busy;
    logic dst_pulse;

    always #(src_half) src_clk = ~src_clk;
    always #(dst_half) dst_clk = ~dst_clk;

    pulse_sync dut (.*);

    int   errors = 0;
    int   sent = 0;
    int   seen = 0;
    logic sending = 1'b0;
    logic last_dst_pulse = 1'b0;
    int   seen_before;

    task automatic fail(input string what);
        errors++;
        $display("ERROR %0t: %s", $time, what);
    endtask

    always @(posedge src_clk) begin
        if (src_pulse) sent++;
        #0.1 src_pulse <= sending && !src_busy && ($urandom_range(3) == 0);
    end

    always @(posedge dst_clk) begin
        if (dst_pulse) seen++;
        if (dst_pulse && last_dst_pulse) fail("pulse longer than one cycle");
        last_dst_pulse = dst_pulse;
    end

    // Each half's outputs change only on its own clock edges while its own
    // reset is high.
    real src_edge = 0.0;
    real dst_edge = 0.0;

    always @(posedge src_clk) src_edge = $realtime;
    always @(posedge dst_clk) dst_edge = $realtime;

    always @(src_busy) begin
        if (src_rst_n && $realtime > 0.0 && $realtime != src_edge) fail("src_busy changed between source edges");
    end

    always @(dst_pulse) begin
        if (dst_rst_n && $realtime > 0.0 && $realtime != dst_edge) fail("dst_pulse changed between destination edges");
    end

    task automatic settle();
        sending = 1'b0;
        repeat (20) @(posedge src_clk);
        repeat (20) @(posedge dst_clk);
        if (sent != seen) fail($sformatf("sent %0d, seen %0d", sent, seen));
    endtask

    initial begin
        if ($test$plusargs("slow_dst")) begin src_half = 2.9; dst_half = 8.7; end

        #1 src_rst_n = 1'b0;
        dst_rst_n = 1'b0;
        repeat (3) @(posedge src_clk);
        src_rst_n = 1'b1;
        dst_rst_n = 1'b1;

        sending = 1'b1;
        repeat (2000) @(posedge src_clk);
        settle();

        // destination reset alone gives no spurious pulse
        sending = 1'b1;
        repeat (200) @(posedge src_clk);
        sending = 1'b0;
        @(posedge src_clk);
        #1.7 dst_rst_n = 1'b0;
        repeat (3) @(posedge src_clk);
        #0.2 if (!src_busy) fail("source not busy during reset");
        repeat (4) @(posedge dst_clk);
        dst_rst_n = 1'b1;
        repeat (30) @(posedge dst_clk);
        if (seen > sent) fail("spurious pulse after destination reset");
        sent = 0; seen = 0;

        // source reset alone, then a pulse in the first free cycle
        sending = 1'b1;
        repeat (200) @(posedge src_clk);
        #1.1 src_rst_n = 1'b0;
        sending = 1'b0;
        repeat (3) @(posedge src_clk);
        src_rst_n = 1'b1;
        repeat (30) @(posedge dst_clk);
        sent = 0; seen = 0;
        sending = 1'b1;
        repeat (500) @(posedge src_clk);
        settle();

        // one-sided resets at every phase, with the toggle at either level
        for (int round = 0; round < 80; round++) begin
            sent = 0; seen = 0;
            sending = 1'b1;
            repeat (20 + $urandom_range(20)) @(posedge src_clk);
            settle();
            if (round % 4 < 2) begin
                @(posedge src_clk);
                #0.1 if (src_busy) fail("source busy when idle");
                src_pulse <= 1'b1;
                @(posedge src_clk);
                #0.1 src_pulse <= 1'b0;
                settle();
            end
            seen_before = seen;
            #($urandom_range(999) / 100.0);
            if (round % 2) src_rst_n = 1'b0;
            else           dst_rst_n = 1'b0;
            repeat (1 + $urandom_range(4)) @(posedge src_clk);
            src_rst_n = 1'b1;
            dst_rst_n = 1'b1;
            repeat (40) @(posedge src_clk);
            repeat (40) @(posedge dst_clk);
            if (seen != seen_before) fail($sformatf("round %0d: pulse seen after a one-sided reset", round));
            sent = 0; seen = 0;
            sending = 1'b1;
            repeat (100) @(posedge src_clk);
            settle();
        end

        if (errors == 0) $display("PASS tb_pulse_sync");
        else             $display("FAIL tb_pulse_sync: %0d errors", errors);
        $finish;
    end

endmodule
