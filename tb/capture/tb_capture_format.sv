// ============================================================================
// tb_capture_format.sv  Channel formats of the capture sampler
// ============================================================================

`timescale 1ns/1ps

module tb_capture_format;

    localparam int STEPS = 3000;

    logic clk   = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    int errors = 0;
    int checked = 0;
    int saturated = 0;
    bit seen [2][64];

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) $display("ERROR %0t ns: %s", $time, message);
    endtask

    // ========================================================================
    // Design under test
    // ========================================================================
    logic        snapshot_strobe = 1'b0;
    logic        read_enable;
    logic [2:0]  read_lane;
    logic [5:0]  read_index;
    logic [35:0] read_value = '0;
    logic        load_write = 1'b0;
    logic [4:0]  load_channel = '0;
    logic [15:0] load_setting = '0;
    logic        word_valid;
    logic [15:0] word;
    logic        info_valid;
    logic [33:0] info;

    /* verilator lint_off PINCONNECTEMPTY */
    capture_sampler #(.LANES(6)) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .snapshot_strobe (snapshot_strobe),
        .snapshot_window (16'd0),
        .snapshot_stale  (6'd0),
        .read_enable     (read_enable),
        .read_lane       (read_lane),
        .read_index      (read_index),
        .read_value      (read_value),
        .scope_trigger   (4'd0),
        .compare_hit     (24'd0),
        .monitor_strobe  (1'b0),
        .clk_mem         (clk),
        .load_write      (load_write),
        .load_channel    (load_channel),
        .load_setting    (load_setting),
        .trigger_setting (7'd0),
        .settings_epoch  (8'd0),
        .word_valid      (word_valid),
        .word            (word),
        .word_active     (1'b1),
        .info_valid      (info_valid),
        .info            (info),
        .info_ready      (1'b1)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // Reference
    // ========================================================================
    function automatic logic [15:0] expected_word(input logic [15:0] setting, input logic [35:0] value);
        int     amount;
        longint scaled;
        amount = int'(setting[15:10]);
        if (setting[9]) return 16'(value >> ((amount > 35) ? 35 : amount));
        scaled = longint'($signed(value)) >>> ((amount > 20) ? 20 : amount);
        if (scaled > 32767)  return 16'h7FFF;
        if (scaled < -32768) return 16'h8000;
        return 16'(scaled);
    endfunction

    // Values are sign-extended from a random width, so every shift meets
    // words just inside and just outside the 16-bit range.
    function automatic logic [35:0] random_value();
        int          width;
        logic [35:0] value;
        width = $urandom_range(1, 36);
        value = {$urandom(), $urandom()} & ((36'd1 << width) - 36'd1);
        if (value[width - 1] && $urandom_range(0, 1) == 1) value = value | ~((36'd1 << width) - 36'd1);
        return value;
    endfunction

    // ========================================================================
    // Snapshot port model, two cycles of read latency
    // ========================================================================
    logic [35:0] values [32];
    logic [15:0] table_copy [32];
    logic [35:0] pending;
    int          read_count = 0;

    always @(posedge clk) begin
        pending    <= read_enable ? values[read_count % 32] : 36'hX_XXXX_XXXX;
        read_value <= pending;
        if (read_enable) read_count <= read_count + 1;
    end

    logic [15:0] expected [$];

    always @(posedge clk) begin
        if (word_valid) begin
            if (expected.size() == 0) begin
                fail("word without a read");
            end else begin
                logic [15:0] want;
                want = expected.pop_front();
                checked++;
                if (want == 16'h7FFF || want == 16'h8000) saturated++;
                if (word !== want) fail($sformatf("word %04h, expected %04h", word, want));
            end
        end
    end

    // ========================================================================
    // Steps
    // ========================================================================
    task automatic load_table();
        for (int channel = 0; channel < 32; channel++) begin
            logic [15:0] setting;
            setting = 16'($urandom());
            if ($urandom_range(0, 3) == 0) setting[15:10] = 6'($urandom_range(18, 22));
            if ($urandom_range(0, 3) == 0) setting[15:10] = 6'($urandom_range(30, 37));
            table_copy[channel] = setting;
            @(negedge clk);
            load_write   = 1'b1;
            load_channel = 5'(channel);
            load_setting = setting;
        end
        @(negedge clk);
        load_write = 1'b0;
    endtask

    initial begin
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        repeat (4) @(posedge clk);
        for (int step = 0; step < STEPS; step++) begin
            load_table();
            for (int channel = 0; channel < 32; channel++) begin
                values[channel] = random_value();
                expected.push_back(expected_word(table_copy[channel], values[channel]));
                seen[table_copy[channel][9]][table_copy[channel][15:10]] = 1'b1;
            end
            @(negedge clk);
            snapshot_strobe = 1'b1;
            @(negedge clk);
            snapshot_strobe = 1'b0;
            repeat (50) @(negedge clk);
            if (expected.size() != 0) fail($sformatf("step %0d: %0d words missing", step, expected.size()));
            expected.delete();
        end
        if (checked != 32 * STEPS) fail($sformatf("%0d words checked of %0d", checked, 32 * STEPS));
        if (saturated < STEPS / 2) fail($sformatf("only %0d saturated words", saturated));
        for (int format = 0; format < 2; format++)
            for (int amount = 0; amount < 64; amount++)
                if (!seen[format][amount]) fail($sformatf("format %0d amount %0d not met", format, amount));
        $display("checked %0d words, %0d saturated", checked, saturated);
        if (errors == 0) $display("PASS tb_capture_format");
        else             $display("FAIL tb_capture_format, %0d errors", errors);
        $finish;
    end

endmodule
