// ============================================================================
// dac_outputs.sv  Region 0x30: DAC channels, units and frame status
// ============================================================================

module dac_outputs #(
    parameter int UNITS       = 4,
    parameter int FRAME_PHASE = 9,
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
    // Units
    // ------------------------------------------------------------------------
    logic [UNITS-1:0] frame_start;
    logic [UNITS-1:0] frame_stale;
    logic [UNITS-1:0] unit_cs_n;
    logic [UNITS-1:0] unit_ldac_n;
    logic [UNITS-1:0] settings_busy;
    logic [UNITS-1:0] unit_write;
    logic             setting_read;
    logic [2:0]       setting_fields;
    logic [2:0]       setting_channel;
    logic [4:0]       setting_source;
    logic [17:0]      setting_gain;
    logic [15:0]      setting_offset;
    logic [4:0]       held_source [UNITS];
    logic [17:0]      held_gain   [UNITS];
    logic [15:0]      held_offset [UNITS];
    logic [15:0]      held_word   [UNITS];

    for (genvar unit = 0; unit < UNITS; unit++) begin : units
        dac_unit #(.FIRST(6 * unit), .FRAME_PHASE(FRAME_PHASE), .IN_IO_CELL(IN_IO_CELL)) serializer (
            .clk             (clk),
            .rst_n           (rst_n),
            .crossed_value   (crossed_value),
            .crossed_strobe  (crossed_strobe),
            .sweeping        (sweeping),
            .setting_write   (unit_write[unit]),
            .setting_fields  (setting_fields),
            .setting_channel (setting_channel),
            .setting_source  (setting_source),
            .setting_gain    (setting_gain),
            .setting_offset  (setting_offset),
            .setting_read    (setting_read),
            .held_source     (held_source[unit]),
            .held_gain       (held_gain[unit]),
            .held_offset     (held_offset[unit]),
            .held_word       (held_word[unit]),
            .settings_busy   (settings_busy[unit]),
            .mem_phase       (mem_phase),
            .frame_enable    (mem_aligned),
            .frame_start     (frame_start[unit]),
            .frame_stale     (frame_stale[unit]),
            .dac_data        (dac_data[6*unit +: 6]),
            .dac_sclk        (dac_sclk[unit]),
            .dac_cs_n        (unit_cs_n[unit]),
            .dac_ldac_n      (unit_ldac_n[unit])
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
                           {frame_start[UNITS-1:1], 1'b0} | {frame_stale[UNITS-1:1], 1'b0} |
                           {settings_busy[UNITS-1:1], 1'b0};
    /* verilator lint_on UNUSEDSIGNAL */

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

    assign counter_events = {frame_start[0], frame_stale[0], mem_realigned, mem_mismatch};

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

    assign access       = pending & ~settings_busy[0];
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

    always_comb begin
        case (held_address[3:2])
            2'd0:    channel_read = {26'd0, held_source[target_unit][1:0], 1'b0, held_source[target_unit][4:2]};
            2'd1:    channel_read = {{14{held_gain[target_unit][17]}}, held_gain[target_unit]};
            2'd2:    channel_read = {{16{held_offset[target_unit][15]}}, held_offset[target_unit]};
            default: channel_read = {16'd0, held_word[target_unit]};
        endcase
    end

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
                reg_read_data <= '0;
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
                        if (!held_write && held_address[2] == 1'b0)
                            reg_read_data <= {28'd0, reset_seen, mismatch_seen, mem_sample_down, mem_aligned};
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
                reg_read_data <= channel_read;
                reg_done      <= 1'b1;
            end

            if (counting && update_index == held_address[3:2] - 2'd2) begin
                counting      <= 1'b0;
                reg_read_data <= new_count;
                reg_done      <= 1'b1;
            end
        end
    end

endmodule
