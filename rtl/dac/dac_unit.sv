// ============================================================================
// dac_unit.sv  Scaling datapath and data pins of six DAC channels
// ============================================================================

module dac_unit #(
    parameter int CHANNELS    = 6,
    parameter int SOURCES     = 24,
    parameter int FIRST       = 0,
    parameter bit IN_IO_CELL  = 1'b1
) (
    input  logic        clk,
    input  logic        rst_n,

    // crossed lane outputs
    input  logic [17:0] crossed_value [SOURCES],

    // channel settings, written and read by the register port
    input  logic        sweeping,
    input  logic        setting_write,
    input  logic [2:0]  setting_fields,
    input  logic [2:0]  setting_channel,
    input  logic [4:0]  setting_source,
    input  logic [17:0] setting_gain,
    input  logic [15:0] setting_offset,
    input  logic        setting_read,
    input  logic [3:0]  read_fields,
    output logic [17:0] read_gain,
    output logic [31:0] read_data,

    // scaling and frame control, shared by the units
    input  logic [2:0]          read_channel,
    input  logic [2:0]          gain_channel,
    input  logic                entry_load,
    input  logic [CHANNELS-1:0] work_load,
    input  logic                word_write,
    input  logic [2:0]          word_channel,
    input  logic                commit,
    input  logic                data_enable,
    input  logic [15:0]         bit_select,
    input  logic                sclk_next,

    // pins
    output logic [CHANNELS-1:0] dac_data,
    output logic                dac_sclk
);

    // (p + 2**17) >> 18 is p >> 18 plus bit 17 of p. Bit 17 enters both
    // operands below the sum, so the rounding and the offset need one adder.
    // upper is p[35:17], so the sum fits 19 bits and the value 18, which is
    // in range exactly when its bits 17 to 15 agree.
    function automatic logic [15:0] scaled_word(input logic signed [18:0] upper,
                                                input logic signed [15:0] offset);
        logic signed [18:0] sum;
        logic signed [17:0] value;
        sum   = upper + {{2{offset[15]}}, offset, upper[0]};
        value = 18'(sum >>> 1);
        if (value[17:15] == 3'b000 || value[17:15] == 3'b111) return {~value[15], value[14:0]};
        else if (value[17])                                    return 16'h0000;
        else                                                   return 16'hFFFF;
    endfunction

    // ------------------------------------------------------------------------
    // Channel settings in LUT RAM
    // ------------------------------------------------------------------------
    // The memories have no reset, so the register port sweeps the reset
    // values into every channel after a reset. The source index is
    // lane * 4 + output.
    logic [4:0]  source_memory [CHANNELS];
    logic [15:0] offset_memory [CHANNELS];
    logic [15:0] word_memory   [CHANNELS];
    logic [4:0]  write_source;

    assign write_source = sweeping ? 5'(FIRST + 32'(setting_channel)) : setting_source;

    always_ff @(posedge clk) begin
        if (setting_write && setting_fields[0]) source_memory[setting_channel] <= write_source;
        if (setting_write && setting_fields[2]) offset_memory[setting_channel] <= setting_offset;
    end

    logic [4:0]  read_source;
    logic [15:0] read_offset;

    assign read_source = source_memory[read_channel];
    assign read_offset = offset_memory[read_channel];

    // ------------------------------------------------------------------------
    // Gains in block RAM
    // ------------------------------------------------------------------------
    // The scaling port reads the gain of the channel about to enter, channel
    // 0 on idle cycles, and the register port serves host access and the
    // sweep. The scaling read skips the cycle of a host gain write, so the
    // ports meet on one address only in the sweep, whose reads are unused,
    // and a strobe in the next cycle still scales with the old gain.
    (* ram_style = "block", no_rw_check *) logic [17:0] gain_memory [CHANNELS];
    logic [17:0] entry_gain;
    logic [17:0] held_gain;
    logic        gain_write;

    assign gain_write = setting_write & setting_fields[1];

`ifdef GAIN_COLLISION_CHECK
    int sweep_collisions;

    initial sweep_collisions = 0;
    final $display("%m: %0d gain RAM collisions in the reset sweep", sweep_collisions);
`endif

    always_ff @(posedge clk) begin
        if (!gain_write || sweeping) begin
            entry_gain <= gain_memory[gain_channel];
