// ============================================================================
// dac_unit.sv  Scaling and serial frames of six DAC channels
// ============================================================================

module dac_unit #(
    parameter int CHANNELS    = 6,
    parameter int SOURCES     = 24,
    parameter int FRAME_PHASE = 6,
    parameter bit IN_IO_CELL  = 1'b1
) (
    input  logic        clk,
    input  logic        rst_n,

    // crossed lane outputs
    input  logic [17:0] crossed_value [SOURCES],
    input  logic        crossed_strobe,

    // channel settings
    input  logic [CHANNELS-1:0][4:0]  channel_source,
    input  logic [CHANNELS-1:0][17:0] channel_gain,
    input  logic [CHANNELS-1:0][15:0] channel_offset,

    // step timing
    input  logic [6:0]  mem_phase,
    input  logic        frame_enable,

    // status
    output logic [CHANNELS-1:0][15:0] ready_word,
    output logic        frame_start,
    output logic        frame_stale,

    // pins
    output logic [CHANNELS-1:0] dac_data,
    output logic        dac_sclk,
    output logic        dac_cs_n,
    output logic        dac_ldac_n
);

    localparam int HALF = CHANNELS / 2;

    // (p + 2**17) >> 18 plus the offset is one sum, because the offset
    // lands above the rounding bits
    function automatic logic signed [21:0] offset_sum(input logic signed [35:0] product,
                                                      input logic signed [15:0] offset);
        logic signed [37:0] sum;
        sum = 38'(product) + {{4{offset[15]}}, offset, 18'h20000};
        return 22'(sum >>> 18);
    endfunction

    function automatic logic [15:0] clamp_word(input logic signed [21:0] value);
        if (value > 22'sd32767)       return 16'hFFFF;
        else if (value < -22'sd32768) return 16'h0000;
        else                          return {~value[15], value[14:0]};
    endfunction

    // ------------------------------------------------------------------------
    // Scaling on two multipliers
    // ------------------------------------------------------------------------
    // Channels c and c + 3 go through the two multipliers together, one pair
    // per cycle. All six words are committed in one cycle, five cycles after
    // the strobe, so a frame never mixes two steps.
    logic [1:0]         select_count;
    logic               select_active;
    logic [2:0]         select_pair;
    logic               active_1;
    logic [2:0]         pair_1;
    logic               active_2;
    logic [2:0]         pair_2;
    logic               active_3;
    logic [2:0]         pair_3;
    logic signed [17:0] operand_a;
    logic signed [17:0] operand_b;
    logic signed [17:0] gain_a;
    logic signed [17:0] gain_b;
    logic signed [15:0] offset_a_1;
    logic signed [15:0] offset_b_1;
    logic signed [15:0] offset_a_2;
    logic signed [15:0] offset_b_2;
    logic signed [35:0] product_a;
    logic signed [35:0] product_b;
    logic signed [21:0] value_a;
    logic signed [21:0] value_b;
    logic [15:0]        work [CHANNELS];
    logic [15:0]        word_a;
    logic [15:0]        word_b;
    logic               committed;

    logic [1:0] select_next;
    logic [4:0] source_a;
    logic [4:0] source_b;

    assign select_active = crossed_strobe | (select_count != 2'd0);
    assign select_pair   = crossed_strobe ? 3'd0 : {1'b0, select_count};

    always_comb begin
        if (crossed_strobe)                     select_next = 2'd1;
        else if (select_count == 2'(HALF - 1))  select_next = 2'd0;
        else if (select_count != 2'd0)          select_next = select_count + 2'd1;
        else                                    select_next = 2'd0;
    end

    // The source indices of the next pair are registered a cycle ahead, so
    // the 24-way operand multiplexer starts from a flop. Between strobes
    // they hold pair 0, which the next strobe selects.
    always_ff @(posedge clk) begin
        source_a <= channel_source[{1'b0, select_next}];
        source_b <= channel_source[{1'b0, select_next} + 3'(HALF)];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_count <= '0;
            active_1     <= 1'b0;
            pair_1       <= '0;
            active_2     <= 1'b0;
            pair_2       <= '0;
            active_3     <= 1'b0;
            pair_3       <= '0;
        end else begin
            select_count <= select_next;
            active_1 <= select_active;
            pair_1   <= select_pair;
            active_2 <= active_1;
            pair_2   <= pair_1;
            active_3 <= active_2;
            pair_3   <= pair_2;
        end
    end

    always_ff @(posedge clk) begin
        operand_a  <= (32'(source_a) < SOURCES) ? crossed_value[source_a] : 18'd0;
        operand_b  <= (32'(source_b) < SOURCES) ? crossed_value[source_b] : 18'd0;
        gain_a     <= channel_gain[select_pair];
        gain_b     <= channel_gain[select_pair + 3'(HALF)];
        offset_a_1 <= channel_offset[select_pair];
        offset_b_1 <= channel_offset[select_pair + 3'(HALF)];

        product_a  <= operand_a * gain_a;
        product_b  <= operand_b * gain_b;
        offset_a_2 <= offset_a_1;
        offset_b_2 <= offset_b_1;

        value_a    <= offset_sum(product_a, offset_a_2);
        value_b    <= offset_sum(product_b, offset_b_2);
    end

    assign word_a = clamp_word(value_a);
    assign word_b = clamp_word(value_b);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int channel = 0; channel < CHANNELS; channel++) begin
                work[channel]       <= 16'h8000;
                ready_word[channel] <= 16'h8000;
            end
            committed <= 1'b0;
        end else begin
            if (active_3) begin
                work[pair_3]                <= word_a;
                work[pair_3 + 3'(HALF)]     <= word_b;
            end
            if (active_3 && pair_3 == 3'(HALF - 1)) begin
                for (int channel = 0; channel < CHANNELS; channel++) begin
                    if (channel == HALF - 1)          ready_word[channel] <= word_a;
                    else if (channel == CHANNELS - 1) ready_word[channel] <= word_b;
                    else                              ready_word[channel] <= work[channel];
                end
                committed <= 1'b1;
            end else if (frame_start) begin
                committed <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame
    // ------------------------------------------------------------------------
    // Cycle 0 lowers chip select with bit 15. The serial clock is bit 0 of
    // the frame cycle, so it rises on odd cycles 1 to 31, and data moves only
    // on even cycles, half a serial period away from every rising edge.
    // Chip select rises on cycle 32 and the load line is low on 33 and 34.
    logic [5:0]  frame_cycle;
    logic        framing;
    logic [15:0] shift [CHANNELS];
    logic [6:0]  frame_phase_now;

    assign frame_phase_now = 7'(FRAME_PHASE);
    assign frame_start     = frame_enable & (mem_phase == frame_phase_now);
    assign frame_stale     = frame_start & ~committed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_cycle <= '0;
            framing     <= 1'b0;
            for (int channel = 0; channel < CHANNELS; channel++) shift[channel] <= '0;
        end else begin
            if (frame_start) begin
                framing     <= 1'b1;
                frame_cycle <= 6'd1;
                for (int channel = 0; channel < CHANNELS; channel++) shift[channel] <= ready_word[channel];
            end else if (framing) begin
                frame_cycle <= frame_cycle + 6'd1;
                if (frame_cycle == 6'd35) framing <= 1'b0;
                if (!frame_cycle[0] && frame_cycle <= 6'd30)
                    for (int channel = 0; channel < CHANNELS; channel++) shift[channel] <= shift[channel] << 1;
            end
        end
    end

    // The pin values come from fabric state only, because an output
    // register in an I/O cell has no path back into the fabric.
    logic [CHANNELS-1:0] data_next;
    logic                sclk_next;
    logic                cs_n_next;
    logic                ldac_n_next;
    logic                moving;

    assign moving = framing & ~frame_cycle[0] & (frame_cycle <= 6'd30);

    for (genvar channel = 0; channel < CHANNELS; channel++) begin : bits
        assign data_next[channel] = frame_start ? ready_word[channel][15] :
                                    moving      ? shift[channel][14] :
                                                  framing & shift[channel][15];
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
