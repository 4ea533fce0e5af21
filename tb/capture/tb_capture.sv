// ============================================================================
// tb_capture.sv  Snapshot, capture and block readout testbench
// ============================================================================

`timescale 1ns/1ps

module tb_capture;

    localparam int LANES      = 6;
    localparam int RING_LOG2  = 10;
    localparam int RING_UNITS = 1 << RING_LOG2;
    localparam int RING_STEPS = RING_UNITS / 4;
    localparam int RING_WORDS = RING_UNITS * 8;
    localparam int HISTORY    = 4096;

    logic clk_solve = 1'b0;
    logic clk_mem   = 1'b0;
    logic rst_solve_n = 1'b0;
    logic rst_mem_n   = 1'b0;

    always #5.555 clk_solve = ~clk_solve;
    always #5     clk_mem   = ~clk_mem;

    int errors = 0;
    string test_name;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) $display("ERROR %0t ns: %s", $time, message);
    endtask

    // ========================================================================
    // Design under test
    // ========================================================================
    logic [6:0]  solve_phase = '0;
    logic        solve_aligned = 1'b1;
    logic        quantity_valid  [LANES];
    logic [5:0]  quantity_index  [LANES];
    logic [35:0] quantity_value  [LANES];
    logic        quantity_commit [LANES];
    logic        lane_running    [LANES];
    logic        snapshot_strobe;
    logic [15:0] snapshot_window;
    logic [LANES-1:0] snapshot_stale;
    logic        read_enable;
    logic [2:0]  read_lane;
    logic [5:0]  read_index;
    logic [35:0] read_value;
    logic [3:0]  scope_trigger = '0;
    logic [23:0] compare_hit = '0;
    logic        monitor_strobe = 1'b0;

    logic        reg_request = 1'b0;
    logic        reg_write = 1'b0;
    logic [23:0] reg_address = '0;
    logic [31:0] reg_write_data = '0;
    logic        reg_done;
    logic [7:0]  reg_status;
    logic [31:0] reg_read_data;

    logic        block_request = 1'b0;
    logic [24:0] block_address = '0;
    logic [12:0] block_units = '0;
    logic        block_start;
    logic [7:0]  block_status;
    logic [15:0] block_record;
    logic [7:0]  block_data;
    logic        block_data_valid;
    logic        block_data_ready = 1'b0;
    logic        block_end;
    logic [47:0] block_count;
    logic        block_abort = 1'b0;

    logic        sdram_ready;
    logic        write_request;
    logic [23:0] write_address;
    logic [6:0]  write_bursts;
    logic        write_accept;
    logic [15:0] write_data;
    logic        write_data_take;
    logic        write_done;
    logic        read_request;
    logic [23:0] read_address;
    logic [6:0]  read_bursts;
    logic        read_accept;
    logic [15:0] read_data;
    logic        read_data_valid;
    logic        read_done;

    quantity_snapshot #(.LANES(LANES)) snapshot (
        .clk             (clk_solve),
        .rst_n           (rst_solve_n),
        .solve_phase     (solve_phase),
        .solve_aligned   (solve_aligned),
        .quantity_valid  (quantity_valid),
        .quantity_index  (quantity_index),
        .quantity_value  (quantity_value),
        .quantity_commit (quantity_commit),
        .lane_running    (lane_running),
        .snapshot_strobe (snapshot_strobe),
        .snapshot_window (snapshot_window),
        .snapshot_stale  (snapshot_stale),
        .read_enable     (read_enable),
        .read_lane       (read_lane),
        .read_index      (read_index),
        .read_value      (read_value)
    );

    capture_unit #(.LANES(LANES), .RING_UNITS_LOG2(RING_LOG2)) dut (
        .clk_solve   (clk_solve),
        .rst_solve_n (rst_solve_n),
        .clk_mem     (clk_mem),
        .rst_mem_n   (rst_mem_n),
        .*
    );

    // ========================================================================
    // Step timing and lanes
    // ========================================================================
    // Every lane sends its 32 stored numbers and one unused number from
    // phase 10 + lane, skips some numbers in a pattern that moves with the
    // window, and commits in phase 60. The window number always goes out.
    // A halted lane sends nothing and drops lane_running. A stalled lane
    // keeps running but sends nothing and misses its commit in the windows
    // from stall_first on.
    int window = 0;
    bit lanes_running = 1'b1;
    int withheld = -1;
    bit lane_halted [LANES] = '{default: 1'b0};
    int stall_first [LANES] = '{default: -1};
    int stall_count [LANES] = '{default: 0};

    function automatic bit lane_sends(input int lane, input int step);
        return lanes_running && !lane_halted[lane]
            && !(step >= stall_first[lane] && step < stall_first[lane] + stall_count[lane]);
    endfunction

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) lane_running[lane] = lanes_running && !lane_halted[lane];
    end

    logic [35:0] committed [LANES][64];
    logic [35:0] open_value [LANES][64];
    bit          open_sent [LANES][64];
    logic [35:0] history [HISTORY][LANES][64];

    function automatic bit stored(input int number);
        return (number <= 12) || (number >= 16 && number <= 34);
    endfunction

    function automatic int number_at(input int position);
        if (position < 13) return position;
        if (position < 32) return position + 3;
        return 40;
    endfunction

    function automatic bit skipped(input int lane, input int number, input int step);
        return number != 34 && ((step * 3 + number + lane) % 11 == 0);
    endfunction

    function automatic logic [35:0] quantity(input int lane, input int number, input int step);
        logic [63:0] mixed;
        if (number == 34) return 36'(step & 16'hFFFF);
        mixed = 64'(step) * 64'h9E37_79B9_7F4A_7C15 ^ (64'(lane) << 40) ^ (64'(number) << 48);
        mixed = mixed ^ (mixed >> 29);
        mixed = mixed * 64'hBF58_476D_1CE4_E5B9;
        mixed = mixed ^ (mixed >> 32);
        case (number % 4)
            0:       return mixed[35:0];
            1:       return 36'($signed(mixed[19:0]));
            2:       return 36'($signed(mixed[27:0]));
            default: return 36'($signed(mixed[35:0]) >>> 14);
        endcase
    endfunction

    always @(posedge clk_solve) begin
        solve_phase <= (solve_phase == 7'd89) ? 7'd0 : solve_phase + 7'd1;
        if (solve_phase == 7'd89) window <= window + 1;
    end

    // The snapshot clears its tags in the first 32 cycles after a reset and
    // takes no word then, so the reference ignores those words too.
    int sweep_left = 32;

    always @(posedge clk_solve or negedge rst_solve_n) begin
        if (!rst_solve_n) begin
            sweep_left = 32;
            for (int lane = 0; lane < LANES; lane++) begin
                quantity_valid[lane]  <= 1'b0;
                quantity_commit[lane] <= 1'b0;
                quantity_index[lane]  <= '0;
                quantity_value[lane]  <= '0;
                for (int number = 0; number < 64; number++) begin
                    committed[lane][number] = '0;
                    open_sent[lane][number] = 1'b0;
                end
            end
        end else begin
            if (sweep_left > 0) sweep_left--;
            for (int lane = 0; lane < LANES; lane++) begin
                int position;
                int number;
                position = int'(solve_phase) - 10 - lane;
                number   = number_at(position);
                quantity_valid[lane]  <= 1'b0;
                quantity_commit[lane] <= 1'b0;
                if (lane_sends(lane, window) && position >= 0 && position <= 32 && !skipped(lane, number, window)
                        && number != withheld) begin
                    quantity_valid[lane] <= 1'b1;
                    quantity_index[lane] <= 6'(number);
                    quantity_value[lane] <= quantity(lane, number, window);
                    if (sweep_left == 0) begin
                        open_value[lane][number] = quantity(lane, number, window);
                        open_sent[lane][number]  = 1'b1;
                    end
                end
                if (lane_sends(lane, window) && solve_phase == 7'd60) begin
                    quantity_commit[lane] <= 1'b1;
                    for (int n = 0; n < 64; n++) begin
                        if (open_sent[lane][n] && stored(n)) committed[lane][n] = open_value[lane][n];
                        open_sent[lane][n] = 1'b0;
                    end
                end
            end
        end
    end

    // reference snapshot, taken with the unit's
    always @(posedge clk_solve) begin
        if (solve_aligned && solve_phase == 7'd85)
            for (int lane = 0; lane < LANES; lane++)
                for (int n = 0; n < 64; n++) history[window % HISTORY][lane][n] = committed[lane][n];
    end

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------
    int scope_rise [4] = '{1 << 30, 1 << 30, 1 << 30, 1 << 30};
    int hit_from = 1 << 30;
    int hit_bit  = 0;

    always @(posedge clk_solve) begin
        monitor_strobe <= snapshot_strobe;
        if (snapshot_strobe) begin
            for (int k = 0; k < 4; k++) scope_trigger[k] <= (window >= scope_rise[k]);
            compare_hit <= (window >= hit_from) ? 24'(1) << hit_bit : '0;
        end
    end

    // ========================================================================
    // SDRAM controller model
    // ========================================================================
    // Accepts after random delays, serves a waiting write first, takes and
    // returns words with random gaps and inserts refresh pauses. It checks
    // the request rules and that no word is missing when it is taken.
    logic [15:0] sdram [RING_WORDS];
    int          model_state;
    int          model_delay;
    int          model_index;
    int          model_words;
    logic [23:0] model_address;
    bit          writes_blocked = 1'b0;
    bit          torn_allowed = 1'b0;
    int          slow_accept = 0;
    int          ready_count;
    int          write_requests = 0;
    int          read_requests = 0;

    task automatic check_request(input string kind, input logic [23:0] address, input logic [6:0] bursts);
        if (address % 8 != 0) fail($sformatf("%s address %0h not a burst", kind, address));
        if (bursts == 0 || bursts > 64) fail($sformatf("%s bursts %0d", kind, bursts));
        if ((address % 512) + 8 * bursts > 512) fail($sformatf("%s %0h + %0d bursts crosses a row", kind, address, bursts));
        if (address + 8 * bursts > RING_WORDS) fail($sformatf("%s %0h past the ring", kind, address));
    endtask

    always @(posedge clk_mem or negedge rst_mem_n) begin
        if (!rst_mem_n) begin
            model_state     <= 0;
            ready_count     <= 0;
            sdram_ready     <= 1'b0;
            write_accept    <= 1'b0;
            write_data_take <= 1'b0;
            write_done      <= 1'b0;
            read_accept     <= 1'b0;
            read_data_valid <= 1'b0;
            read_done       <= 1'b0;
            read_data       <= '0;
        end else begin
            write_accept    <= 1'b0;
            write_done      <= 1'b0;
            read_accept     <= 1'b0;
            read_done       <= 1'b0;
            read_data_valid <= 1'b0;
            if (!sdram_ready) begin
                ready_count <= ready_count + 1;
                if (ready_count == 40) sdram_ready <= 1'b1;
            end
            case (model_state)
                0: if (sdram_ready && write_request && !writes_blocked) begin
                       model_delay <= $urandom_range(0, 4 + slow_accept);
                       model_state <= 1;
                   end else if (sdram_ready && read_request) begin
                       model_delay <= $urandom_range(0, 4 + slow_accept);
                       model_state <= 4;
                   end else if ($urandom_range(0, 80) == 0) begin
                       model_delay <= 9;
                       model_state <= 6;
                   end
                1: if (model_delay == 0) begin
                       check_request("write", write_address, write_bursts);
                       write_requests++;
                       write_accept  <= 1'b1;
                       model_address <= write_address;
                       model_words   <= 8 * int'(write_bursts);
                       model_index   <= 0;
                       model_delay   <= $urandom_range(1, 3);
                       model_state   <= 2;
                   end else model_delay <= model_delay - 1;
                2: begin
                       int taken;
                       taken = model_index + (write_data_take ? 1 : 0);
                       if (write_data_take) begin
                           if (!dut.word_valid && !torn_allowed) fail("write word taken from an empty FIFO");
                           sdram[(model_address + 24'(model_index)) % RING_WORDS] = write_data;
                       end
                       model_index <= taken;
                       if (model_delay != 0) begin
                           model_delay     <= model_delay - 1;
                           write_data_take <= 1'b0;
                       end else if (taken < model_words) begin
                           write_data_take <= ($urandom_range(0, 9) != 0);
                       end else begin
                           write_data_take <= 1'b0;
                           model_delay     <= $urandom_range(0, 2);
                           model_state     <= 3;
                       end
                   end
                3: if (model_delay == 0) begin
                       write_done  <= 1'b1;
                       model_state <= 0;
                   end else model_delay <= model_delay - 1;
                4: if (model_delay == 0) begin
                       check_request("read", read_address, read_bursts);
                       if (int'(dut.readout.fill) + 8 * int'(read_bursts) > 1024) fail("read without room in the sink");
                       read_requests++;
                       read_accept   <= 1'b1;
                       model_address <= read_address;
                       model_words   <= 8 * int'(read_bursts);
                       model_index   <= 0;
                       model_delay   <= 3;
                       model_state   <= 5;
                   end else model_delay <= model_delay - 1;
                5: if (model_delay != 0) begin
                       model_delay <= model_delay - 1;
                   end else if (model_index < model_words && $urandom_range(0, 7) != 0) begin
                       read_data_valid <= 1'b1;
                       read_data       <= sdram[(model_address + 24'(model_index)) % RING_WORDS];
                       model_index     <= model_index + 1;
                       if (model_index + 1 == model_words) begin
                           if ($urandom_range(0, 1) == 0) begin
                               read_done   <= 1'b1;
                               model_state <= 0;
                           end else begin
                               model_delay <= $urandom_range(0, 2);
                               model_state <= 7;
                           end
                       end
                   end
                6: if (model_delay == 0) model_state <= 0; else model_delay <= model_delay - 1;
                7: if (model_delay == 0) begin
                       read_done   <= 1'b1;
                       model_state <= 0;
                   end else model_delay <= model_delay - 1;
                default: model_state <= 0;
            endcase
        end
    end

    // requests are levels held until accepted
    logic        held_write = 1'b0;
    logic        held_read = 1'b0;
    logic [30:0] held_write_fields;
    logic [30:0] held_read_fields;

    always @(posedge clk_mem) begin
        if (held_write && rst_mem_n && !write_request) fail("write request dropped before accept");
        if (held_write && write_request && held_write_fields != {write_address, write_bursts})
            fail("write request changed while held");
        if (held_read && rst_mem_n && !read_request) fail("read request dropped before accept");
        if (held_read && read_request && held_read_fields != {read_address, read_bursts})
            fail("read request changed while held");
        held_write        <= write_request && !write_accept && rst_mem_n;
        held_read         <= read_request && !read_accept && rst_mem_n;
        held_write_fields <= {write_address, write_bursts};
        held_read_fields  <= {read_address, read_bursts};
    end

    // ========================================================================
    // Register port
    // ========================================================================
    localparam logic [23:0] CONTROL          = 24'h000;
    localparam logic [23:0] MODE             = 24'h004;
    localparam logic [23:0] PRE_TRIGGER      = 24'h008;
    localparam logic [23:0] POST_TRIGGER     = 24'h00C;
    localparam logic [23:0] TRIGGER_SOURCE   = 24'h010;
    localparam logic [23:0] STATUS           = 24'h014;
    localparam logic [23:0] RECORD           = 24'h018;
    localparam logic [23:0] TRIGGER_LO       = 24'h01C;
    localparam logic [23:0] TRIGGER_HI       = 24'h020;
    localparam logic [23:0] TRIGGER_WINDOW   = 24'h024;
    localparam logic [23:0] WRITE_COUNT_LO   = 24'h028;
    localparam logic [23:0] WRITE_COUNT_HI   = 24'h02C;
    localparam logic [23:0] OVERFLOWS        = 24'h030;
    localparam logic [23:0] STALE_STEPS      = 24'h034;
    localparam logic [23:0] CHANNEL          = 24'h100;

    localparam int IDLE = 0, ARMED = 1, TRIGGERED = 2, STOPPED = 3;

    logic [7:0]  last_status;
    logic [31:0] last_read;

    // Inputs change one time unit after a mem edge and outputs are sampled
    // there, so the unit sees each input for whole cycles.
    task automatic tick();
        @(posedge clk_mem);
        #1;
    endtask

    // Register and block accesses run in their own processes, and the tasks
    // hand them over through a pending flag. Verilator inlines every call of
    // a task that waits, so the bodies are kept out of the scenarios.
    bit          access_pending = 1'b0;
    logic        access_write;
    logic [23:0] access_address;
    logic [31:0] access_data;
    logic [7:0]  access_expected;

    initial forever begin
        int cycles;
        wait (access_pending);
        tick();
        reg_request    = 1'b1;
        reg_write      = access_write;
        reg_address    = access_address;
        reg_write_data = access_data;
        tick();
        reg_request = 1'b0;
        cycles = 1;
        while (!reg_done && cycles < 64) begin
            tick();
            cycles++;
        end
        if (!reg_done) fail($sformatf("no reg_done for %0h", access_address));
        else if (cycles > 32) fail($sformatf("reg_done after %0d cycles", cycles));
        last_status = reg_status;
        last_read   = reg_read_data;
        if (reg_status != access_expected)
            fail($sformatf("register %0h %s status %0h, expected %0h", access_address,
                           access_write ? "write" : "read", reg_status, access_expected));
        access_pending = 1'b0;
    end

    task automatic access(input logic write, input logic [23:0] address, input logic [31:0] data,
                          input logic [7:0] expected_status = 8'h00);
        access_write    = write;
        access_address  = address;
        access_data     = data;
        access_expected = expected_status;
        access_pending  = 1'b1;
        wait (!access_pending);
    endtask

    task automatic write_register(input logic [23:0] address, input logic [31:0] data);
        access(1'b1, address, data);
    endtask

    task automatic read_register(input logic [23:0] address, output logic [31:0] value);
        access(1'b0, address, '0);
        value = last_read;
    endtask

    task automatic read_count(output longint value);
        logic [31:0] low;
        logic [31:0] high;
        read_register(WRITE_COUNT_LO, low);
        read_register(WRITE_COUNT_HI, high);
        value = {high[15:0], low};
    endtask

    task automatic read_state(output int state);
        logic [31:0] value;
        read_register(STATUS, value);
        state = int'(value[1:0]);
    endtask

    task automatic wait_steps(input int steps);
        repeat (steps * 90) @(posedge clk_solve);
    endtask

    task automatic wait_state(input int wanted, input int limit_steps);
        logic [31:0] value;
        for (int step = 0; step < limit_steps * 4; step++) begin
            read_register(STATUS, value);
            if (int'(value[1:0]) == wanted && !(wanted == STOPPED && value[7])) return;
            repeat (25) @(posedge clk_mem);
        end
        fail($sformatf("state %0d not reached", wanted));
    endtask

    // ------------------------------------------------------------------------
    // Channel settings and the reference word
    // ------------------------------------------------------------------------
    logic [15:0] table_now [32];
    logic [15:0] table_record [32];

    function automatic logic [15:0] setting(input int lane, input int number, input bit field, input int amount);
        return {6'(amount), field, 6'(number), 3'(lane)};
    endfunction

    task automatic set_channel(input int channel, input logic [15:0] value);
        write_register(CHANNEL + 24'(4 * channel), {16'd0, value});
        table_now[channel] = value;
    endtask

    task automatic set_channels();
        for (int channel = 0; channel < 31; channel++) begin
            int lane;
            int number;
            lane   = channel % 6;
            number = number_at((channel * 7) % 32);
            case (channel % 3)
                0: set_channel(channel, setting(lane, number, 1'b0, (channel * 5) % 21));
                1: set_channel(channel, setting(lane, number, 1'b1, (channel * 11) % 36));
                default: set_channel(channel, setting(lane, number, 1'b0, channel % 2 ? 0 : 20));
            endcase
        end
        set_channel(4,  setting(2, 13, 1'b0, 0));
        set_channel(7,  setting(6, 5, 1'b1, 0));
        set_channel(10, setting(1, 20, 1'b0, 33));
        set_channel(13, setting(3, 17, 1'b1, 35));
        set_channel(16, setting(4, 21, 1'b1, 50));
        set_channel(31, setting(0, 34, 1'b1, 0));
    endtask

    bit channels_pending = 1'b0;

    initial forever begin
        wait (channels_pending);
        set_channels();
        channels_pending = 1'b0;
    end

    function automatic logic [15:0] expected_word(input logic [15:0] entry, input int step);
        int          lane;
        int          number;
        int          amount;
        logic [35:0] value;
        longint      scaled;
        lane   = int'(entry[2:0]);
        number = int'(entry[8:3]);
        amount = int'(entry[15:10]);
        value  = (lane < LANES && stored(number)) ? history[step % HISTORY][lane][number] : '0;
        if (entry[9]) return 16'(value >> ((amount > 35) ? 35 : amount));
        scaled = longint'($signed(value)) >>> ((amount > 20) ? 20 : amount);
        if (scaled > 32767)  return 16'h7FFF;
        if (scaled < -32768) return 16'h8000;
        return 16'(scaled);
    endfunction

    // ------------------------------------------------------------------------
    // Ring check
    // ------------------------------------------------------------------------
    // Channel 31 holds the window number, so every step in the ring names
    // the step whose values it must hold.
    function automatic int ring_window(input longint step);
        return int'(sdram[(step % RING_STEPS) * 32 + 31]);
    endfunction

    // The checks run in one process of their own, for the reason given at
    // the register driver.
    int     check_pending = 0;
    longint check_first;
    longint check_last;
    int     check_window;
    bit     check_result;

    localparam int RING = 1, BLOCK = 2, INTACT = 3;

    initial forever begin
        wait (check_pending != 0);
        case (check_pending)
            RING: for (longint step = check_first; step < check_last; step++) begin
                int step_window;
                step_window = ring_window(step);
                if (check_window >= 0 && step_window != ((check_window + int'(step - check_first)) & 16'hFFFF))
                    fail($sformatf("ring step %0d holds window %0d, expected %0d", step, step_window,
                                   check_window + int'(step - check_first)));
                for (int channel = 0; channel < 31; channel++) begin
                    logic [15:0] got;
                    logic [15:0] want;
                    got  = sdram[(step % RING_STEPS) * 32 + channel];
                    want = expected_word(table_record[channel], step_window);
                    if (got !== want)
                        fail($sformatf("ring step %0d window %0d channel %0d: %04h, expected %04h", step,
                                       step_window, channel, got, want));
                end
            end
            BLOCK: for (int index = 0; index < block_length; index += 2) begin
                logic [15:0] word;
                word = sdram[(check_first / 2 + index / 2) % RING_WORDS];
                if ({block_bytes[index], block_bytes[index + 1]} !== word) begin
                    fail($sformatf("block byte %0d: %02h%02h, ring word %04h", index, block_bytes[index],
                                   block_bytes[index + 1], word));
                    break;
                end
            end
            // A block is intact when every step in it holds the window that
            // the record wrote at its place.
            INTACT: begin
                check_result = 1'b1;
                for (int index = 0; index < block_length; index += 64) begin
                    int step_window;
                    longint step;
                    step = check_first / 4 + index / 64;
                    step_window = {block_bytes[index + 62], block_bytes[index + 63]};
                    if (step_window != ((check_window + int'(step)) & 16'hFFFF)) check_result = 1'b0;
                end
            end
            default: fail("unknown check");
        endcase
        check_pending = 0;
    end

    task automatic run_check(input int kind, input longint first, input longint last, input int first_window);
        check_first   = first;
        check_last    = last;
        check_window  = first_window;
        check_pending = kind;
        wait (check_pending == 0);
    endtask

    task automatic check_ring(input longint first, input longint last, input int first_window);
        run_check(RING, first, last, first_window);
    endtask

    // ========================================================================
    // Block reads
    // ========================================================================
    int          blocks_file;
    logic [7:0]  block_bytes [65536];
    int          block_length;
    logic [7:0]  got_status;
    logic [15:0] got_record;
    logic [15:0] got_end_record;
    logic [47:0] got_count;
    bit          got_end;

    // ready_percent gives the share of cycles with block_data_ready high, in
    // stretches of random length
    bit     block_pending = 1'b0;
    longint block_at;
    int     block_size;
    int     block_percent;
    int     block_abort_after;

    initial forever begin
        int cycles;
        int stretch;
        wait (block_pending);
        tick();
        block_request = 1'b1;
        block_address = 25'(block_at);
        block_units   = 13'(block_size);
        tick();
        block_request = 1'b0;
        while (!block_start) tick();
        got_status   = block_status;
        got_record   = block_record;
        got_end      = 1'b0;
        block_length = 0;
        cycles  = 0;
        stretch = 0;
        while (got_status == 8'h00) begin
            if (stretch == 0) begin
                block_data_ready = ($urandom_range(0, 99) < block_percent);
                stretch = $urandom_range(1, 200);
            end
            stretch--;
            if (block_end) begin
                got_end        = 1'b1;
                got_count      = block_count;
                got_end_record = block_record;
                break;
            end
            if (block_abort_after >= 0 && block_length >= block_abort_after && dut.readout.outstanding) begin
                block_abort      = 1'b1;
                block_data_ready = 1'b0;
                tick();
                block_abort = 1'b0;
                break;
            end
            if (block_data_valid && block_data_ready) begin
                if (block_length < 65536) block_bytes[block_length] = block_data;
                block_length++;
            end
            tick();
            cycles++;
            if (cycles > 5_000_000) begin
                fail("block read does not end");
                break;
            end
        end
        block_data_ready = 1'b0;
        if (got_end && block_length != block_size * 16)
            fail($sformatf("block of %0d units gave %0d bytes", block_size, block_length));
        block_pending = 1'b0;
    end

    // ready_percent gives the share of cycles with block_data_ready high, in
    // stretches of random length
    task automatic block_read(input longint address, input int units, input int ready_percent,
                              input int abort_after = -1);
        block_at          = address;
        block_size        = units;
        block_percent     = ready_percent;
        block_abort_after = abort_after;
        block_pending     = 1'b1;
        wait (!block_pending);
    endtask

    task automatic check_block_against_ring(input longint address);
        run_check(BLOCK, address, 0, 0);
    endtask

    task automatic judge_block(input longint first_unit, input int record_window, output bit intact);
        run_check(INTACT, first_unit, 0, record_window);
        intact = check_result;
    endtask

    task automatic log_block(input string name, input longint first_unit, input int units, input longint known,
                             input bit intact);
        $fwrite(blocks_file, "%s %0d %0d %0d %0d %0d %0d %0d %0d\n", name, got_record, got_end_record, first_unit,
                units, known, got_count, RING_UNITS, intact);
    endtask

    // ========================================================================
    // Scenarios
    // ========================================================================
    task automatic start_record(input bit continuous, input int pre, input int post, input int source,
                                input int bit_number);
        write_register(MODE, {31'd0, continuous});
        write_register(PRE_TRIGGER, pre);
        write_register(POST_TRIGGER, post);
        write_register(TRIGGER_SOURCE, {22'd0, 2'(source), 3'd0, 5'(bit_number)});
        table_record = table_now;
        write_register(CONTROL, 32'h1);
    endtask

    task automatic expect_register(input logic [23:0] address, input longint expected, input string name);
        logic [31:0] value;
        read_register(address, value);
        if (longint'(value) != expected) fail($sformatf("%s = %0d, expected %0d", name, value, expected));
    endtask

    // single-shot records: scope, compare and forced triggers, pre and post
    // boundaries, re-arm on release and a channel write while armed
    task automatic test_single();
        bit intact;
        longint count;
        longint position;
        logic [31:0] value;
        int rise;
        int trigger_step;
        int first_window;

        rise = window + 60;
        scope_rise[2] = rise;
        start_record(1'b0, 20, 30, 1, 2);
        wait_state(TRIGGERED, 100);
        wait_state(STOPPED, 60);
        expect_register(RECORD, 1, "RECORD");
        expect_register(TRIGGER_WINDOW, rise & 16'hFFFF, "TRIGGER_WINDOW");
        read_register(TRIGGER_LO, value);
        position = value;
        read_count(count);
        trigger_step = int'(position / 4);
        if (position % 4 != 0) fail("trigger position not at a step");
        if (trigger_step < 20) fail($sformatf("trigger at step %0d inside the pre-trigger", trigger_step));
        if (count != 4 * (trigger_step + 31)) fail($sformatf("write count %0d, trigger step %0d", count, trigger_step));
        if (ring_window(trigger_step) != (rise & 16'hFFFF)) fail("trigger step holds the wrong window");
        first_window = ring_window(0);
        check_ring(0, count / 4, first_window);

        // stopped record stays put
        wait_steps(20);
        read_count(position);
        if (position != count) fail("write count moved after the stop");

        // whole record in blocks of at most 4096 units
        block_read(0, int'(count), 100);
        if (got_status != 0 || !got_end) fail("record block failed");
        if (got_record != 1 || got_end_record != 1)
            fail($sformatf("block record %0d, trailer record %0d", got_record, got_end_record));
        if (got_count != count) fail($sformatf("block count %0d, write count %0d", got_count, count));
        check_block_against_ring(0);
        judge_block(0, first_window, intact);
        log_block("single", 0, int'(count), count, intact);

        // compare hit from before the arm: triggers at the first step after
        // the pre-trigger, post-trigger 0 ends the record there
        hit_bit  = 5;
        hit_from = window - 10;
        start_record(1'b0, 12, 0, 2, 5);
        // channel write while armed takes effect at the next arm
        set_channel(0, setting(5, 30, 1'b1, 3));
        wait_state(STOPPED, 100);
        expect_register(RECORD, 2, "RECORD");
        read_count(count);
        expect_register(TRIGGER_LO, 48, "TRIGGER_POSITION");
        if (count != 52) fail($sformatf("record with pre 12, post 0 wrote %0d units", count));
        check_ring(0, count / 4, ring_window(0));

        // forced trigger, new channel 0 in use
        hit_from = 1 << 30;
        start_record(1'b0, 3, 5, 0, 0);
        wait_steps(12);
        read_state(trigger_step);
        if (trigger_step != ARMED) fail("record triggered without a source");
        write_register(CONTROL, 32'h4);
        wait_state(STOPPED, 30);
        expect_register(RECORD, 3, "RECORD");
        read_register(TRIGGER_LO, value);
        read_count(count);
        if (count != longint'(value) + 24) fail($sformatf("forced record: trigger %0d, count %0d", value, count));
        check_ring(0, count / 4, ring_window(0));

        // an arm while armed changes nothing, a stop ends the record
        start_record(1'b0, 1000, 5, 0, 0);
        wait_steps(5);
        write_register(CONTROL, 32'h1);
        expect_register(RECORD, 4, "RECORD after a second arm");
        write_register(CONTROL, 32'h2);
        wait_state(STOPPED, 5);
        read_count(count);
        check_ring(0, count / 4, ring_window(0));
    endtask

    // continuous record around the ring
    task automatic test_continuous();
        longint count;
        longint later;
        int state;
        scope_rise[0] = window + 30;
        start_record(1'b1, 5, 3, 1, 0);
        // number 21 keeps its last value for the rest of the record
        wait_steps(10);
        withheld = 21;
        wait_steps(3 * RING_STEPS);
        read_state(state);
        if (state != TRIGGERED) fail($sformatf("continuous state %0d", state));
        read_count(count);
        wait_steps(10);
        read_count(later);
        if (later < count + 24 || later > count + 56) fail($sformatf("count %0d then %0d over 10 steps", count, later));
        write_register(CONTROL, 32'h2);
        wait_state(STOPPED, 5);
        read_count(count);
        if (count < 4 * RING_STEPS * 2) fail("ring did not wrap");
        check_ring(count / 4 - RING_STEPS, count / 4, ring_window(count / 4 - RING_STEPS));
        expect_register(OVERFLOWS, 0, "OVERFLOWS");
        expect_register(STALE_STEPS, 0, "STALE_STEPS");

        // five steps without a snapshot while the lanes commit, then a
        // record from the realignment on
        @(posedge clk_solve iff solve_phase == 7'd5);
        #1 solve_aligned = 1'b0;
        wait_steps(5);
        @(posedge clk_solve iff solve_phase == 7'd5);
        #1 solve_aligned = 1'b1;
        start_record(1'b1, 0, 0, 0, 0);
        wait_steps(12);
        write_register(CONTROL, 32'h2);
        wait_state(STOPPED, 5);
        read_count(count);
        check_ring(0, count / 4, ring_window(0));
    endtask

    // bad lengths, abort, stalled readout overtaken by the ring
    task automatic test_blocks();
        bit intact;
        longint count;
        longint first;
        int record_window;
        start_record(1'b1, 0, 0, 0, 0);
        wait_steps(RING_STEPS + 20);
        write_register(CONTROL, 32'h2);
        wait_state(STOPPED, 5);

        block_read(8, 1, 100);
        if (got_status != 8'h06) fail("unaligned block accepted");
        block_read(0, 0, 100);
        if (got_status != 8'h06) fail("empty block accepted");
        block_read(0, 4097, 100);
        if (got_status != 8'h06) fail("block of 4097 units accepted");
        block_read(RING_UNITS * 16 - 16, 2, 100);
        if (got_status != 8'h06) fail("block past the end accepted");
        block_read(RING_UNITS * 16 - 32, 2, 100);
        if (got_status != 8'h00 || !got_end) fail("block to the end refused");
        check_block_against_ring(RING_UNITS * 16 - 32);

        // a block that starts four units before an SDRAM row ends
        block_read(960, 40, 100);
        if (got_status != 8'h00 || !got_end) fail("block across a row refused");
        check_block_against_ring(960);

        // abort with a read in flight, then a fresh block at once
        block_read(1024, 600, 100, 100);
        if (got_end) fail("aborted block ended");
        block_read(4096, 200, 60);
        if (got_status != 8'h00 || !got_end) fail("block after abort failed");
        check_block_against_ring(4096);

        // abort while the read request waits for its accept
        slow_accept = 400;
        block_read(8192, 300, 100, 0);
        slow_accept = 0;
        block_read(2048, 100, 100);
        if (got_status != 8'h00 || !got_end) fail("block after the second abort failed");
        check_block_against_ring(2048);

        // live record: a stalled block of the oldest units is overtaken, a
        // fast block of recent units is not
        start_record(1'b1, 0, 0, 0, 0);
        wait_steps(12);
        record_window = ring_window(0);
        wait_steps(RING_STEPS + 40);
        read_count(count);
        first = count - 700;
        if (first % RING_UNITS > RING_UNITS - 256) first -= first % RING_UNITS - (RING_UNITS - 256);
        block_read((first % RING_UNITS) * 16, 256, 4);
        if (!got_end) fail("stalled block did not end");
        judge_block(first, record_window, intact);
        log_block("stalled", first, 256, count, intact);
        if (intact) fail("stalled block was not overtaken");

        read_count(count);
        first = count - 300;
        if (first % RING_UNITS > RING_UNITS - 256) first -= first % RING_UNITS - (RING_UNITS - 256);
        block_read((first % RING_UNITS) * 16, 256, 100);
        if (!got_end) fail("fast block did not end");
        judge_block(first, record_window, intact);
        log_block("fast", first, 256, count, intact);
        if (!intact) fail("fast block was overtaken");

        // re-arm during a block read
        read_count(count);
        first = count - 200;
        if (first % RING_UNITS > RING_UNITS - 256) first -= first % RING_UNITS - (RING_UNITS - 256);
        write_register(CONTROL, 32'h2);
        wait_state(STOPPED, 5);
        fork
            block_read((first % RING_UNITS) * 16, 256, 3);
            begin
                repeat (2000) @(posedge clk_mem);
                start_record(1'b1, 0, 0, 0, 0);
            end
        join
        if (!got_end) fail("block across a re-arm did not end");
        if (got_end_record == got_record)
            fail($sformatf("block across a re-arm has trailer record %0d, the header's", got_end_record));
        log_block("rearmed", first, 256, count, 1'b0);
    endtask

    // A single-shot record whose scope trigger rises at a known window. Its
    // trigger step must hold that window, so the step records that carry the
    // trigger flags line up with the words of their steps.
    task automatic check_trigger_step(input string name);
        logic [31:0] value;
        longint count;
        int rise;
        rise = window + 20;
        scope_rise[3] = rise;
        start_record(1'b0, 5, 10, 1, 3);
        wait_state(STOPPED, 60);
        scope_rise[3] = 1 << 30;
        expect_register(TRIGGER_WINDOW, rise & 16'hFFFF, {"TRIGGER_WINDOW ", name});
        read_register(TRIGGER_LO, value);
        if (ring_window(longint'(value) / 4) != (rise & 16'hFFFF))
            fail($sformatf("trigger step %0d %s holds window %0d, rise in %0d", value / 4, name,
                           ring_window(longint'(value) / 4), rise & 16'hFFFF));
        read_count(count);
        check_ring(0, count / 4, ring_window(0));
    endtask

    // mem reset alone in mid-capture, while the sampler pushes the words of a
    // step, so the crossing FIFOs open again before the step's last word
    task automatic test_mem_reset();
        longint count;
        logic [31:0] value;
        start_record(1'b1, 0, 0, 0, 0);
        wait_steps(30);
        @(posedge clk_solve iff snapshot_strobe);
        repeat (4) @(posedge clk_solve);
        #3.3 rst_mem_n = 1'b0;
        repeat (20) @(posedge clk_mem);
        #1;
        rst_mem_n = 1'b1;

        // first cycle after the release: a register read and a block request
        block_request = 1'b1;
        block_address = '0;
        block_units   = 13'd4;
        reg_request   = 1'b1;
        reg_write     = 1'b0;
        reg_address   = STATUS;
        tick();
        block_request = 1'b0;
        reg_request   = 1'b0;
        begin
            bit register_answered;
            bit block_answered;
            register_answered = 1'b0;
            block_answered    = 1'b0;
            for (int cycle = 1; cycle <= 32 && !(register_answered && block_answered); cycle++) begin
                if (reg_done) begin
                    register_answered = 1'b1;
                    if (reg_status != 0 || reg_read_data[1:0] != IDLE)
                        fail($sformatf("status after mem reset %0h, %0h", reg_status, reg_read_data));
                end
                if (block_start) begin
                    block_answered = 1'b1;
                    if (block_status != 8'h07) fail($sformatf("block during SDRAM power-up: %0h", block_status));
                end
                tick();
            end
            if (!register_answered || !block_answered) fail("requests of the first cycle after the mem reset unanswered");
        end
        expect_register(RECORD, 0, "RECORD after mem reset");
        read_count(count);
        if (count != 0) fail("write count kept over a mem reset");

        repeat (60) @(posedge clk_mem);
        table_now = '{default: '0};
        channels_pending = 1'b1;
        wait (!channels_pending);
        start_record(1'b1, 0, 0, 0, 0);
        wait_steps(40);
        write_register(CONTROL, 32'h2);
        wait_state(STOPPED, 5);
        expect_register(RECORD, 1, "RECORD");
        read_register(STATUS, value);
        if (value[5:4] != 0) fail("mem reset left a stop flag");
        read_count(count);
        if (count < 4 * 35) fail("record after the mem reset too short");
        check_ring(0, count / 4, ring_window(0));
        expect_register(OVERFLOWS, 0, "OVERFLOWS");
        check_trigger_step("after the mem reset");
    endtask

    // solve reset alone in mid-capture
    task automatic test_solve_reset();
        longint count;
        logic [31:0] value;
        start_record(1'b1, 0, 0, 0, 0);
        wait_steps(30);
        // reset while the controller takes the words of a chunk
        torn_allowed = 1'b1;
        while (!(model_state == 2 && model_index > 8)) @(posedge clk_mem);
        #2 rst_solve_n = 1'b0;
        // number 16 is not sent again, so it must read zero from now on
        withheld = 16;
        // the mem halves of the FIFOs close within three mem cycles
        repeat (4) @(posedge clk_mem);
        read_register(STATUS, value);
        if (value[1:0] != STOPPED || !value[5]) fail($sformatf("status in solve reset %0h", value));
        read_count(count);
        check_ring(0, count / 4, ring_window(0));

        // release so that the lanes send in the first cycle after it
        wait_steps(2);
        while (solve_phase != 7'd9) @(posedge clk_solve);
        #2 rst_solve_n = 1'b1;
        @(posedge clk_solve);
        #1 if (!quantity_valid[0] && !skipped(0, 0, window)) fail("no lane word in the first cycle after the reset");
        wait_steps(3);
        torn_allowed = 1'b0;

        // the chunk cut by the reset is not in the write count
        read_count(count);
        check_ring(0, count / 4, ring_window(0));
        start_record(1'b1, 0, 0, 0, 0);
        wait_steps(30);
        write_register(CONTROL, 32'h2);
        wait_state(STOPPED, 5);
        expect_register(RECORD, 2, "RECORD");
        read_register(STATUS, value);
        if (value[5:4] != 0) fail("stop flags kept over a new arm");
        read_count(count);
        check_ring(0, count / 4, ring_window(0));
        check_trigger_step("after the solve reset");
    endtask

    // the controller refuses writes for 60 us
    task automatic test_overflow();
        longint count;
        logic [31:0] value;
        start_record(1'b1, 0, 0, 0, 0);
        wait_steps(20);
        writes_blocked = 1'b1;
        wait_steps(60);
        writes_blocked = 1'b0;
        wait_steps(40);
        read_register(STATUS, value);
        if (value[1:0] != STOPPED || !value[4]) fail($sformatf("status after overflow %0h", value));
        read_register(OVERFLOWS, value);
        if (value == 0) fail("no overflow counted");
        read_count(count);
        check_ring(0, count / 4, ring_window(0));
    endtask

    // halted lanes and running lanes that miss their commit
    task automatic test_stale();
        longint count;
        logic [31:0] value;
        start_record(1'b1, 0, 0, 0, 0);
        wait_steps(10);
        expect_register(STALE_STEPS, 0, "STALE_STEPS with every lane running");

        // lanes 3 to 5 halt after their commit
        @(posedge clk_solve iff solve_phase == 7'd70);
        for (int lane = 3; lane < LANES; lane++) lane_halted[lane] = 1'b1;
        wait_steps(20);
        expect_register(STALE_STEPS, 0, "STALE_STEPS with three lanes halted");

        // lane 1 misses three commits, lanes 1 and 2 one more in the same
        // step, and lane 3 starts again in the middle of a step
        @(posedge clk_solve iff solve_phase == 7'd5);
        stall_first[1] = window + 2;
        stall_count[1] = 3;
        stall_first[2] = window + 8;
        stall_count[2] = 1;
        wait_steps(6);
        stall_first[1] = window + 2;
        stall_count[1] = 1;
        @(posedge clk_solve iff solve_phase == 7'd30);
        lane_halted[3] = 1'b0;
        wait_steps(12);
        expect_register(STALE_STEPS, 4, "STALE_STEPS after four steps with a missed commit");

        // a lane halted while running stays out of the count (lane 0 runs
        // throughout, because channel 31 holds its window number)
        @(posedge clk_solve iff solve_phase == 7'd70);
        lane_halted[2] = 1'b1;
        wait_steps(10);
        lane_halted[2] = 1'b0;
        wait_steps(10);
        expect_register(STALE_STEPS, 4, "STALE_STEPS after a halt and a start");
        expect_register(OVERFLOWS, 0, "OVERFLOWS");
        write_register(CONTROL, 32'h2);
        wait_state(STOPPED, 5);
        read_count(count);
        check_ring(0, count / 4, ring_window(0));

        // only steps of a record count
        @(posedge clk_solve iff solve_phase == 7'd5);
        stall_first[1] = window + 1;
        stall_count[1] = 2;
        wait_steps(6);
        expect_register(STALE_STEPS, 4, "STALE_STEPS outside a record");

        // a solve reset keeps the count
        start_record(1'b1, 0, 0, 0, 0);
        wait_steps(5);
        torn_allowed = 1'b1;
        #2 rst_solve_n = 1'b0;
        wait_steps(2);
        while (solve_phase != 7'd70) @(posedge clk_solve);
        #2 rst_solve_n = 1'b1;
        wait_steps(3);
        torn_allowed = 1'b0;
        start_record(1'b1, 0, 0, 0, 0);
        wait_steps(6);
        expect_register(STALE_STEPS, 4, "STALE_STEPS after a solve reset");
        read_register(STATUS, value);
        if (value[1:0] != ARMED && value[1:0] != TRIGGERED) fail($sformatf("status after the solve reset %0h", value));

        // a mem reset clears it
        #3.3 rst_mem_n = 1'b0;
        repeat (20) @(posedge clk_mem);
        #1 rst_mem_n = 1'b1;
        expect_register(STALE_STEPS, 0, "STALE_STEPS after a mem reset");
        repeat (60) @(posedge clk_mem);
        table_now = '{default: '0};
        channels_pending = 1'b1;
        wait (!channels_pending);
        start_record(1'b1, 0, 0, 0, 0);
        wait_steps(4);
        // a lane that starts and misses its first commit is not stale
        @(posedge clk_solve iff solve_phase == 7'd5);
        stall_first[4] = window;
        stall_count[4] = 1;
        lane_halted[4] = 1'b0;
        wait_steps(6);
        expect_register(STALE_STEPS, 0, "STALE_STEPS with a lane that missed its first commit");
        @(posedge clk_solve iff solve_phase == 7'd5);
        stall_first[4] = window + 1;
        wait_steps(6);
        expect_register(STALE_STEPS, 1, "STALE_STEPS after the mem reset");
        write_register(CONTROL, 32'h2);
        wait_state(STOPPED, 5);
        read_count(count);
        check_ring(0, count / 4, ring_window(0));
    endtask

    // ========================================================================
    // Main
    // ========================================================================
    initial begin
        string blocks_path;
        if (!$value$plusargs("test=%s", test_name)) test_name = "single";
        if (!$value$plusargs("blocks=%s", blocks_path)) blocks_path = "blocks.txt";
        blocks_file = $fopen(blocks_path, "w");
        for (int word = 0; word < RING_WORDS; word++) sdram[word] = 16'hDEAD;
        table_now = '{default: '0};

        repeat (5) @(posedge clk_solve);
        rst_solve_n = 1'b1;
        #3 rst_mem_n = 1'b1;
        repeat (100) @(posedge clk_mem);
        channels_pending = 1'b1;
        wait (!channels_pending);

        case (test_name)
            "single":      test_single();
            "continuous":  test_continuous();
            "blocks":      test_blocks();
            "mem_reset":   test_mem_reset();
            "solve_reset": test_solve_reset();
            "overflow":    test_overflow();
            "stale":       test_stale();
            default:       fail({"unknown test ", test_name});
        endcase

        $fclose(blocks_file);
        $display("%0d write and %0d read requests", write_requests, read_requests);
        if (errors == 0) $display("PASS tb_capture %s", test_name);
        else             $display("FAIL tb_capture %s: %0d errors", test_name, errors);
        $finish;
    end

    initial begin
        #50ms;
        $display("FAIL tb_capture %s: time limit", test_name);
        $finish;
    end

endmodule
