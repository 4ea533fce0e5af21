// ============================================================================
// capture_sampler.sv  Channel reads and formats of each snapshot
// ============================================================================

module capture_sampler #(
    parameter int LANES      = 6,
    parameter int INFO_DELAY = 6
) (
    input  logic             clk,
    input  logic             rst_n,

    // snapshot read port
    input  logic             snapshot_strobe,
    input  logic [15:0]      snapshot_window,
    input  logic [LANES-1:0] snapshot_stale,
    output logic             read_enable,
    output logic [2:0]       read_lane,
    output logic [5:0]       read_index,
    input  logic [35:0]      read_value,

    // monitor outputs
    input  logic [3:0]       scope_trigger,
    input  logic [23:0]      compare_hit,
    input  logic             monitor_strobe,

    // settings, written in the mem domain
    input  logic             clk_mem,
    input  logic             load_write,
    input  logic [4:0]       load_channel,
    input  logic [15:0]      load_setting,
    input  logic [6:0]       trigger_setting,
    input  logic [7:0]       settings_epoch,

    // crossing FIFOs, write sides
    output logic             word_valid,
    output logic [15:0]      word,
    input  logic             word_active,
    output logic             info_valid,
    output logic [33:0]      info,
    input  logic             info_ready
);

    // ------------------------------------------------------------------------
    // Channel table
    // ------------------------------------------------------------------------
    // Written by the loader in the mem domain and read here. Reads of a
    // step are used only when the step's epoch shows the load complete.
    // Block RAM costs no logic, and its registered read is the setting
    // register of the pipeline.
    (* ram_style = "block" *) logic [15:0] channel_table [32];

    always_ff @(posedge clk_mem) begin
        if (load_write) channel_table[load_channel] <= load_setting;
    end

    logic [7:0] epoch;

    sync_bit #(.WIDTH(8)) epoch_sync (.clk(clk), .rst_n(rst_n), .d(settings_epoch), .q(epoch));

    // ------------------------------------------------------------------------
    // Step start
    // ------------------------------------------------------------------------
    logic       running;
    logic [4:0] channel;
    logic       last_channel;
    logic [7:0] step_epoch;
    logic [15:0] step_window;
    logic       step_stale;
    logic [7:0] dropped;
    logic       step_start;
    logic       step_drop;
    logic       step_whole;

    assign step_start   = snapshot_strobe & ~running & word_active & info_ready;
    assign step_drop    = snapshot_strobe & ~step_start;
    assign last_channel = (channel == 5'd31);

    // A step whose FIFOs close while its words are pushed sends nothing more,
    // because the FIFOs may open again before its last word and would then
    // hold a part of it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)            step_whole <= 1'b0;
        else if (step_start)   step_whole <= 1'b1;
        else if (!word_active) step_whole <= 1'b0;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running     <= 1'b0;
            channel     <= '0;
            step_epoch  <= '0;
            step_window <= '0;
            step_stale  <= 1'b0;
        end else if (step_start) begin
            running     <= 1'b1;
            channel     <= '0;
            step_epoch  <= epoch;
            step_window <= snapshot_window;
            step_stale  <= |snapshot_stale;
        end else if (running) begin
            running <= ~last_channel;
            channel <= channel + 5'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Read pipeline
    // ------------------------------------------------------------------------
    // Setting read, snapshot request, two cycles of snapshot latency, shift,
    // then saturate. The amount is clamped as the setting is read, and the
    // bits that a scaled word must match against the sign are marked one
    // cycle before the value arrives.
    logic        setting_valid;
    logic [15:0] setting;
    logic [5:0]  requested;
    logic        field_past;
    logic        scaled_past;
    logic [2:0]  format_valid;
    logic        format_field  [3];
    logic [5:0]  format_amount [3];
    logic [19:0] format_reach;

    // Limits 35 and 20 are decoded by hand, because yosys maps a compare
    // with a constant onto a carry chain.
    assign requested   = setting[15:10];
    assign field_past  = requested[5] & (requested[4] | requested[3] | requested[2]);
    assign scaled_past = requested[5] | (requested[4] & (requested[3] | (requested[2] & (requested[1] | requested[0]))));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            setting_valid <= 1'b0;
            read_enable   <= 1'b0;
            format_valid  <= '0;
        end else begin
            setting_valid <= running;
            read_enable   <= setting_valid;
            format_valid  <= {format_valid[1:0], setting_valid};
        end
    end

    always_ff @(posedge clk) begin
        setting         <= channel_table[channel];
        read_lane       <= setting[2:0];
        read_index      <= setting[8:3];
        format_field[0] <= setting[9];
        if (setting[9]) format_amount[0] <= field_past  ? 6'd35 : requested;
        else            format_amount[0] <= scaled_past ? 6'd20 : requested;
        for (int stage = 1; stage < 3; stage++) begin
            format_field[stage]  <= format_field[stage-1];
            format_amount[stage] <= format_amount[stage-1];
        end
        format_reach <= format_field[1] ? 20'd0 : 20'hF_FFFF << format_amount[1];
    end

    // ------------------------------------------------------------------------
    // Window shift
    // ------------------------------------------------------------------------
    // Only the 16 bits of the word are shifted into place. Above bit 35 the
    // value is filled with its sign (scaled) or zeros (bit field). An amount
    // of 32 or more is a bit field, so its fill is zero.
    logic        fill;
    logic [5:0]  amount;
    logic [46:0] by_32;
    logic [30:0] by_16;
    logic [22:0] by_8;
    logic [18:0] by_4;
    logic [16:0] by_2;
    logic [15:0] by_1;

    assign fill   = ~format_field[2] & read_value[35];
    assign amount = format_amount[2];

    always_comb begin
        for (int bit_index = 0; bit_index < 47; bit_index++) begin
            if (bit_index < 4)       by_32[bit_index] = amount[5] ? read_value[bit_index + 32] : read_value[bit_index];
            else if (bit_index < 36) by_32[bit_index] = read_value[bit_index] & ~amount[5];
            else                     by_32[bit_index] = fill;
        end
        for (int bit_index = 0; bit_index < 31; bit_index++)
            by_16[bit_index] = amount[4] ? by_32[bit_index + 16] : by_32[bit_index];
        for (int bit_index = 0; bit_index < 23; bit_index++)
            by_8[bit_index] = amount[3] ? by_16[bit_index + 8] : by_16[bit_index];
        for (int bit_index = 0; bit_index < 19; bit_index++)
            by_4[bit_index] = amount[2] ? by_8[bit_index + 4] : by_8[bit_index];
        for (int bit_index = 0; bit_index < 17; bit_index++)
            by_2[bit_index] = amount[1] ? by_4[bit_index + 2] : by_4[bit_index];
        for (int bit_index = 0; bit_index < 16; bit_index++)
            by_1[bit_index] = amount[0] ? by_2[bit_index + 1] : by_2[bit_index];
    end

    // A scaled word saturates when a bit from 15 + amount to 34 differs from
    // the sign.
    logic        shifted_valid;
    logic [15:0] shifted;
    logic        shifted_sign;
    logic        shifted_over;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shifted_valid <= 1'b0;
            word_valid    <= 1'b0;
        end else begin
            shifted_valid <= format_valid[2];
            word_valid    <= shifted_valid & step_whole;
        end
    end

    always_ff @(posedge clk) begin
        shifted      <= by_1;
        shifted_sign <= read_value[35];
        shifted_over <= |((read_value[34:15] ^ {20{read_value[35]}}) & format_reach);
        if (!shifted_over) word <= shifted;
        else               word <= shifted_sign ? 16'h8000 : 16'h7FFF;
    end

    // ------------------------------------------------------------------------
    // Triggers
    // ------------------------------------------------------------------------
    logic [3:0]  scope_level;
    logic [3:0]  scope_rose;
    logic [23:0] hit_level;
    logic        info_push;
    logic        trigger;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scope_level <= '0;
            scope_rose  <= '0;
            hit_level   <= '0;
        end else begin
            if (monitor_strobe) begin
                scope_level <= scope_trigger;
                hit_level   <= compare_hit;
            end
            scope_rose <= (info_push ? 4'b0 : scope_rose)
                        | (monitor_strobe ? scope_trigger & ~scope_level : 4'b0);
        end
    end

    // trigger_setting: 6:5 source (1 scope rise, 2 compare hit), 4:0 bit
    always_comb begin
        case (trigger_setting[6:5])
            2'd1:    trigger = scope_rose[trigger_setting[1:0]];
            2'd2:    trigger = (trigger_setting[4:0] < 5'd24) ? hit_level[trigger_setting[4:0]] : 1'b0;
            default: trigger = 1'b0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Step information
    // ------------------------------------------------------------------------
    // The information word follows the last data word by INFO_DELAY cycles,
    // so its pointer reaches mem after the data pointer. The mem side then
    // never asks for a step whose words are not yet visible.
    localparam int DELAY_WIDTH = $clog2(INFO_DELAY + 40);

    logic                   waiting;
    logic [DELAY_WIDTH-1:0] wait_count;

    assign info_push = waiting & (wait_count == '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting    <= 1'b0;
            wait_count <= '0;
            info_valid <= 1'b0;
            info       <= '0;
            dropped    <= '0;
        end else begin
            info_valid <= info_push & step_whole;
            if (step_start) begin
                waiting    <= 1'b1;
                wait_count <= DELAY_WIDTH'(32 + 5 + INFO_DELAY);
            end else if (info_push) begin
                waiting <= 1'b0;
            end else if (waiting) begin
                wait_count <= wait_count - 1'b1;
            end
            if (info_push && step_whole) begin
                info    <= {step_window, step_stale, dropped, trigger, step_epoch};
                dropped <= '0;
            end else if (step_drop && word_active && dropped != 8'hFF) begin
                dropped <= dropped + 8'd1;
            end
        end
    end

endmodule
