// ============================================================================
// capture_registers.sv  Capture register port and channel table loader
// ============================================================================

module capture_registers (
    input  logic        clk,
    input  logic        rst_n,

    // register port, region 0x20
    input  logic        reg_request,
    input  logic        reg_write,
    input  logic [23:0] reg_address,
    input  logic [31:0] reg_write_data,
    output logic        reg_done,
    output logic [7:0]  reg_status,
    output logic [31:0] reg_read_data,

    // record controls and settings
    output logic        arm,
    output logic        stop,
    output logic        force_trigger,
    output logic        continuous,
    output logic [19:0] pre_trigger,
    output logic [19:0] post_trigger,
    output logic [7:0]  next_epoch,

    // record state
    input  logic [1:0]  state,
    input  logic        syncing,
    input  logic        arm_pending,
    input  logic        flushing,
    input  logic        stopped_by_overflow,
    input  logic        stopped_by_reset,
    input  logic        sdram_ready,
    input  logic [15:0] record_number,
    input  logic [47:0] trigger_position,
    input  logic [15:0] trigger_window,
    input  logic [47:0] written_units,
    input  logic [31:0] overflow_steps,
    input  logic [31:0] stale_steps,

    // channel table load toward the solve domain
    output logic        load_write,
    output logic [4:0]  load_channel,
    output logic [15:0] load_setting,
    output logic [6:0]  trigger_setting,
    output logic [7:0]  settings_epoch
);

    localparam logic [7:0] OK          = 8'h00;
    localparam logic [7:0] BAD_ADDRESS = 8'h02;
    localparam logic [7:0] READ_ONLY   = 8'h03;

    // the bridge checks the word alignment
    /* verilator lint_off UNUSEDSIGNAL */
    logic [13:0] unused_bits;
    assign unused_bits = {reg_address[1:0], reg_write_data[31:20]};
    /* verilator lint_on UNUSEDSIGNAL */

    // ========================================================================
    // Request register
    // ========================================================================
    // A request is held here until it runs. Channel accesses wait while the
    // loader copies the table, at most 32 cycles.
    logic        pending;
    logic        pending_write;
    logic [21:0] pending_word;
    logic [19:0] pending_data;
    logic        channel_access;
    logic        execute;
    logic        loading;

    assign channel_access = pending_word[21:5] == 17'h2;
    assign execute        = pending && !(channel_access && loading);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending       <= 1'b0;
            pending_write <= 1'b0;
            pending_word  <= '0;
            pending_data  <= '0;
        end else if (reg_request) begin
            pending       <= 1'b1;
            pending_write <= reg_write;
            pending_word  <= reg_address[23:2];
            pending_data  <= reg_write_data[19:0];
        end else if (execute) begin
            pending <= 1'b0;
        end
    end

    // ========================================================================
    // Channel table
    // ========================================================================
    // The host copy is a block RAM with one port for the host and one for
    // the loader. The load after a reset writes zero into every entry, so
    // the memory needs no reset, and a read made while it runs is taken as
    // zero. Channel accesses wait for that load like for any other.
    (* ram_style = "block", no_rw_check *) logic [15:0] channel_table [32];
    logic [4:0]  host_address;
    logic [15:0] host_entry;
    logic [15:0] load_entry;
    logic [4:0]  load_count;
    logic        clearing;
    logic        cleared_read;

    // The entry is read with the request, so it is there when the access
    // runs, and again in every cycle that the access waits.
    assign host_address = reg_request ? reg_address[6:2] : pending_word[4:0];

    always_ff @(posedge clk) begin
        if (execute && channel_access && pending_write) channel_table[host_address] <= pending_data[15:0];
        host_entry <= channel_table[host_address];
    end

    always_ff @(posedge clk) begin
        if (clearing) channel_table[load_count] <= 16'h0000;
        load_entry <= channel_table[load_count];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) cleared_read <= 1'b1;
        else        cleared_read <= clearing;
    end

    assign load_setting = cleared_read ? 16'h0000 : load_entry;

    // ------------------------------------------------------------------------
    // Loader
    // ------------------------------------------------------------------------
    // Runs once after the reset and at every ARM write that starts a record,
    // so a record uses the table as it was at its ARM write. The epoch moves
    // on after the last entry is written, and the solve side uses a step only
    // when it was read under the new epoch.
    logic [7:0] epoch_count;
    logic [7:0] epoch_next;
    logic [6:0] trigger_source;
    logic       load_start;
    logic       after_reset;
    logic       load_last;
    logic       arm_write;

    assign arm_write  = execute && pending_write && pending_word == '0 && pending_data[0]
                     && (state == 2'd0 || state == 2'd3) && !arm_pending;
    assign epoch_next = epoch_count + 8'd1;
    assign next_epoch = epoch_next ^ (epoch_next >> 1);
    assign load_start = arm_write | after_reset;
    assign load_last  = loading && load_count == 5'd31;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            after_reset     <= 1'b1;
            clearing        <= 1'b1;
            loading         <= 1'b0;
            load_count      <= '0;
            load_write      <= 1'b0;
            load_channel    <= '0;
            trigger_setting <= '0;
            epoch_count     <= '0;
            settings_epoch  <= '0;
        end else begin
            after_reset <= 1'b0;
            load_write  <= 1'b0;
            if (load_start) begin
                loading         <= 1'b1;
                load_count      <= '0;
                trigger_setting <= trigger_source;
            end else if (loading) begin
                load_write   <= 1'b1;
                load_channel <= load_count;
                load_count   <= load_count + 5'd1;
                loading      <= ~load_last;
            end
            if (load_last && !load_start) begin
                clearing       <= 1'b0;
                epoch_count    <= epoch_next;
                settings_epoch <= next_epoch;
            end
        end
    end

    // ========================================================================
    // Registers
    // ========================================================================
    logic [15:0] count_high;
    logic        known;
    logic        writable;
    logic [31:0] value;

    always_comb begin
        known    = 1'b1;
        writable = 1'b1;
        value    = '0;
        if (channel_access) begin
            value = {16'h0000, cleared_read ? 16'h0000 : host_entry};
        end else if (pending_word[21:4] != '0) begin
            known = 1'b0;
        end else begin
            case (pending_word[3:0])
                4'h0: value = '0;
                4'h1: value = {31'd0, continuous};
                4'h2: value = {12'd0, pre_trigger};
                4'h3: value = {12'd0, post_trigger};
                4'h4: value = {22'd0, trigger_source[6:5], 3'd0, trigger_source[4:0]};
                4'h5: begin
                    writable = 1'b0;
                    value    = {24'd0, flushing, sdram_ready, stopped_by_reset, stopped_by_overflow, arm_pending,
                                syncing, state};
                end
                4'h6: begin writable = 1'b0; value = {16'd0, record_number};           end
                4'h7: begin writable = 1'b0; value = trigger_position[31:0];           end
                4'h8: begin writable = 1'b0; value = {16'd0, trigger_position[47:32]}; end
                4'h9: begin writable = 1'b0; value = {16'd0, trigger_window};          end
                4'hA: begin writable = 1'b0; value = written_units[31:0];              end
                4'hB: begin writable = 1'b0; value = {16'd0, count_high};              end
                4'hC: begin writable = 1'b0; value = overflow_steps;                   end
                4'hD: begin writable = 1'b0; value = stale_steps;                      end
                default: known = 1'b0;
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_done       <= 1'b0;
            reg_status     <= OK;
            reg_read_data  <= '0;
            arm            <= 1'b0;
            stop           <= 1'b0;
            force_trigger  <= 1'b0;
            continuous     <= 1'b0;
            pre_trigger    <= '0;
            post_trigger   <= '0;
            trigger_source <= '0;
            count_high     <= '0;
        end else begin
            reg_done      <= execute;
            arm           <= 1'b0;
            stop          <= 1'b0;
            force_trigger <= 1'b0;
            if (execute) begin
                reg_read_data <= (pending_write || !known) ? '0 : value;
                if (!known)                          reg_status <= BAD_ADDRESS;
                else if (pending_write && !writable) reg_status <= READ_ONLY;
                else                                 reg_status <= OK;
            end
            if (execute && !pending_write && pending_word == 22'hA) count_high <= written_units[47:32];
            if (execute && pending_write && known && writable) begin
                if (!channel_access) begin
                    case (pending_word[3:0])
                        4'h0: begin
                            arm           <= pending_data[0];
                            stop          <= pending_data[1];
                            force_trigger <= pending_data[2];
                        end
                        4'h1: continuous     <= pending_data[0];
                        4'h2: pre_trigger    <= pending_data[19:0];
                        4'h3: post_trigger   <= pending_data[19:0];
                        4'h4: trigger_source <= {pending_data[9:8], pending_data[4:0]};
                        default: ;
                    endcase
                end
            end
        end
    end

endmodule
