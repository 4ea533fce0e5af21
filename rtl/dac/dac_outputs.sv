// ============================================================================
// dac_outputs.sv  Region 0x30: DAC channels, units and frame status
// ============================================================================

module dac_outputs #(
    parameter int UNITS       = 4,
    parameter int FRAME_PHASE = 8,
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

    // ------------------------------------------------------------------------
    // Reset sweep of the channel settings
    // ------------------------------------------------------------------------
    logic [2:0] sweep;
    logic       sweeping;

    assign sweeping = (sweep != 3'd6);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)        sweep <= '0;
        else if (sweeping) sweep <= sweep + 3'd1;
    end

    // ------------------------------------------------------------------------
    // Scaling control
    // ------------------------------------------------------------------------
    // Every unit scales its six channels in step, one channel per cycle from
    // the strobe on, and the last words are committed seven cycles after the
    // strobe. The settings of channel 0 are read on every idle cycle, so the
    // strobe cycle already has them.
    localparam int LAST = 5;

    logic        setting_read;
    logic [2:0]  setting_channel;
    logic        issuing;
    logic [2:0]  issue_channel;
    logic        issue;
    logic        settings_busy;
    logic [2:0]  read_channel;
    logic [2:0]  gain_channel;
    logic        entry_load;

    assign issue         = crossed_strobe | issuing;
    assign settings_busy = issue | sweeping;

    always_comb begin
        if (crossed_strobe)                            gain_channel = 3'd1;
        else if (issuing && issue_channel != 3'(LAST)) gain_channel = issue_channel + 3'd1;
        else                                           gain_channel = 3'd0;
    end

    // the LUT RAM settings share their read port with the register port
    assign read_channel = (setting_read && !issue) ? setting_channel : gain_channel;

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
    assign entry_load = ~setting_read | issue;

    // The operand, product and word stages follow the channel number. The
    // work register of a channel is written from the word stage's input and
    // the word memory from its output.
    logic       valid_a;
    logic       valid_b;
    logic       valid_c;
    logic [2:0] channel_a;
    logic [2:0] channel_b;
    logic [2:0] channel_c;
    logic [5:0] work_load;
    logic       word_write;
    logic [2:0] word_channel;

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
        channel_b <= channel_a;
        channel_c <= channel_b;
    end

    always_comb begin
        for (int channel = 0; channel < 6; channel++)
            work_load[channel] = valid_b & (channel_b == 3'(channel));
    end

    assign word_write   = sweeping | valid_c;
    assign word_channel = sweeping ? setting_channel : channel_c;

    // ------------------------------------------------------------------------
    // Commit
    // ------------------------------------------------------------------------
    // The words wait in work registers until the last one is scaled, and
    // all six enter the frame registers together. A commit that meets a
    // running frame waits for its end, so a frame never mixes two steps.
    logic last_word;
    logic commit_due;
    logic commit_waiting;
    logic commit;
    logic committed;
    logic framing;
    logic frame_start;
    logic frame_stale;

    // The last channel is committed from the word stage's input, in the
    // cycle that writes its work register, to save a mem cycle of latency.
    assign last_word  = valid_b & (channel_b == 3'(LAST));
    assign commit_due = last_word | commit_waiting;
    assign commit     = commit_due & ~framing & ~frame_start;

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
    logic [15:0] bit_select;
    logic [6:0]  frame_phase_now;
    logic        data_enable;
    logic        sclk_next;
    logic        cs_n_next;
    logic        ldac_n_next;

    assign frame_phase_now = 7'(FRAME_PHASE);
    assign frame_start     = mem_aligned & (mem_phase == frame_phase_now);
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

    assign data_enable = frame_start | framing;
    assign sclk_next   = framing & frame_cycle[0] & (frame_cycle <= 6'd31);
    assign cs_n_next   = ~(frame_start | (framing & (frame_cycle <= 6'd31)));
    assign ldac_n_next = ~(framing & (frame_cycle == 6'd33 || frame_cycle == 6'd34));

    // chip select and load line, placed in the I/O cells
    if (IN_IO_CELL) begin : io_cell
        (* syn_useioff *) logic [1:0] pin_register;
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) pin_register <= 2'b11;
            else        pin_register <= {ldac_n_next, cs_n_next};
        end
        assign {dac_ldac_n, dac_cs_n} = pin_register;
    end else begin : fabric
        logic [1:0] pin_register;
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) pin_register <= 2'b11;
            else        pin_register <= {ldac_n_next, cs_n_next};
        end
        assign {dac_ldac_n, dac_cs_n} = pin_register;
    end

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------
    logic [UNITS-1:0] unit_write;
    logic [3:0]       read_fields [UNITS];
    logic [17:0]      unit_gain   [UNITS];
    logic [31:0]      unit_read   [UNITS];
    logic [2:0]       setting_fields;
    logic [4:0]       setting_source;
    logic [17:0]      setting_gain;
    logic [15:0]      setting_offset;

    for (genvar unit = 0; unit < UNITS; unit++) begin : units
        dac_unit #(.FIRST(6 * unit), .IN_IO_CELL(IN_IO_CELL)) serializer (
            .clk             (clk),
            .rst_n           (rst_n),
            .crossed_value   (crossed_value),
            .sweeping        (sweeping),
            .setting_write   (unit_write[unit]),
            .setting_fields  (setting_fields),
            .setting_channel (setting_channel),
            .setting_source  (setting_source),
            .setting_gain    (setting_gain),
            .setting_offset  (setting_offset),
            .setting_read    (setting_read),
            .read_fields     (read_fields[unit]),
            .read_gain       (unit_gain[unit]),
            .read_data       (unit_read[unit]),
            .read_channel    (read_channel),
            .gain_channel    (gain_channel),
            .entry_load      (entry_load),
            .work_load       (work_load),
            .word_write      (word_write),
            .word_channel    (word_channel),
            .commit          (commit),
            .data_enable     (data_enable),
            .bit_select      (bit_select),
            .sclk_next       (sclk_next),
            .dac_data        (dac_data[6*unit +: 6]),
            .dac_sclk        (dac_sclk[unit])
        );
    end

    // ------------------------------------------------------------------------
    // Counters in LUT RAM
    // ------------------------------------------------------------------------
    // Counters 0 to 3 are STEP_MISMATCH, REALIGNMENTS, STALE_FRAMES and
    // FRAMES. A scan reads, adds and writes back one counter per cycle, and
    // each event arrives at most once per step, so one pending bit each is
    // enough. A clear marks every counter to restart from zero at its scan.
    logic [3:0]  counter_events;
    logic [3:0]  pending_events;
    logic [3:0]  zeroed;
    logic [1:0]  scan;
    logic [31:0] counts [4];
    logic [1:0]  update_index;
    logic [31:0] update_base;
    logic        update_up;
    logic [31:0] new_count;
    logic        counter_clear;

    assign counter_events = {frame_start, frame_stale, mem_realigned, mem_mismatch};

    // The scan reads one counter and writes it back on the next cycle.
    // Consecutive cycles name different counters, so a read never meets
    // the write of its own counter.
    assign new_count = update_base + {31'd0, update_up};

    // A full counter takes no increment, so the sum never wraps.
    always_ff @(posedge clk) begin
        update_index <= scan;
        update_base  <= (zeroed[scan] || counter_clear) ? 32'd0 : counts[scan];
        update_up    <= pending_events[scan] & ~counter_clear & ~zeroed[scan] & ~(&counts[scan]);
        counts[update_index] <= new_count;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan           <= '0;
            pending_events <= '0;
            zeroed         <= '1;
        end else begin
            scan <= scan + 2'd1;
            for (int index = 0; index < 4; index++) begin
                if (counter_clear) begin
                    pending_events[index] <= 1'b0;
                    zeroed[index]         <= 1'b1;
                end else if (scan == 2'(index)) begin
                    pending_events[index] <= counter_events[index];
                    zeroed[index]         <= 1'b0;
                end else begin
                    pending_events[index] <= pending_events[index] | counter_events[index];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------
    logic mismatch_seen;
    logic reset_seen;
    logic aligned_before;
    logic status_clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mismatch_seen  <= 1'b0;
            reset_seen     <= 1'b0;
            aligned_before <= 1'b0;
        end else begin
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
    // A request is decoded in the cycle after it arrives. A channel access
    // then waits for a cycle in which no unit scales or sweeps, because the
    // settings share one LUT RAM read port with the scaling, and a read is
    // formatted in the cycle after its RAM read. A counter read waits for
    // the scan to reach its counter.
    logic        selecting;
    logic        pending;
    logic        reading;
    logic        counting;
    logic        access;
    logic        held_write;
    logic [23:0] held_address;
    logic [17:0] held_data;
    logic [4:0]  channel;
    logic        is_channel;
    logic        is_status;
    logic [1:0]  target_unit;
    logic [2:0]  target_channel;
    logic        target_is_channel;
    logic        target_is_status;
    logic [31:0] channel_read;

    assign channel    = held_address[8:4];
    assign is_channel = (held_address[23:9] == '0) && (32'(channel) < CHANNELS) && (held_address[1:0] == 2'b00);
    assign is_status  = (held_address[23:5] == 19'h00020) && (held_address[4:2] <= 3'd5) &&
                        (held_address[1:0] == 2'b00);

    assign access       = pending & ~settings_busy;
    assign setting_read = access & target_is_channel & ~held_write;

    always_comb begin
        setting_channel = sweeping ? sweep : target_channel;
        setting_fields  = '1;
        setting_source  = {held_data[2:0], held_data[5:4]};
        setting_gain    = sweeping ? 18'h1_0000 : held_data;
        setting_offset  = sweeping ? 16'd0 : held_data[15:0];
        if (!sweeping) begin
            setting_fields = '0;
            if (held_address[3:2] != 2'd3) setting_fields[held_address[3:2]] = 1'b1;
        end
        for (int unit = 0; unit < UNITS; unit++)
            unit_write[unit] = sweeping | (access & target_is_channel & held_write & (target_unit == 2'(unit)));
    end

    (* keep *) logic [17:0] gain_read;

    always_comb begin
        gain_read    = '0;
        channel_read = '0;
        for (int unit = 0; unit < UNITS; unit++) begin
            for (int field = 0; field < 4; field++)
                read_fields[unit][field] = (target_unit == 2'(unit)) && (held_address[3:2] == 2'(field));
            gain_read    = gain_read | unit_gain[unit];
            channel_read = channel_read | unit_read[unit];
        end
    end

    // The channel fields are zero outside the cycle after their read, so
    // they are ORed into the read data. The block RAM output of a gain
    // arrives 4.1 ns into the cycle, so the two ORs are kept apart and it
    // passes at most three LUTs. It is gated by reading, because a held
    // gain survives a reset.
    logic                   count_hit;
    logic [31:0]            status_read;
    (* keep *) logic [31:0] read_rest;
    logic [31:0]            read_next;

    assign count_hit   = counting && update_index == held_address[3:2] - 2'd2;
    assign status_read = {28'd0, reset_seen, mismatch_seen, mem_sample_down, mem_aligned};
    assign read_rest   = (channel_read & {32{reading}}) | (count_hit ? new_count : '0) |
                         ((access && target_is_status && !held_write && held_address[4:2] == 3'd0) ?
                          status_read : '0);
    assign read_next   = ({{14{gain_read[17]}}, gain_read} & {32{reading}}) | read_rest;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            selecting         <= 1'b0;
            pending           <= 1'b0;
            reading           <= 1'b0;
            counting          <= 1'b0;
            held_write        <= 1'b0;
            held_address      <= '0;
            held_data         <= '0;
            target_unit       <= '0;
            target_channel    <= '0;
            target_is_channel <= 1'b0;
            target_is_status  <= 1'b0;
            reg_done          <= 1'b0;
            reg_status        <= STATUS_OK;
            reg_read_data     <= '0;
            counter_clear     <= 1'b0;
            status_clear      <= 1'b0;
        end else begin
            reg_done      <= 1'b0;
            counter_clear <= 1'b0;
            status_clear  <= 1'b0;
            reading       <= 1'b0;

            selecting <= 1'b0;
            if (reg_request) begin
                selecting    <= 1'b1;
                held_write   <= reg_write;
                held_address <= reg_address;
                held_data    <= reg_write_data[17:0];
            end else if (selecting) begin
                pending           <= 1'b1;
                target_is_channel <= is_channel;
                target_is_status  <= is_status;
                target_unit       <= (channel < 5'd6) ? 2'd0 : (channel < 5'd12) ? 2'd1 :
                                     (channel < 5'd18) ? 2'd2 : 2'd3;
                target_channel    <= (channel < 5'd6)  ? 3'(channel) :
                                     (channel < 5'd12) ? 3'(channel - 5'd6) :
                                     (channel < 5'd18) ? 3'(channel - 5'd12) : 3'(channel - 5'd18);
            end else if (access) begin
                pending       <= 1'b0;
                reg_status    <= STATUS_OK;
                reg_read_data <= read_next;
                if (target_is_channel) begin
                    if (!held_write) begin
                        reading <= 1'b1;
                    end else begin
                        if (held_address[3:2] == 2'd3) reg_status <= STATUS_READ_ONLY;
                        reg_done <= 1'b1;
                    end
                end else if (target_is_status) begin
                    if (!held_write && held_address[4:3] != 2'd0) begin
                        counting <= 1'b1;
                    end else begin
                        if (held_write && held_address[4:2] == 3'd1) begin
                            counter_clear <= held_data[0];
                            status_clear  <= held_data[1];
                        end else if (held_write) begin
                            reg_status <= STATUS_READ_ONLY;
                        end
                        reg_done <= 1'b1;
                    end
                end else begin
                    reg_status <= STATUS_BAD_ADDRESS;
                    reg_done   <= 1'b1;
                end
            end

            if (reading) begin
                reg_read_data <= read_next;
                reg_done      <= 1'b1;
            end

            if (count_hit) begin
                counting      <= 1'b0;
                reg_read_data <= read_next;
                reg_done      <= 1'b1;
            end
        end
    end

endmodule
