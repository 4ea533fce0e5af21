// ============================================================================
// tb_dac_scaling.sv  DAC word arithmetic and channel registers
// ============================================================================

`timescale 1ns/1ps

module tb_dac_scaling;

    localparam int CHANNELS = 24;
    localparam int ROUNDS   = 40;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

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
    logic [17:0] crossed_value [24];
    logic        crossed_strobe = 1'b0;
    logic [6:0]  mem_phase = '0;
    logic        mem_aligned = 1'b0;
    logic        mem_mismatch = 1'b0;
    logic        mem_realigned = 1'b0;
    logic        mem_sample_down = 1'b0;
    logic [23:0] dac_data;
    logic [3:0]  dac_sclk;
    logic        dac_cs_n;
    logic        dac_ldac_n;

    dac_outputs #(.IN_IO_CELL(1'b0)) dut (.*);

    // ------------------------------------------------------------------------
    // Reference word
    // ------------------------------------------------------------------------
    function automatic logic [15:0] expected_word(input logic signed [17:0] value, input logic signed [17:0] gain,
                                                  input logic signed [15:0] offset);
        longint scaled;
        longint sum;
        scaled = (longint'(value) * longint'(gain) + 64'sd131072) >>> 18;
        sum = scaled + longint'(offset);
        if (sum > 32767)  sum = 32767;
        if (sum < -32768) sum = -32768;
        return 16'(sum + 32768);
    endfunction

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------
    int errors = 0;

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
        cycles = 0;
        while (!reg_done) begin
            @(posedge clk);
            cycles++;
            if (cycles > 64) begin
                $display("no reg_done for address %h", address);
                errors++;
                break;
            end
        end
        result = reg_read_data;
        status = reg_status;
    endtask

    // ------------------------------------------------------------------------
    // Step counter and frame receiver
    // ------------------------------------------------------------------------
    bit          stepping = 1'b0;
    int          frames_seen = 0;
    int          bits_seen;
    logic [15:0] shifting    [CHANNELS];
    logic [15:0] frame_words [CHANNELS];
    logic [15:0] old_words   [CHANNELS];

    always @(posedge clk) if (stepping) mem_phase <= (mem_phase == 7'd99) ? 7'd0 : mem_phase + 7'd1;

    always @(negedge dac_cs_n) bits_seen = 0;

    always @(posedge dac_sclk[0]) if (!dac_cs_n) begin
        for (int channel = 0; channel < CHANNELS; channel++)
            shifting[channel] = {shifting[channel][14:0], dac_data[channel]};
        bits_seen++;
    end

    always @(posedge dac_cs_n) if (bits_seen == 16) begin
        frame_words = shifting;
        frames_seen++;
    end

    logic signed [17:0] gain   [CHANNELS];
    logic signed [15:0] offset [CHANNELS];
    logic [4:0]         source [CHANNELS];

    initial begin
        logic [31:0] result;
        logic [7:0]  status;
        int          clamped;

        clamped = 0;
        foreach (crossed_value[index]) crossed_value[index] = '0;
        repeat (3) @(posedge clk);
        rst_n = 1'b1;
        repeat (2) @(posedge clk);

        for (int round = 0; round < ROUNDS; round++) begin
            // corner settings in the first rounds, random ones after
            for (int channel = 0; channel < CHANNELS; channel++) begin
                source[channel] = 5'($urandom() % 24);
                case (round)
                    0:       begin gain[channel] = 18'sh1_0000;  offset[channel] = '0;        end
                    1:       begin gain[channel] = 18'sh1_FFFF;  offset[channel] = 16'sh7FFF; end
                    2:       begin gain[channel] = -18'sh2_0000; offset[channel] = -16'sh8000; end
                    3:       begin gain[channel] = 18'sh0_0001;  offset[channel] = -16'sd1;   end
                    default: begin gain[channel] = 18'($urandom()); offset[channel] = 16'($urandom()); end
                endcase
                access(1'b1, 24'(channel * 16 + 0), {26'd0, source[channel][1:0], 1'b0, 3'(source[channel] >> 2)},
                       result, status);
                access(1'b1, 24'(channel * 16 + 4), 32'(gain[channel]), result, status);
                access(1'b1, 24'(channel * 16 + 8), 32'(offset[channel]), result, status);
            end
            for (int index = 0; index < 24; index++) begin
                case (round)
                    1:       crossed_value[index] = 18'sh1_FFFF;
                    2:       crossed_value[index] = -18'sh2_0000 + 18'(index);
                    default: crossed_value[index] = 18'($urandom());
                endcase
            end

            // a register read meets the strobe at a different cycle in every
            // round, and must wait for the scaling without changing it
            fork
                begin
                    repeat (round % 5) @(posedge clk);
                    crossed_strobe <= 1'b1;
                    @(posedge clk) crossed_strobe <= 1'b0;
                end
                begin
                    logic [31:0] read_gain;
                    logic [7:0]  read_status;
                    access(1'b0, 24'((round % CHANNELS) * 16 + 4), '0, read_gain, read_status);
                    if (read_status != 8'h00 || read_gain !== 32'(gain[round % CHANNELS])) begin
                        $display("round %0d: GAIN read during the scaling gave %h", round, read_gain);
                        errors++;
                    end
                end
            join
            repeat (10) @(posedge clk);

            for (int channel = 0; channel < CHANNELS; channel++) begin
                logic [15:0] wanted;
                wanted = expected_word(crossed_value[source[channel]], gain[channel], offset[channel]);
                if (wanted == 16'hFFFF || wanted == 16'h0000) clamped++;
                access(1'b0, 24'(channel * 16 + 12), '0, result, status);
                if (status != 8'h00 || result !== {16'd0, wanted}) begin
                    $display("round %0d channel %0d: WORD %h status %h, expected %h (value %h gain %h offset %h)",
                             round, channel, result, status, wanted, crossed_value[source[channel]],
                             gain[channel], offset[channel]);
                    errors++;
                end
                access(1'b0, 24'(channel * 16 + 4), '0, result, status);
                if (result !== 32'(gain[channel])) begin
                    $display("round %0d channel %0d: GAIN reads %h", round, channel, result);
                    errors++;
                end
            end
        end

        // A strobe that lands just before a frame starts is scaled during
        // that frame. The frame must send the words before it, the next
        // frame the new ones.
        mem_aligned <= 1'b1;
        stepping    = 1'b1;
        wait (frames_seen == 1);
        for (int channel = 0; channel < CHANNELS; channel++) old_words[channel] = frame_words[channel];
        for (int index = 0; index < 24; index++) crossed_value[index] = 18'($urandom());
        wait (mem_phase == 7'(dut.FRAME_PHASE - 3));
        @(posedge clk) crossed_strobe <= 1'b1;
        @(posedge clk) crossed_strobe <= 1'b0;
        wait (frames_seen == 2);
        for (int channel = 0; channel < CHANNELS; channel++)
            if (frame_words[channel] !== old_words[channel]) begin
                $display("frame during the scaling: channel %0d sent %h, expected the old word %h", channel,
                         frame_words[channel], old_words[channel]);
                errors++;
            end
        wait (frames_seen == 3);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            logic [15:0] wanted;
            wanted = expected_word(crossed_value[source[channel]], gain[channel], offset[channel]);
            if (frame_words[channel] !== wanted) begin
                $display("frame after the scaling: channel %0d sent %h, expected %h", channel, frame_words[channel],
                         wanted);
                errors++;
            end
        end
        stepping    = 1'b0;
        mem_aligned <= 1'b0;

        // the counters saturate and clear
        // the preset is repeated over a whole scan, because a scan that read
        // the counter before the preset writes the old value back
        repeat (5) begin
            @(negedge clk);
            dut.counts[0] = 32'hFFFF_FFFE;
        end
        repeat (3) begin
            @(posedge clk) mem_mismatch <= 1'b1;
            @(posedge clk) mem_mismatch <= 1'b0;
            repeat (6) @(posedge clk);
        end
        access(1'b0, 24'h000408, '0, result, status);
        if (status != 8'h00 || result != 32'hFFFF_FFFF) begin
            $display("STEP_MISMATCH reads %h status %h, expected saturation", result, status);
            errors++;
        end
        access(1'b1, 24'h000404, 32'h1, result, status);
        access(1'b0, 24'h000408, '0, result, status);
        if (status != 8'h00 || result != 32'h0) begin
            $display("STEP_MISMATCH reads %h after the clear", result);
            errors++;
        end
        access(1'b0, 24'h000400, '0, result, status);
        if (result[2] !== 1'b1) begin
            $display("DAC_STATUS %h, mismatch not seen", result);
            errors++;
        end

        // a write to WORD is refused
        access(1'b1, 24'h00_000C, 32'h1234, result, status);
        if (status != 8'h03) begin
            $display("WORD write answered %h", status);
            errors++;
        end
        if (clamped == 0) begin
            $display("no clamped word was checked");
            errors++;
        end
        $display("%0d clamped words checked", clamped);
        $display("%s tb_dac_scaling", errors == 0 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
