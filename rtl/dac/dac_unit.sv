// ============================================================================
// dac_unit.sv  Scaling and serial frames of six DAC channels
// ============================================================================

module dac_unit #(
    parameter int CHANNELS    = 6,
    parameter int SOURCES     = 24,
    parameter int FIRST       = 0,
    parameter int FRAME_PHASE = 9,
    parameter bit IN_IO_CELL  = 1'b1
) (
    input  logic        clk,
    input  logic        rst_n,

    // crossed lane outputs
    input  logic [17:0] crossed_value [SOURCES],
    input  logic        crossed_strobe,

    // channel settings, written and read by the register port
    input  logic        sweeping,
    input  logic        setting_write,
    input  logic [2:0]  setting_fields,
    input  logic [2:0]  setting_channel,
    input  logic [4:0]  setting_source,
    input  logic [17:0] setting_gain,
    input  logic [15:0] setting_offset,
    input  logic        setting_read,
    output logic [4:0]  held_source,
    output logic [17:0] held_gain,
    output logic [15:0] held_offset,
    output logic [15:0] held_word,
    output logic        settings_busy,

    // step timing
    input  logic [6:0]  mem_phase,
    input  logic        frame_enable,

    // status
    output logic        frame_start,
    output logic        frame_stale,

    // pins
    output logic [CHANNELS-1:0] dac_data,
    output logic        dac_sclk,
    output logic        dac_cs_n,
    output logic        dac_ldac_n
);

    localparam int LAST = CHANNELS - 1;

    // (p + 2**17) >> 18 is p >> 18 plus bit 17 of p. Bit 17 enters both
    // operands below the sum, so it becomes the carry into bit 1 and the
    // rounding and the offset need one 23-bit adder. upper is p[35:17].
    function automatic logic signed [21:0] offset_sum(input logic signed [18:0] upper,
                                                      input logic signed [15:0] offset);
        logic signed [22:0] sum;
        sum = {{4{upper[18]}}, upper} + {{6{offset[15]}}, offset, upper[0]};
        return 22'(sum >>> 1);
    endfunction

    // in range exactly when bits 21 to 15 agree
    function automatic logic [15:0] clamp_word(input logic signed [21:0] value);
        if (value[21:15] == 7'h00 || value[21:15] == 7'h7F) return {~value[15], value[14:0]};
        else if (value[21])                                return 16'h0000;
        else                                               return 16'hFFFF;
    endfunction

    // ------------------------------------------------------------------------
    // Channel settings in LUT RAM
    // ------------------------------------------------------------------------
    // The memories have no reset, so the register port sweeps the reset
    // values into every channel after a reset. The source index is
    // lane * 4 + output.
    logic [4:0]  source_memory [CHANNELS];
    logic [17:0] gain_memory   [CHANNELS];
    logic [15:0] offset_memory [CHANNELS];
    logic [15:0] word_memory   [CHANNELS];
    logic [4:0]  write_source;

    assign write_source = sweeping ? 5'(FIRST + 32'(setting_channel)) : setting_source;

    always_ff @(posedge clk) begin
        if (setting_write && setting_fields[0]) source_memory[setting_channel] <= write_source;
        if (setting_write && setting_fields[1]) gain_memory[setting_channel]   <= setting_gain;
        if (setting_write && setting_fields[2]) offset_memory[setting_channel] <= setting_offset;
    end

    // ------------------------------------------------------------------------
    // Scaling on one multiplier
    // ------------------------------------------------------------------------
    // One channel enters per cycle from the strobe on, and the last word is
    // loaded into the frame registers eight cycles after the strobe. The
    // settings of channel 0 are read on every idle cycle, so the strobe
    // cycle already has them.
    logic               issuing;
    logic [2:0]         issue_channel;
    logic               issue;
    logic [2:0]         read_channel;
    logic [4:0]         read_source;
    logic [17:0]        read_gain;
    logic [15:0]        read_offset;
    logic [SOURCES-1:0] entry_select;
    logic [17:0]        entry_gain;
    logic [15:0]        entry_offset;

    assign issue         = crossed_strobe | issuing;
    assign settings_busy = issue | sweeping;

    always_comb begin
        if (crossed_strobe)                                 read_channel = 3'd1;
        else if (issuing && issue_channel != 3'(LAST))      read_channel = issue_channel + 3'd1;
        else if (setting_read && !issuing)                  read_channel = setting_channel;
        else                                                read_channel = 3'd0;
    end

    assign read_source = source_memory[read_channel];
    assign read_gain   = gain_memory[read_channel];
    assign read_offset = offset_memory[read_channel];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing       <= 1'b0;
            issue_channel <= '0;
        end else if (crossed_strobe && !sweeping) begin
            issuing       <= 1'b1;
            issue_channel <= 3'd1;
        end else if (issuing) begin
            issuing       <= (issue_channel != 3'(LAST));
            issue_channel <= issue_channel + 3'd1;
        end
    end

    // A host read takes the read port for one cycle, so channel 0 is read
    // again on the next idle cycle. The register port reads only while
    // settings_busy is low.
    always_ff @(posedge clk) begin
        if (!setting_read || issue) begin
            for (int index = 0; index < SOURCES; index++) entry_select[index] <= (read_source == 5'(index));
            entry_gain   <= read_gain;
            entry_offset <= read_offset;
        end
        if (setting_read) begin
            held_source <= read_source;
            held_gain   <= read_gain;
            held_offset <= read_offset;
            held_word   <= word_memory[read_channel];
        end
    end

    logic               valid_a;
    logic [2:0]         channel_a;
    logic signed [17:0] operand_a;
    logic signed [17:0] gain_a;
    logic signed [15:0] offset_a;
    logic               valid_b;
    logic [2:0]         channel_b;
    logic signed [18:0] product_b;
    logic signed [15:0] offset_b;
    logic               valid_c;
    logic [2:0]         channel_c;
    logic signed [21:0] value_c;
    logic [15:0]        word_c;

    // The source is decoded one-hot a cycle ahead, so the 24-way select is
    // an AND-OR, which takes fewer LUTs than a binary multiplexer. Lanes 6
    // and 7 match no source and give zero.
    logic [17:0] selected;

    always_comb begin
        selected = '0;
        for (int index = 0; index < SOURCES; index++)
            selected = selected | (crossed_value[index] & {18{entry_select[index]}});
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_a <= 1'b0;
            valid_b <= 1'b0;
            valid_c <= 1'b0;
        end else begin
            valid_a <= issue & ~sweeping;
            valid_b <= valid_a;
            valid_c <= valid_b;
        end
    end

    always_ff @(posedge clk) begin
        channel_a <= crossed_strobe ? 3'd0 : issue_channel;
        operand_a <= selected;
        gain_a    <= entry_gain;
        offset_a  <= entry_offset;

        channel_b <= channel_a;
        product_b <= 19'((36'(operand_a) * 36'(gain_a)) >>> 17);
        offset_b  <= offset_a;

        channel_c <= channel_b;
        value_c   <= offset_sum(product_b, offset_b);
    end

    // The sweep writes the reset word through the clamp, which has a LUT
    // input to spare on every bit.
    assign word_c = sweeping ? 16'h8000 : clamp_word(value_c);

    always_ff @(posedge clk) begin
        if (sweeping || valid_c) word_memory[sweeping ? setting_channel : channel_c] <= word_c;
    end

    // ------------------------------------------------------------------------
    // Commit
    // ------------------------------------------------------------------------
    // The words wait in work registers until the last one is scaled, and
    // all six enter the frame registers together. A commit that meets a
    // running frame waits for its end, so a frame never mixes two steps.
    logic [15:0] work [CHANNELS];
    logic        last_word;
    logic        commit_due;
    logic        commit_waiting;
    logic        commit;
    logic        committed;
    logic        framing;

    assign last_word  = valid_c & (channel_c == 3'(LAST));
    assign commit_due = last_word | commit_waiting;
    assign commit     = commit_due & ~framing & ~frame_start;

    always_ff @(posedge clk) begin
        if (valid_c) work[channel_c] <= word_c;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_waiting <= 1'b0;
            committed      <= 1'b0;
        end else begin
            commit_waiting <= commit_due & ~commit;
            if (commit)           committed <= 1'b1;
            else if (frame_start) committed <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Frame
    // ------------------------------------------------------------------------
    // Cycle 0 lowers chip select with bit 15. The serial clock is bit 0 of
    // the frame cycle, so it rises on odd cycles 1 to 31, and data moves only
    // on even cycles, half a serial period away from every rising edge.
    // Chip select rises on cycle 32 and the load line is low on 33 and 34.
    // The frame words stay in place and a one-hot bit select walks down
    // them, so a frame that finds no new commit sends the same words again.
    logic [5:0]  frame_cycle;
    logic [15:0] frame_word [CHANNELS];
    logic [15:0] bit_select;
    logic [6:0]  frame_phase_now;

    assign frame_phase_now = 7'(FRAME_PHASE);
    assign frame_start     = frame_enable & (mem_phase == frame_phase_now);
    assign frame_stale     = frame_start & ~committed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_cycle <= '0;
            framing     <= 1'b0;
            bit_select  <= 16'h8000;
        end else if (frame_start) begin
            framing     <= 1'b1;
            frame_cycle <= 6'd1;
        end else if (framing) begin
            frame_cycle <= frame_cycle + 6'd1;
            if (frame_cycle[0] && frame_cycle <= 6'd29) bit_select <= bit_select >> 1;
            if (frame_cycle == 6'd35) begin
                framing    <= 1'b0;
                bit_select <= 16'h8000;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int channel = 0; channel < CHANNELS; channel++) frame_word[channel] <= 16'h8000;
        end else if (commit) begin
            for (int channel = 0; channel < LAST; channel++) frame_word[channel] <= work[channel];
            frame_word[LAST] <= last_word ? word_c : work[LAST];
        end
    end

    // The pin values come from fabric state only, because an output
    // register in an I/O cell has no path back into the fabric.
    logic [CHANNELS-1:0] data_next;
    logic                sclk_next;
    logic                cs_n_next;
    logic                ldac_n_next;

    for (genvar channel = 0; channel < CHANNELS; channel++) begin : bits
        assign data_next[channel] = (frame_start | framing) & (|(frame_word[channel] & bit_select));
    end

    assign sclk_next   = framing & frame_cycle[0] & (frame_cycle <= 6'd31);
    assign cs_n_next   = ~(frame_start | (framing & (frame_cycle <= 6'd31)));
    assign ldac_n_next = ~(framing & (frame_cycle == 6'd33 || frame_cycle == 6'd34));

    // output registers, placed in the I/O cells
    localparam logic [CHANNELS+2:0] IDLE = {2'b11, {(CHANNELS+1){1'b0}}};

    logic [CHANNELS+2:0] pins_next;
    logic [CHANNELS+2:0] pins;

    assign pins_next = {ldac_n_next, cs_n_next, sclk_next, data_next};

    if (IN_IO_CELL) begin : io_cell
        (* syn_useioff *) logic [CHANNELS+2:0] pin_register;
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) pin_register <= IDLE;
            else        pin_register <= pins_next;
        end
        assign pins = pin_register;
    end else begin : fabric
        logic [CHANNELS+2:0] pin_register;
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) pin_register <= IDLE;
            else        pin_register <= pins_next;
        end
        assign pins = pin_register;
    end

    assign dac_data   = pins[CHANNELS-1:0];
    assign dac_sclk   = pins[CHANNELS];
    assign dac_cs_n   = pins[CHANNELS+1];
    assign dac_ldac_n = pins[CHANNELS+2];

endmodule
