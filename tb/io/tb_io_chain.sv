// ============================================================================
// tb_io_chain.sv  Sampler to DAC pins with stub lanes, latency and reset
// ============================================================================

`timescale 1ns/1ps

module tb_io_chain;

    localparam int    LANES  = 6;
    localparam int    BUDGET = 80;
    localparam real   SAMPLE_HALF = 10.0 / 3.0;
    localparam real   SOLVE_HALF  = 50.0 / 9.0;
    localparam real   MEM_HALF    = 5.0;
    localparam real   LIMIT_NS    = 2500.0;
    localparam real   BUDGET_NS   = 2486.7;

    // Simulation resolves every synchronizer at the first destination edge,
    // so the window pulse reaches mem one cycle sooner than the budget's worst
    // case allows. An edge that the budget's worst case would load later than
    // BOUND_NS therefore fails here.
    localparam real   BOUND_NS    = BUDGET_NS - 2.0 * MEM_HALF + 0.1;
    localparam int    LAST_VALID_PHASE = 84;
    localparam int    STROBE_FIRST     = 95;
    localparam int    STROBE_SPREAD    = 5;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    logic clk_sample = 1'b0;
    logic clk_solve  = 1'b0;
    logic clk_mem    = 1'b0;
    logic rst_sample_n = 1'b0;
    logic rst_solve_n  = 1'b0;
    logic rst_mem_n    = 1'b0;
    real  mem_offset   = 3.0;

    initial forever #(SAMPLE_HALF) clk_sample = ~clk_sample;
    initial forever #(SOLVE_HALF)  clk_solve  = ~clk_solve;
    initial begin
        void'($value$plusargs("mem_offset=%f", mem_offset));
        #(mem_offset);
        forever #(MEM_HALF) clk_mem = ~clk_mem;
    end

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------
    logic [47:0] gate_pins = '0;
    logic        window_pulse;
    logic [15:0] window_number;
    logic [7:0]  sample_index;
    logic [8:0]  window_drops [LANES];
    logic [31:0] leg_pairs    [LANES];
    logic        record_valid [LANES];
    logic [17:0] record_data  [LANES];
    logic        record_ready [LANES];
    logic        record_open  [LANES];

    gate_sampler sampler (.*);

    logic [6:0] solve_phase;
    logic       solve_aligned, solve_window, solve_mismatch, solve_realigned, solve_sample_down;
    logic [6:0] mem_phase;
    logic       mem_aligned, mem_window, mem_mismatch, mem_realigned, mem_sample_down;

    step_timing timing (.*);

    logic        output_valid [LANES];
    logic [17:0] output_value [LANES][4];
    logic        lane_running [LANES];
    logic        output_late  [LANES];
    logic [17:0] crossed_value [24];
    logic        crossed_strobe;

    output_crossing crossing (.*);

    logic        reg_request = 1'b0;
    logic        reg_write = 1'b0;
    logic [23:0] reg_address = '0;
    logic [31:0] reg_write_data = '0;
    logic        reg_done;
    logic [7:0]  reg_status;
    logic [31:0] reg_read_data;
    logic [23:0] dac_data;
    logic [3:0]  dac_sclk;
    logic        dac_cs_n;
    logic        dac_ldac_n;

    dac_outputs dacs (
        .clk(clk_mem), .rst_n(rst_mem_n), .crossed_value(crossed_value), .crossed_strobe(crossed_strobe),
        .mem_phase(mem_phase), .mem_aligned(mem_aligned), .mem_mismatch(mem_mismatch),
        .mem_realigned(mem_realigned), .mem_sample_down(mem_sample_down), .*);

    // ------------------------------------------------------------------------
    // Stub lanes
    // ------------------------------------------------------------------------
    // Each lane pops every word, starts a step on a token and publishes
    // BUDGET cycles later. Lane 3 raises output_valid in solve phase 84,
    // the latest that the output crossing takes. Output o of lane l in window w has the upper
    // 18 bits 4 ((w mod 1000) * 24 + 4 l + o), which a gain of 1.0 scales by a quarter.
    int          errors = 0;
    int          records_seen [LANES];
    logic [20:0] record_log [$];
    int          step_count [LANES];
    logic [15:0] step_window [LANES];
    int          step_cycle [LANES];
    logic        stepping [LANES];

    logic stall_lane_2 = 1'b0;
    logic checking_outputs = 1'b1;

    for (genvar lane = 0; lane < LANES; lane++) begin : stubs
        assign record_ready[lane] = (lane == 2) ? ~stall_lane_2 : 1'b1;
        assign lane_running[lane] = 1'b1;
        assign leg_pairs[lane]    = (lane == 0) ? 32'h1000_0000 : 32'h0000_0000;

        always @(posedge clk_solve) begin
            output_valid[lane] <= 1'b0;
            if (record_valid[lane] && record_ready[lane]) begin
                record_log.push_back({3'(lane), record_data[lane]});
                if (record_data[lane][17]) begin
                    stepping[lane]    <= 1'b1;
                    step_cycle[lane]  <= 1;
                    step_window[lane] <= record_data[lane][15:0];
                end
            end
            if (stepping[lane]) begin
                if ((lane == 3) ? (solve_phase == 7'(LAST_VALID_PHASE - 1)) : (step_cycle[lane] == BUDGET)) begin
                    stepping[lane]     <= 1'b0;
                    output_valid[lane] <= 1'b1;
                    for (int index = 0; index < 4; index++)
                        output_value[lane][index] <= 18'(4 * ((int'(step_window[lane]) % 1000) * 24 + 4 * lane + index));
                end
                step_cycle[lane] <= step_cycle[lane] + 1;
            end
        end

        initial begin
            stepping[lane] = 1'b0;
            output_valid[lane] = 1'b0;
            for (int index = 0; index < 4; index++) output_value[lane][index] = '0;
        end
    end

    // ------------------------------------------------------------------------
    // DAC receiver
    // ------------------------------------------------------------------------
    // Bits are taken on rising serial clock edges inside chip select. A load
    // pulse copies the last complete frame and is matched with its window.
    logic [15:0] shifting [24];
    int          bit_count;
    logic [15:0] frame_word [24];
    logic        frame_complete = 1'b0;
    int          loads = 0;
    real         load_time [$];
    int          load_window [$];

    always @(posedge dac_sclk[0]) begin
        if (!dac_cs_n) begin
            for (int channel = 0; channel < 24; channel++)
                shifting[channel] = {shifting[channel][14:0], dac_data[channel]};
            bit_count++;
        end
    end

    logic frame_open = 1'b0;

    // Data of a group may never move on the mem edge that raises its serial
    // clock, so it changes half a serial period away from every rising edge.
    logic [23:0] data_before = '0;
    logic [3:0]  sclk_before = '0;
    int          data_moves = 0;

    always @(posedge clk_mem) begin
        #0.5;
        for (int unit = 0; unit < 4; unit++) begin
            if (dac_data[6*unit +: 6] !== data_before[6*unit +: 6]) begin
                data_moves++;
                if (dac_sclk[unit] === 1'b1 && sclk_before[unit] === 1'b0) begin
                    $display("DAC data of unit %0d moved with a rising serial clock at %0t", unit, $time);
                    errors++;
                end
            end
        end
        data_before = dac_data;
        sclk_before = dac_sclk;
    end

    always @(negedge dac_cs_n) begin
        bit_count = 0;
        frame_open = 1'b1;
    end

    always @(posedge dac_cs_n) if (frame_open) begin
        frame_open = 1'b0;
        if (bit_count != 16) begin
            $display("frame of %0d bits at %0t", bit_count, $time);
            errors++;
        end
        for (int channel = 0; channel < 24; channel++) frame_word[channel] = shifting[channel];
        frame_complete = 1'b1;
    end

    always @(negedge dac_ldac_n) begin
        int window;
        if (!dac_cs_n) begin
            $display("load pulse inside a frame at %0t", $time);
            errors++;
        end
        window = -1;
        if (frame_complete && frame_word[0] != 16'h8000 && checking_outputs) begin
            window = (int'(frame_word[0]) - 32768) / 24;
            for (int channel = 0; channel < 24; channel++) begin
                if (int'(frame_word[channel]) - 32768 != window * 24 + channel) begin
                    $display("load at %0t: channel %0d word %h, expected window %0d", $time, channel,
                             frame_word[channel], window);
                    errors++;
                end
            end
        end
        loads++;
        load_time.push_back($realtime);
        load_window.push_back(window);
    end

    // ------------------------------------------------------------------------
    // Gate driver
    // ------------------------------------------------------------------------
    // Just after a sample clock edge sample_index names the capture of the
    // edge before, so a pin changed half a period before the next edge is
    // sample sample_index + 2.
    real edge_time [$];
    int  edge_window [$];

    task automatic drive_at(input int index, input int lane, input logic [7:0] vector, input bit remember);
        int target;
        target = (index + 148) % 150;
        do begin
            @(posedge clk_sample);
            #0.1;
        end while (sample_index != 8'(target));
        #(SAMPLE_HALF - 0.1);
        gate_pins[8*lane +: 8] = vector;
        if (remember) begin
            edge_time.push_back($realtime);
            edge_window.push_back((index < 2) ? int'(window_number) + 1 : int'(window_number));
        end
    endtask

    // ------------------------------------------------------------------------
    // Held-data crossings
    // ------------------------------------------------------------------------
    // The drop counts and the output snapshot cross without a synchronizer
    // on their bits. Each must have been stable for HELD_CYCLES destination
    // periods at every edge that copies or reads it, and must not change at
    // that edge. The DAC units read the snapshot on six edges per step.
    localparam int  HELD_CYCLES = 3;
    localparam real SOLVE_NS    = 2.0 * SOLVE_HALF;
    localparam real MEM_NS      = 2.0 * MEM_HALF;

    logic [9*LANES-1:0]  drops_flat;
    logic [18*24-1:0]    snapshot_flat;
    real                 drops_changed = -1.0e9;
    real                 snapshot_changed = -1.0e9;
    int                  drop_copies = 0;
    int                  snapshot_copies = 0;
    real                 drops_margin = 1.0e9;
    real                 snapshot_margin = 1.0e9;
    int                  drops_total [LANES];

    // Changes are looked for just after every source clock edge.
    always @(posedge clk_sample) begin
        logic [9*LANES-1:0] now;
        #0.01;
        for (int lane = 0; lane < LANES; lane++) now[9*lane +: 9] = window_drops[lane];
        if (now !== drops_flat) drops_changed = $realtime - 0.01;
        drops_flat = now;
    end

    always @(posedge clk_solve) begin
        logic [18*24-1:0] now;
        #0.01;
        for (int index = 0; index < 24; index++) now[18*index +: 18] = crossing.snapshot[index];
        if (now !== snapshot_flat) snapshot_changed = $realtime - 0.01;
        snapshot_flat = now;
    end

    always @(posedge clk_solve) if (solve_window === 1'b1) begin
        real held_for;
        held_for = $realtime - drops_changed;
        if (held_for < 1000.0) drop_copies++;
        if (held_for < drops_margin) drops_margin = held_for;
        if (held_for < HELD_CYCLES * SOLVE_NS - 0.001) begin
            $display("drop counts copied %.2f ns after they changed at %0t", held_for, $time);
            errors++;
        end
        foreach (drops_total[lane]) drops_total[lane] += int'(window_drops[lane]);
    end

    always @(posedge clk_mem) if (crossing.crossed_strobe === 1'b1 || dacs.issuing === 1'b1) begin
        real held_for;
        held_for = $realtime - snapshot_changed;
        if (held_for < 1000.0) snapshot_copies++;
        if (held_for < snapshot_margin) snapshot_margin = held_for;
        if (held_for < HELD_CYCLES * MEM_NS - 0.001) begin
            $display("snapshot read %.2f ns after it changed at %0t", held_for, $time);
            errors++;
        end
    end

    // The solve path must commit the words before the frame starts, so the
    // strobe must land in the mem phases that the latency budget derives.
    int strobes_checked = 0;

    always @(posedge clk_mem) if (crossed_strobe === 1'b1 && mem_aligned === 1'b1 && checking_outputs) begin
        strobes_checked++;
        if ((int'(mem_phase) + 100 - STROBE_FIRST) % 100 > STROBE_SPREAD) begin
            $display("strobe in mem phase %0d at %0t, outside %0d to %0d", mem_phase, $time, STROBE_FIRST,
                     STROBE_FIRST + STROBE_SPREAD);
            errors++;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    task automatic check_records(input int lane, input logic [17:0] expected [$], input string what);
        logic [17:0] got [$];
        got = {};
        for (int index = 0; index < record_log.size(); index++) begin
            logic [20:0] entry;
            entry = record_log[index];
            if (entry[20:18] == 3'(lane) && !entry[17]) got.push_back(entry[17:0]);
        end
        if (got.size() != expected.size()) begin
            $display("%s: lane %0d has %0d records, expected %0d", what, lane, got.size(), expected.size());
            errors++;
        end else begin
            foreach (got[index]) if (got[index] !== expected[index]) begin
                $display("%s: lane %0d record %0d is %h, expected %h", what, lane, index, got[index],
                         expected[index]);
                errors++;
            end
        end
    endtask

    task automatic check_tokens(input int lane, input int first, input string what);
        int expected;
        expected = first;
        for (int index = 0; index < record_log.size(); index++) begin
            logic [20:0] entry;
            entry = record_log[index];
            if (entry[20:18] != 3'(lane) || !entry[17]) continue;
            if (entry[17:0] !== {2'b10, 16'(expected)}) begin
                $display("%s: token %h, expected window %0d", what, entry[17:0], expected);
                errors++;
            end
            expected++;
        end
    endtask

    task automatic check_latency(input string what, output real worst);
        worst = 0.0;
        foreach (edge_time[index]) begin
            int found;
            found = 0;
            foreach (load_time[load]) if (load_window[load] == edge_window[index] % 1000 && found == 0) begin
                real latency;
                latency = load_time[load] - edge_time[index];
                found = 1;
                if (latency > worst) worst = latency;
                $display("%s: edge of window %0d loaded after %.1f ns", what, edge_window[index], latency);
                if (latency > BOUND_NS || latency > LIMIT_NS) begin
                    $display("%s: latency %.1f ns over the bound", what, latency);
                    errors++;
                end
            end
            if (!found) begin
                $display("%s: no load pulse for window %0d", what, edge_window[index]);
                errors++;
            end
        end
    endtask

    // Every word of lane 2 after the last token it read is either read later
    // or counted as dropped, and the words that are read keep their order.
    task automatic overflow_test();
        int          first_window;
        int          last_window;
        int          records_driven;
        int          drops_before;
        int          records_read;
        int          tokens_read;
        int          last_sample;
        logic [7:0]  vector;

        checking_outputs = 1'b0;
        do @(posedge clk_solve); while (!(record_valid[2] && record_data[2][17]));
        first_window = int'(record_data[2][15:0]);
        @(posedge clk_solve);
        record_log = {};
        drops_before = drops_total[2];
        stall_lane_2 = 1'b1;

        records_driven = 0;
        vector = 8'h00;
        for (int sample = 10; sample < 110; sample++) begin
            vector = ~vector;
            drive_at(sample, 2, vector, 0);
            records_driven++;
        end
        repeat (2) @(posedge window_pulse);
        stall_lane_2 = 1'b0;
        repeat (3) @(posedge window_pulse);
        do @(posedge clk_solve); while (!(record_valid[2] && record_data[2][17]));
        last_window = int'(record_data[2][15:0]);
        @(posedge clk_solve);
        repeat (2) @(posedge window_pulse);
        repeat (8) @(posedge clk_solve);

        records_read = 0;
        tokens_read = 0;
        last_sample = -1;
        foreach (record_log[index]) begin
            logic [20:0] entry;
            entry = record_log[index];
            if (entry[20:18] != 3'd2) continue;
            if (entry[17]) begin
                if (int'(entry[15:0]) <= last_window) tokens_read++;
                last_sample = -1;
            end else begin
                records_read++;
                if (int'(entry[15:8]) <= last_sample) begin
                    $display("overflow: record of sample %0d after sample %0d", entry[15:8], last_sample);
                    errors++;
                end
                last_sample = int'(entry[15:8]);
            end
        end
        $display("overflow: %0d records and %0d tokens read, %0d words dropped, %0d records and %0d tokens sent",
                 records_read, tokens_read, drops_total[2] - drops_before, records_driven, last_window - first_window);
        if (drops_total[2] == drops_before) begin
            $display("overflow: no drop counted");
            errors++;
        end
        if (records_read + tokens_read + drops_total[2] - drops_before != records_driven + last_window - first_window) begin
            $display("overflow: words read and dropped do not add up to the words sent");
            errors++;
        end
        foreach (drops_total[lane]) if (lane != 2 && drops_total[lane] != 0) begin
            $display("overflow: lane %0d counted %0d drops", lane, drops_total[lane]);
            errors++;
        end
    endtask

    task automatic dac_read(input logic [23:0] address, output logic [31:0] data);
        int cycles;
        @(posedge clk_mem);
        reg_request <= 1'b1;
        reg_write   <= 1'b0;
        reg_address <= address;
        @(posedge clk_mem);
        reg_request <= 1'b0;
        cycles = 0;
        while (reg_done !== 1'b1 && cycles < 64) begin
            @(posedge clk_mem);
            cycles++;
        end
        if (reg_done !== 1'b1 || reg_status != 8'h00) begin
            $display("DAC read of %h: done %b status %h", address, reg_done, reg_status);
            errors++;
        end
        data = reg_read_data;
    endtask

    initial begin
        logic [17:0] expected [$];
        logic [31:0] mismatches, realignments, stale_frames, dac_status;
        real worst;
        int loads_before;

        foreach (records_seen[lane]) records_seen[lane] = 0;
        foreach (drops_total[lane]) drops_total[lane] = 0;
        #100;
        @(posedge clk_sample) rst_sample_n = 1'b1;
        @(posedge clk_solve)  rst_solve_n  = 1'b1;
        @(posedge clk_mem)    rst_mem_n    = 1'b1;

        // traffic: edges in sample 0 of windows 3 to 6, one shoot-through
        wait (window_number == 16'd2);
        drive_at(0, 0, 8'h01, 1);
        drive_at(77, 0, 8'h05, 0);
        drive_at(149, 1, 8'h80, 0);
        drive_at(0, 0, 8'h03, 1);
        drive_at(5, 0, 8'h00, 0);
        drive_at(0, 0, 8'h10, 1);
        drive_at(0, 1, 8'h00, 1);
        wait (window_number == 16'd10);

        expected = {18'h0_0001, 18'h0_4d05, 18'h1_0003, 18'h0_0500, 18'h0_0010};
        check_records(0, expected, "traffic");
        expected = {18'h0_9580, 18'h0_0000};
        check_records(1, expected, "traffic");
        check_tokens(0, 0, "traffic");
        check_latency("traffic", worst);
        $display("worst latency before the reset %.1f ns", worst);
        if (!solve_aligned || !mem_aligned) begin
            $display("counters not aligned");
            errors++;
        end

        // sample-domain reset alone, in the middle of a window
        do @(posedge clk_sample); while (sample_index != 8'd60);
        edge_time = {};
        edge_window = {};
        load_time = {};
        load_window = {};
        rst_sample_n = 1'b0;
        repeat (5) @(posedge clk_sample);
        // a frame already started is completed
        while (dacs.framing === 1'b1) @(posedge clk_mem);
        loads_before = loads;
        rst_sample_n = 1'b1;
        #400;
        if (mem_aligned || solve_aligned) begin
            $display("counters still aligned after the sample reset");
            errors++;
        end
        if (loads != loads_before) begin
            $display("load pulse while held after the sample reset");
            errors++;
        end
        record_log = {};
        drive_at(0, 0, 8'h02, 1);
        drive_at(0, 0, 8'h00, 1);
        wait (window_number == 16'd6);
        expected = {18'h0_0002, 18'h0_0000};
        check_records(0, expected, "after reset");
        check_tokens(0, 0, "after reset");
        check_latency("after reset", worst);
        $display("worst latency after the reset %.1f ns", worst);
        if (!solve_aligned || !mem_aligned) begin
            $display("counters not aligned after the reset");
            errors++;
        end

        // the first frame after each alignment repeats the reset words
        dac_read(24'h408, mismatches);
        dac_read(24'h40C, realignments);
        dac_read(24'h410, stale_frames);
        dac_read(24'h400, dac_status);
        if (mismatches != 0 || stale_frames != 2 || realignments != 2) begin
            $display("mem counters: mismatch %0d, stale %0d, realignments %0d", mismatches, stale_frames,
                     realignments);
            errors++;
        end
        if (!dac_status[3]) begin
            $display("sample reset not reported in the mem domain");
            errors++;
        end
        foreach (output_late[lane]) if (crossing.published_before[lane] !== 1'b1) begin
            $display("lane %0d not publishing", lane);
            errors++;
        end

        // overflow: lane 2 stops reading while 100 edges arrive in one window
        overflow_test();

        $display("held data: %0d changed drop counts copied, least %.2f ns held; %0d snapshot reads checked, least %.2f ns held",
                 drop_copies, drops_margin, snapshot_copies, snapshot_margin);
        if (data_moves < 100) begin
            $display("only %0d DAC data changes seen", data_moves);
            errors++;
        end
        if (strobes_checked < 10) begin
            $display("only %0d strobes checked", strobes_checked);
            errors++;
        end
        if (drop_copies < 2 || snapshot_copies < 10) begin
            $display("too few held-data copies checked");
            errors++;
        end
        $display("%s tb_io_chain", errors == 0 ? "PASS" : "FAIL");
        $finish;
    end

    initial begin
        #80000;
        $display("FAIL tb_io_chain: time-out");
        $finish;
    end

    // late outputs must never happen with a budget of 80
    always @(posedge clk_solve) foreach (output_late[lane]) if (output_late[lane] === 1'b1 && checking_outputs) begin
        $display("lane %0d output late at %0t", lane, $time);
        errors++;
    end

endmodule
