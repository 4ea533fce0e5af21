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

            @(posedge clk) crossed_strobe <= 1'b1;
            @(posedge clk) crossed_strobe <= 1'b0;
            repeat (8) @(posedge clk);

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
