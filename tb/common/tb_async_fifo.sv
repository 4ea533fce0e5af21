// ============================================================================
// tb_async_fifo.sv  Dual-clock FIFO order, capacity and one-sided resets
// ============================================================================

`timescale 1ns/1ps

module tb_async_fifo #(
    parameter bit REGISTERED_FULL = 1'b0
);

    localparam int WIDTH       = 16;
    localparam int DEPTH_LOG2  = 3;
    localparam int HOLD_CYCLES = 6;
    localparam int CAPACITY    = 2**DEPTH_LOG2 + 1;

    real wr_half = 5.0;
    real rd_half = 3.7;

    logic wr_clk = 1'b0;
    logic rd_clk = 1'b0;
    logic rd_clk_run = 1'b1;
    logic wr_rst_n = 1'b1;
    logic rd_rst_n = 1'b1;

    logic             wr_valid = 1'b0;
    logic             wr_ready;
    logic [WIDTH-1:0] wr_data = '0;
    logic             wr_active;
    logic             rd_valid;
    logic             rd_ready = 1'b0;
    logic [WIDTH-1:0] rd_data;
    logic             rd_active;

    always #(wr_half) wr_clk = ~wr_clk;
    always #(rd_half) if (rd_clk_run) rd_clk = ~rd_clk;

    async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .HOLD_CYCLES(HOLD_CYCLES),
                 .REGISTERED_FULL(REGISTERED_FULL)) dut (.*);

    // ------------------------------------------------------------------------
    // Other side's reset, in each half's clock
    // ------------------------------------------------------------------------
    // A half closes within CLOSE_CYCLES of its own clock after the other
    // side's reset asserts, and its outputs change only on its own edges
    // while its own reset is high.
    localparam int CLOSE_CYCLES = 3;

    int  rd_down_wr_cycles = 0;
    int  wr_down_rd_cycles = 0;
    real wr_edge = 0.0;
    real rd_edge = 0.0;

    always @(posedge wr_clk) begin
        wr_edge = $realtime;
        rd_down_wr_cycles = rd_rst_n ? 0 : rd_down_wr_cycles + 1;
    end

    always @(posedge rd_clk) begin
        rd_edge = $realtime;
        wr_down_rd_cycles = wr_rst_n ? 0 : wr_down_rd_cycles + 1;
    end

    always @(wr_ready or wr_active) begin
        if (wr_rst_n && $realtime > 0.0 && $realtime != wr_edge)
            fail("write side changed between its clock edges");
    end

    always @(rd_valid or rd_active or rd_data) begin
        if (rd_rst_n && $realtime > 0.0 && $realtime != rd_edge)
            fail("read side changed between its clock edges");
    end

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------
    logic [WIDTH-1:0] expected [65536];
    int   head = 0;
    int   tail = 0;
    int   errors = 0;
    int   received = 0;
    int   write_rate = 50;
    int   read_rate = 50;
    logic traffic = 1'b0;
    logic [WIDTH-1:0] next_word = 16'h1000;

    task automatic fail(input string what);
        errors++;
        $display("ERROR %0t: %s", $time, what);
    endtask

    always @(posedge wr_clk) begin
        if (wr_valid && wr_ready) begin
            expected[tail % 65536] = wr_data;
            tail++;
            next_word = next_word + 1'b1;
        end
        if (wr_ready && (!wr_rst_n || rd_down_wr_cycles > CLOSE_CYCLES)) fail("write accepted during reset");
        if (wr_ready && !wr_active) fail("wr_ready without wr_active");
        #0.1;
        if (traffic) begin
            wr_valid <= ($urandom_range(99) < write_rate);
            wr_data  <= next_word;
        end
    end

    always @(posedge rd_clk) begin
        if (rd_valid && rd_ready) begin
            if (head == tail) fail($sformatf("read %h from an empty scoreboard", rd_data));
            else if (rd_data !== expected[head % 65536])
                fail($sformatf("read %h, expected %h", rd_data, expected[head % 65536]));
            head++;
            received++;
        end
        if (rd_valid && (!rd_rst_n || wr_down_rd_cycles > CLOSE_CYCLES)) fail("read offered during reset");
        if (rd_valid && !rd_active) fail("rd_valid without rd_active");
        #0.1;
        if (traffic) rd_ready <= ($urandom_range(99) < read_rate);
    end

    // ------------------------------------------------------------------------
    // Hold after reset
    // ------------------------------------------------------------------------
    int wr_cycles_up = 0;
    int rd_cycles_up = 0;

    // The hold counts from the release of both resets, once the half has
    // closed.
    logic wr_closed = 1'b1;
    logic rd_closed = 1'b1;

    always @(posedge wr_clk) begin
        wr_cycles_up = (wr_rst_n && rd_rst_n) ? wr_cycles_up + 1 : 0;
        if (!wr_active) wr_closed = 1'b1;
        if (wr_ready && wr_closed && wr_cycles_up <= HOLD_CYCLES) fail("write accepted inside the hold time");
        if (wr_cycles_up > HOLD_CYCLES) wr_closed = 1'b0;
    end

    always @(posedge rd_clk) begin
        rd_cycles_up = (wr_rst_n && rd_rst_n) ? rd_cycles_up + 1 : 0;
        if (!rd_active) rd_closed = 1'b1;
        if (rd_valid && rd_closed && rd_cycles_up <= HOLD_CYCLES) fail("read offered inside the hold time");
        if (rd_cycles_up > HOLD_CYCLES) rd_closed = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    task automatic run_traffic(input int words);
        int target;
        target = received + words;
        traffic = 1'b1;
        while (received < target) @(posedge rd_clk);
    endtask

    task automatic drain();
        traffic = 1'b0;
        @(posedge wr_clk) #0.1 wr_valid <= 1'b0;
        rd_ready <= 1'b1;
        repeat (40) @(posedge rd_clk);
        if (head != tail) fail($sformatf("%0d words left after drain", tail - head));
    endtask

    task automatic flush_scoreboard();
        head = tail;
    endtask

    // The reset side closes at once and the other within CLOSE_CYCLES of its
    // clock. Words taken while it closes are lost with the reset.
    task automatic check_reset_closes(input string which);
        #0.2;
        if (!wr_rst_n && (wr_ready || wr_active)) fail({which, " reset did not close the write side at once"});
        if (!rd_rst_n && (rd_valid || rd_active)) fail({which, " reset did not close the read side at once"});
        repeat (CLOSE_CYCLES + 1) begin
            if (rd_clk_run) @(posedge rd_clk);
            @(posedge wr_clk);
        end
        #0.2;
        if (wr_ready || wr_active || (rd_clk_run && (rd_valid || rd_active)))
            fail({which, " reset did not close both halves"});
        flush_scoreboard();
    endtask

    // One side's reset at a random point of the other side's cycle, many
    // times over, with traffic running. Every word read must still be the
    // next one written after the last reopening.
    task automatic reset_sweep(input int rounds);
        real offset;
        for (int round = 0; round < rounds; round++) begin
            write_rate = 60; read_rate = 60;
            run_traffic(20);
            offset = $urandom_range(999) / 100.0;
            #(offset);
            if (round % 2) wr_rst_n = 1'b0;
            else           rd_rst_n = 1'b0;
            check_reset_closes("sweep");
            repeat ($urandom_range(3)) @(posedge wr_clk);
            wr_rst_n = 1'b1;
            rd_rst_n = 1'b1;
        end
    endtask

    task automatic first_access_after_reset();
        // write in the first cycle wr_ready is seen
        traffic = 1'b0;
        wr_valid <= 1'b1;
        wr_data  <= 16'hbeef;
        rd_ready <= 1'b1;
        do @(posedge wr_clk); while (!wr_ready);
        #0.1 wr_valid <= 1'b0;
        repeat (20) @(posedge rd_clk);
        if (head != tail) fail("first word after reset not delivered");
    endtask

    int accepted;

    initial begin
        if ($test$plusargs("slow_read")) begin wr_half = 3.1; rd_half = 7.9; end
        if ($test$plusargs("slow_write")) begin wr_half = 8.3; rd_half = 2.9; end

        #1 wr_rst_n = 1'b0;
        rd_rst_n = 1'b0;
        repeat (3) @(posedge wr_clk);
        wr_rst_n = 1'b1;
        rd_rst_n = 1'b1;

        // ordered traffic
        run_traffic(1500);
        write_rate = 95; read_rate = 20;
        run_traffic(300);
        write_rate = 20; read_rate = 95;
        run_traffic(300);
        drain();

        // capacity with the reader stalled
        rd_ready <= 1'b0;
        accepted = tail;
        wr_valid <= 1'b1;
        wr_data  <= next_word;
        repeat (80) begin
            @(posedge wr_clk);
            #0.1 wr_data <= next_word;
        end
        wr_valid <= 1'b0;
        accepted = tail - accepted;
        if (accepted != CAPACITY) fail($sformatf("accepted %0d words, capacity is %0d", accepted, CAPACITY));
        drain();

        // write-side reset alone in mid-traffic
        write_rate = 70; read_rate = 60;
        run_traffic(200);
        #1.3 wr_rst_n = 1'b0;
        check_reset_closes("write-side");
        repeat (5) @(posedge wr_clk);
        wr_rst_n = 1'b1;
        first_access_after_reset();
        run_traffic(300);
        drain();

        // read-side reset alone in mid-traffic
        run_traffic(200);
        #0.7 rd_rst_n = 1'b0;
        check_reset_closes("read-side");
        repeat (5) @(posedge rd_clk);
        rd_rst_n = 1'b1;
        first_access_after_reset();
        run_traffic(300);
        drain();

        // one-sided resets at every phase of the other clock
        reset_sweep(60);
        run_traffic(300);
        drain();

        // reset with the read clock stopped stays closed
        rd_clk_run = 1'b0;
        #2.1 wr_rst_n = 1'b0;
        check_reset_closes("stopped-clock");
        repeat (5) @(posedge wr_clk);
        wr_rst_n = 1'b1;
        repeat (200) begin
            @(posedge wr_clk);
            if (wr_ready || wr_active) fail("write side opened while the read clock was stopped");
        end
        rd_clk_run = 1'b1;
        first_access_after_reset();
        run_traffic(300);
        drain();

        if (received < 3000) fail($sformatf("only %0d words received", received));
        if (errors == 0) $display("PASS tb_async_fifo: %0d words", received);
        else             $display("FAIL tb_async_fifo: %0d errors", errors);
        $finish;
    end

    initial begin
        #2ms;
        $display("FAIL tb_async_fifo: time-out");
        $finish;
    end

endmodule
