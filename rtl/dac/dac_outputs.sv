// ============================================================================
// dac_outputs.sv  Region 0x30: DAC channels, units and frame status
// ============================================================================

module dac_outputs #(
    parameter int UNITS       = 4,
    parameter int FRAME_PHASE = 6,
    parameter bit IN_IO_CELL  = 1'b1
) (
    input  logic        clk,
    input  logic        rst_n,

    // register port
    input  logic        reg_request,
    input  logic        reg_write,
    input  logic [23:0] reg_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] reg_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        reg_done,
    output logic [7:0]  reg_status,
    output logic [31:0] reg_read_data,

    // crossed lane outputs
    input  logic [17:0] crossed_value [24],
    input  logic        crossed_strobe,

    // step timing
    input  logic [6:0]  mem_phase,
    input  logic        mem_aligned,
    input  logic        mem_mismatch,
    input  logic        mem_realigned,
    input  logic        mem_sample_down,

    // pins
    output logic [23:0] dac_data,
    output logic [3:0]  dac_sclk,
    output logic        dac_cs_n,
    output logic        dac_ldac_n
);

    localparam int CHANNELS = 6 * UNITS;

    localparam logic [7:0] STATUS_OK          = 8'h00;
    localparam logic [7:0] STATUS_BAD_ADDRESS = 8'h02;
    localparam logic [7:0] STATUS_READ_ONLY   = 8'h03;

    function automatic logic [31:0] increment(input logic [31:0] count);
        return (count == 32'hFFFF_FFFF) ? count : count + 32'd1;
    endfunction

    // ------------------------------------------------------------------------
    // Channel settings
    // ------------------------------------------------------------------------
    // channel_source is the crossed output index, lane * 4 + output.
    logic [CHANNELS-1:0][4:0]  channel_source;
    logic [CHANNELS-1:0][17:0] channel_gain;
    logic [CHANNELS-1:0][15:0] channel_offset;
    logic [CHANNELS-1:0][15:0] channel_word;

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------
    logic [UNITS-1:0] frame_start;
    logic [UNITS-1:0] frame_stale;
    logic [UNITS-1:0] unit_cs_n;
    logic [UNITS-1:0] unit_ldac_n;

    for (genvar unit = 0; unit < UNITS; unit++) begin : units
        dac_unit #(.FRAME_PHASE(FRAME_PHASE), .IN_IO_CELL(IN_IO_CELL)) serializer (
            .clk            (clk),
            .rst_n          (rst_n),
            .crossed_value  (crossed_value),
            .crossed_strobe (crossed_strobe),
            .channel_source (channel_source[6*unit +: 6]),
            .channel_gain   (channel_gain[6*unit +: 6]),
            .channel_offset (channel_offset[6*unit +: 6]),
            .mem_phase      (mem_phase),
            .frame_enable   (mem_aligned),
            .ready_word     (channel_word[6*unit +: 6]),
            .frame_start    (frame_start[unit]),
            .frame_stale    (frame_stale[unit]),
            .dac_data       (dac_data[6*unit +: 6]),
            .dac_sclk       (dac_sclk[unit]),
            .dac_cs_n       (unit_cs_n[unit]),
            .dac_ldac_n     (unit_ldac_n[unit])
        );
    end

    // Unit 0 owns the shared chip select and load line. The other units run
    // the same frame counter from the same phase, so their copies are equal
    // and are left unconnected.
    assign dac_cs_n   = unit_cs_n[0];
    assign dac_ldac_n = unit_ldac_n[0];

    /* verilator lint_off UNUSEDSIGNAL */
    logic [UNITS-1:0] unused_shared;
    assign unused_shared = {unit_cs_n[UNITS-1:1], 1'b0} | {unit_ldac_n[UNITS-1:1], 1'b0} |
                           {frame_start[UNITS-1:1], 1'b0} | {frame_stale[UNITS-1:1], 1'b0};
    /* verilator lint_on UNUSEDSIGNAL */

    // ------------------------------------------------------------------------
    // Counters and status
    // ------------------------------------------------------------------------
    logic [31:0] step_mismatch;
    logic [31:0] realignments;
    logic [31:0] stale_frames;
    logic [31:0] frames;
    logic        mismatch_seen;
    logic        reset_seen;
    logic        aligned_before;
    logic        counter_clear;
    logic        status_clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_mismatch   <= '0;
            realignments    <= '0;
            stale_frames    <= '0;
            frames          <= '0;
            mismatch_seen   <= 1'b0;
            reset_seen      <= 1'b0;
            aligned_before  <= 1'b0;
        end else begin
            if (counter_clear) begin
                step_mismatch <= '0;
                realignments  <= '0;
                stale_frames  <= '0;
                frames        <= '0;
            end else begin
                if (mem_mismatch)   step_mismatch <= increment(step_mismatch);
                if (mem_realigned)  realignments  <= increment(realignments);
                if (frame_stale[0]) stale_frames  <= increment(stale_frames);
                if (frame_start[0]) frames        <= increment(frames);
            end

            if (mem_realigned) aligned_before <= 1'b1;

            if (status_clear) begin
                mismatch_seen <= 1'b0;
                reset_seen    <= 1'b0;
            end else begin
                if (mem_mismatch)                     mismatch_seen <= 1'b1;
                if (mem_realigned && aligned_before) reset_seen    <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------
    logic        pending;
    logic        selecting;
    logic        held_write;
    logic [23:0] held_address;
    logic [17:0] held_data;
    logic [4:0]  channel;
    logic        is_channel;
    logic        is_status;
    logic [31:0] channel_read;
    logic [31:0] status_read;

    assign channel    = held_address[8:4];
    assign is_channel = (held_address[23:9] == '0) && (32'(channel) < CHANNELS) && (held_address[1:0] == 2'b00);
    assign is_status  = (held_address[23:5] == 19'h00020) && (held_address[4:2] <= 3'd5) &&
                        (held_address[1:0] == 2'b00);

    // The channel fields are selected into registers one cycle before the
    // answer, because the 24-way multiplexer and the field select do not
    // fit in one mem cycle together.
    logic [4:0]  read_source;
    logic [17:0] read_gain;
    logic [15:0] read_offset;
    logic [15:0] read_word;

    always_ff @(posedge clk) begin
        read_source <= channel_source[channel];
        read_gain   <= channel_gain[channel];
        read_offset <= channel_offset[channel];
        read_word   <= channel_word[channel];
    end

    always_comb begin
        case (held_address[3:2])
            2'd0:    channel_read = {26'd0, read_source[1:0], 1'b0, read_source[4:2]};
            2'd1:    channel_read = {{14{read_gain[17]}}, read_gain};
            2'd2:    channel_read = {{16{read_offset[15]}}, read_offset};
            default: channel_read = {16'd0, read_word};
        endcase
        case (held_address[4:2])
            3'd0:    status_read = {28'd0, reset_seen, mismatch_seen, mem_sample_down, mem_aligned};
            3'd1:    status_read = '0;
            3'd2:    status_read = step_mismatch;
            3'd3:    status_read = realignments;
            3'd4:    status_read = stale_frames;
            default: status_read = frames;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending       <= 1'b0;
            selecting     <= 1'b0;
            held_write    <= 1'b0;
            held_address  <= '0;
            held_data     <= '0;
            reg_done      <= 1'b0;
            reg_status    <= STATUS_OK;
            reg_read_data <= '0;
            counter_clear <= 1'b0;
            status_clear  <= 1'b0;
            for (int index = 0; index < CHANNELS; index++) begin
                channel_source[index] <= 5'(index);
                channel_gain[index]   <= 18'h1_0000;
                channel_offset[index] <= '0;
            end
        end else begin
            reg_done      <= 1'b0;
            counter_clear <= 1'b0;
            status_clear  <= 1'b0;

            selecting <= 1'b0;
            if (reg_request) begin
                selecting    <= 1'b1;
                held_write   <= reg_write;
                held_address <= reg_address;
                held_data    <= reg_write_data[17:0];
            end else if (selecting) begin
                pending       <= 1'b1;
            end else if (pending) begin
                pending       <= 1'b0;
                reg_done      <= 1'b1;
                reg_status    <= STATUS_OK;
                reg_read_data <= '0;
                if (is_channel) begin
                    if (!held_write) begin
                        reg_read_data <= channel_read;
                    end else begin
                        case (held_address[3:2])
                            2'd0:    channel_source[channel] <= {held_data[2:0], held_data[5:4]};
                            2'd1:    channel_gain[channel]   <= held_data[17:0];
                            2'd2:    channel_offset[channel] <= held_data[15:0];
                            default: reg_status              <= STATUS_READ_ONLY;
                        endcase
                    end
                end else if (is_status) begin
                    if (!held_write) begin
                        reg_read_data <= status_read;
                    end else if (held_address[4:2] == 3'd1) begin
                        counter_clear <= held_data[0];
                        status_clear  <= held_data[1];
                    end else begin
                        reg_status <= STATUS_READ_ONLY;
                    end
                end else begin
                    reg_status <= STATUS_BAD_ADDRESS;
                end
            end
        end
    end

endmodule
