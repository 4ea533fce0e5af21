// ============================================================================
// tb_scenario_counters.sv  Scenario control counters and register port
// ============================================================================

`timescale 1ns/1ps

module tb_scenario_counters;

    localparam int LANES = 6;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5.555 clk = ~clk;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------
    logic        reg_request = 1'b0;
    logic        reg_write = 1'b0;
    logic [23:0] reg_address = '0;
    logic [31:0] reg_write_data = '0;
    logic        reg_done;
    logic [7:0]  reg_status;
    logic [31:0] reg_read_data;
    logic        lane_running   [LANES];
    logic        source_request [LANES];
    logic [15:0] source_window  [LANES];
    logic        source_valid   [LANES];
    logic [35:0] source_start   [LANES][4];
    logic [35:0] source_change  [LANES][4];
    logic [31:0] leg_pairs      [LANES];
    logic [8:0]  window_drops   [LANES];
    logic        solve_window = 1'b0;
    logic        solve_aligned = 1'b1;
    logic        solve_mismatch = 1'b0;
    logic        solve_realigned = 1'b0;
    logic        solve_sample_down = 1'b0;
    logic        output_late    [LANES];

    scenario_control dut (.*);

    initial begin
        foreach (lane_running[lane]) begin
            lane_running[lane]   = 1'b0;
            source_request[lane] = 1'b0;
            source_window[lane]  = '0;
            window_drops[lane]   = '0;
            output_late[lane]    = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Register access and expected counts
    // ------------------------------------------------------------------------
    int          errors = 0;
    int          longest = 0;
    longint      expected [20];

    task automatic access(input logic write, input logic [23:0] address, input logic [31:0] data,
                          output logic [31:0] result, output logic [7:0] status);
        int cycles;
        @(posedge clk);
        reg_request    <= 1'b1;
        reg_write      <= write;
        reg_address    <= address;
        reg_write_data <= data;
        @(posedge clk);
        reg_request    <= 1'b0;
        cycles = 1;
        while (!reg_done) begin
            @(posedge clk);
            cycles++;
            if (cycles > 64) begin
                $display("no reg_done for address %h", address);
                errors++;
                break;
            end
        end
        if (cycles > longest) longest = cycles;
        result = reg_read_data;
        status = reg_status;
    endtask

    function automatic logic [23:0] counter_address(input int index);
        if (index < 6)       return 24'(index * 256 + 'h84);
        else if (index < 12) return 24'((index - 6) * 256 + 'h88);
        else if (index < 18) return 24'((index - 12) * 256 + 'h8C);
        else if (index == 18) return 24'h000808;
        else                  return 24'h00080C;
    endfunction

    task automatic check_counters(input string what);
        logic [31:0] result;
        logic [7:0]  status;
        for (int index = 0; index < 20; index++) begin
            longint wanted;
            wanted = (expected[index] > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : expected[index];
            access(1'b0, counter_address(index), '0, result, status);
            if (status != 8'h00 || longint'(result) != wanted) begin
                $display("%s: counter %0d reads %h status %h, expected %h", what, index, result, status, wanted);
                errors++;
            end
        end
    endtask

    task automatic pulse_output_late(input int lane);
        @(posedge clk) output_late[lane] <= 1'b1;
        @(posedge clk) output_late[lane] <= 1'b0;
        expected[6 + lane]++;
        repeat (20) @(posedge clk);
    endtask

    // the drop counts change on the sample side and are held while the
    // window pulse is copied
    task automatic window(input int base);
        foreach (window_drops[lane]) window_drops[lane] = 9'(base + 3 * lane);
        repeat (4) @(posedge clk);
        @(posedge clk) solve_window <= 1'b1;
        @(posedge clk) solve_window <= 1'b0;
        foreach (window_drops[lane]) expected[lane] += base + 3 * lane;
        repeat (30) @(posedge clk);
    endtask

    initial begin
        logic [31:0] result;
        logic [7:0]  status;

        foreach (expected[index]) expected[index] = 0;
        repeat (3) @(posedge clk);
        rst_n = 1'b1;

        // a counter read in the first cycles after reset waits for the clear
        access(1'b0, counter_address(3), '0, result, status);
        if (status != 8'h00 || result != 0) begin
            $display("first read after reset: %h status %h", result, status);
            errors++;
        end

        // a source read right after reset waits for the clear sweep
        repeat (3) @(posedge clk);
        rst_n = 1'b0;
        repeat (2) @(posedge clk);
        rst_n = 1'b1;
        longest = 0;
        access(1'b0, 24'h000534, '0, result, status);
        if (status != 8'h00 || result != 0 || longest > 32) begin
            $display("PHASE read after reset: %h status %h in %0d cycles", result, status, longest);
            errors++;
        end
        $display("source read after reset answered in %0d cycles", longest);
        access(1'b0, 24'h000524, '0, result, status);
        if (status != 8'h00 || result != 0) begin
            $display("OFFSET_LO read after reset: %h status %h", result, status);
            errors++;
        end
        check_counters("after reset");

        // windows with drops, late outputs, and a burst of three mismatches
        window(1);
        window(7);
        for (int lane = 0; lane < LANES; lane++) for (int count = 0; count <= lane; count++) pulse_output_late(lane);
        @(posedge clk) begin
            solve_mismatch <= 1'b1;
            foreach (output_late[lane]) output_late[lane] <= 1'b1;
        end
        repeat (2) @(posedge clk);
        @(posedge clk) begin
            solve_mismatch <= 1'b0;
            foreach (output_late[lane]) output_late[lane] <= 1'b0;
        end
        expected[18] += 3;
        for (int lane = 0; lane < LANES; lane++) expected[6 + lane] += 3;
        @(posedge clk) solve_realigned <= 1'b1;
        @(posedge clk) solve_realigned <= 1'b0;
        expected[19] += 1;
        repeat (30) @(posedge clk);
        check_counters("events");

        // saturation
        dut.counters.counts[2] = 32'hFFFF_FFF0;
        expected[2] = 64'hFFFF_FFF0;
        window(100);
        dut.counters.counts[18] = 32'hFFFF_FFFF;
        expected[18] = 64'hFFFF_FFFF;
        @(posedge clk) solve_mismatch <= 1'b1;
        @(posedge clk) solve_mismatch <= 1'b0;
        expected[18]++;
        repeat (30) @(posedge clk);
        check_counters("saturation");

        // clear, then count again
        access(1'b1, 24'h000804, 32'h1, result, status);
        foreach (expected[index]) expected[index] = 0;
        check_counters("after clear");
        window(5);
        pulse_output_late(4);
        check_counters("after clear and events");

        // register rules
        access(1'b1, 24'h000184, 32'h5, result, status);
        if (status != 8'h03) begin
            $display("GATE_OVERFLOW write answered %h", status);
            errors++;
        end
        access(1'b1, 24'h000280, 32'hFFFF_FFFF, result, status);
        access(1'b0, 24'h000280, '0, result, status);
        if (status != 8'h00 || result != 32'h7777_7777) begin
            $display("LEG_PAIRS reads %h status %h", result, status);
            errors++;
        end
        access(1'b0, 24'h000700, '0, result, status);
        if (status != 8'h02) begin
            $display("lane 7 answered %h", status);
            errors++;
        end
        access(1'b0, 24'h000800, '0, result, status);
        if (status != 8'h00 || result != 32'h5) begin
            $display("TIMING_STATUS reads %h status %h, expected aligned and mismatch seen", result, status);
            errors++;
        end

        $display("longest access %0d cycles", longest);
        if (longest > 44) begin
            $display("an access took longer than 44 cycles");
            errors++;
        end
        $display("%s tb_scenario_counters", errors == 0 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