`ifdef GAIN_COLLISION_CHECK
            // The block RAM leaves the read of a word written in the same
            // cycle undefined, so simulation reads a random word there.
            if (gain_write && gain_channel == setting_channel) begin
                entry_gain <= 18'($urandom());
                if (sweeping) sweep_collisions <= sweep_collisions + 1;
                else          $error("gain RAM collision on channel %0d outside the reset sweep", gain_channel);
            end
`endif
        end
    end

    // The register port reads zero after every cycle without a write or a
    // host read of this gain, through the reset of the output latch. It
    // holds in the sweep, so a read cut by a reset leaves its value there.
    always_ff @(posedge clk) begin
        if (gain_write)                          gain_memory[setting_channel] <= setting_gain;
        else if (setting_read && read_fields[1]) held_gain <= gain_memory[setting_channel];
        else                                     held_gain <= '0;
    end

    assign read_gain = held_gain;

    // ------------------------------------------------------------------------
    // Register read
    // ------------------------------------------------------------------------
    // Every field is zero except in the cycle after a host read of it, so
    // the register port ORs the units together.
    logic [4:0]  held_source;
    logic [15:0] held_offset;
    logic [15:0] held_word;

    always_ff @(posedge clk) begin
        held_source <= (setting_read && read_fields[0]) ? read_source : '0;
        held_offset <= (setting_read && read_fields[2]) ? read_offset : '0;
        held_word   <= (setting_read && read_fields[3]) ? word_memory[read_channel] : '0;
    end

    assign read_data = {26'd0, held_source[1:0], 1'b0, held_source[4:2]} |
                       {{16{held_offset[15]}}, held_offset} |
                       {16'd0, held_word};

    // ------------------------------------------------------------------------
    // Scaling on one multiplier
    // ------------------------------------------------------------------------
    logic [SOURCES-1:0] entry_select;
    logic [15:0]        entry_offset;

    always_ff @(posedge clk) begin
        if (entry_load) begin
            for (int index = 0; index < SOURCES; index++) entry_select[index] <= (read_source == 5'(index));
            entry_offset <= read_offset;
        end
    end

    // The source is decoded one-hot a cycle ahead, so the 24-way select is
    // an AND-OR, which takes fewer LUTs than a binary multiplexer. Lanes 6
    // and 7 match no source and give zero.
    logic [17:0] selected;

    always_comb begin
        selected = '0;
        for (int index = 0; index < SOURCES; index++)
            selected = selected | (crossed_value[index] & {18{entry_select[index]}});
    end

    logic signed [17:0] operand_a;
    logic signed [17:0] gain_a;
    logic signed [15:0] offset_a;
    logic signed [18:0] product_b;
    logic signed [15:0] offset_b;
    logic [15:0]        word_b;
    logic [15:0]        word_c;

    always_ff @(posedge clk) begin
        operand_a <= selected;
        gain_a    <= entry_gain;
        offset_a  <= entry_offset;

        product_b <= 19'((36'(operand_a) * 36'(gain_a)) >>> 17);
        offset_b  <= offset_a;
    end

    // The sweep writes the reset word through the clamp, which has a LUT
    // input to spare on every bit.
    assign word_b = sweeping ? 16'h8000 : scaled_word(product_b, offset_b);

    // word_c starts at the reset word, so the first cycle of the sweep
    // already writes it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) word_c <= 16'h8000;
        else        word_c <= word_b;
    end

    always_ff @(posedge clk) begin
        if (word_write) word_memory[word_channel] <= word_c;
    end

    // ------------------------------------------------------------------------
    // Commit and frame words
    // ------------------------------------------------------------------------
    logic [15:0] work       [CHANNELS];
    logic [15:0] frame_word [CHANNELS];

    always_ff @(posedge clk) begin
        for (int channel = 0; channel < CHANNELS; channel++)
            if (work_load[channel]) work[channel] <= word_b;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int channel = 0; channel < CHANNELS; channel++) frame_word[channel] <= 16'h8000;
        end else if (commit) begin
            for (int channel = 0; channel < CHANNELS - 1; channel++) frame_word[channel] <= work[channel];
            // the last channel commits in the cycle that loads its work register
            frame_word[CHANNELS-1] <= work_load[CHANNELS-1] ? word_b : work[CHANNELS-1];
        end
    end

    // ------------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------------
    // The pin values come from fabric state only, because an output
    // register in an I/O cell has no path back into the fabric.
    logic [CHANNELS-1:0] data_next;

    for (genvar channel = 0; channel < CHANNELS; channel++) begin : bits
        assign data_next[channel] = data_enable & (|(frame_word[channel] & bit_select));
    end

    // Output registers, placed in the I/O cells. Every unit takes the same
    // serial clock value, so the registers are kept, or yosys merges the
    // four serial clock registers into one that no I/O cell can hold.
    logic [CHANNELS:0] pins_next;
    logic [CHANNELS:0] pins;

    assign pins_next = {sclk_next, data_next};

    if (IN_IO_CELL) begin : io_cell
        (* syn_useioff *) logic [CHANNELS:0] pin_register;
        (* keep *) always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) pin_register <= '0;
            else        pin_register <= pins_next;
        end
        assign pins = pin_register;
    end else begin : fabric
        logic [CHANNELS:0] pin_register;
        (* keep *) always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) pin_register <= '0;
            else        pin_register <= pins_next;
        end
        assign pins = pin_register;
    end

    assign dac_data = pins[CHANNELS-1:0];
    assign dac_sclk = pins[CHANNELS];

endmodule
