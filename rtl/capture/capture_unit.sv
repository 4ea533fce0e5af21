// ============================================================================
// capture_unit.sv  Triggered 32-channel capture into the SDRAM ring
// ============================================================================

module capture_unit #(
    parameter int LANES           = 6,
    parameter int RING_UNITS_LOG2 = 21
) (
    // solve domain
    input  logic             clk_solve,
    input  logic             rst_solve_n,
    input  logic             snapshot_strobe,
    input  logic [15:0]      snapshot_window,
    input  logic [LANES-1:0] snapshot_stale,
    output logic             read_enable,
    output logic [2:0]       read_lane,
    output logic [5:0]       read_index,
    input  logic [35:0]      read_value,
    input  logic [3:0]       scope_trigger,
    input  logic [23:0]      compare_hit,
    input  logic             monitor_strobe,

    // mem domain
    input  logic             clk_mem,
    input  logic             rst_mem_n,

    // register port, region 0x20
    input  logic             reg_request,
    input  logic             reg_write,
    input  logic [23:0]      reg_address,
    input  logic [31:0]      reg_write_data,
    output logic             reg_done,
    output logic [7:0]       reg_status,
    output logic [31:0]      reg_read_data,

    // block read port
    input  logic             block_request,
    input  logic [24:0]      block_address,
    input  logic [12:0]      block_units,
    output logic             block_start,
    output logic [7:0]       block_status,
    output logic [15:0]      block_record,
    output logic [7:0]       block_data,
    output logic             block_data_valid,
    input  logic             block_data_ready,
    output logic             block_end,
    output logic [47:0]      block_count,
    input  logic             block_abort,

    // SDRAM controller
    input  logic             sdram_ready,
    output logic             write_request,
    output logic [23:0]      write_address,
    output logic [6:0]       write_bursts,
    input  logic             write_accept,
    output logic [15:0]      write_data,
    input  logic             write_data_take,
    input  logic             write_done,
    output logic             read_request,
    output logic [23:0]      read_address,
    output logic [6:0]       read_bursts,
    input  logic             read_accept,
    input  logic [15:0]      read_data,
    input  logic             read_data_valid,
    input  logic             read_done
);

    // ========================================================================
    // Solve side
    // ========================================================================
    logic        load_write;
    logic [4:0]  load_channel;
    logic [15:0] load_setting;
    logic [6:0]  trigger_setting;
    logic [7:0]  settings_epoch;
    logic        sample_valid;
    logic [15:0] sample_word;
    logic        sample_ready;
    logic        sample_active;
    logic        step_valid;
    logic [33:0] step_info;
    logic        step_ready;
    logic        step_active;

    capture_sampler #(.LANES(LANES)) sampler (
        .clk             (clk_solve),
        .rst_n           (rst_solve_n),
        .snapshot_strobe (snapshot_strobe),
        .snapshot_window (snapshot_window),
        .snapshot_stale  (snapshot_stale),
        .read_enable     (read_enable),
        .read_lane       (read_lane),
        .read_index      (read_index),
        .read_value      (read_value),
        .scope_trigger   (scope_trigger),
        .compare_hit     (compare_hit),
        .monitor_strobe  (monitor_strobe),
        .clk_mem         (clk_mem),
        .load_write      (load_write),
        .load_channel    (load_channel),
        .load_setting    (load_setting),
        .trigger_setting (trigger_setting),
        .settings_epoch  (settings_epoch),
        .word_valid      (sample_valid),
        .word            (sample_word),
        .word_active     (sample_active),
        .info_valid      (step_valid),
        .info            (step_info),
        .info_ready      (step_ready)
    );

    // ========================================================================
    // Crossing FIFOs
    // ========================================================================
    // 2,048 words (two EBRs) of samples and 32 step records. The step
    // records bound the samples in flight, so the sample FIFO never fills
    // (see the specification, section Capture).
    logic        word_valid;
    logic [15:0] word;
    logic        word_ready;
    logic        word_active;
    logic        info_valid;
    logic [33:0] info;
    logic        info_ready;
    logic        info_active;
    logic [5:0]  record_slot;
    logic [5:0]  head_slot;
    logic        slot_valid;
    logic [1:0]  slot_settled;

    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(.WIDTH(16), .DEPTH_LOG2(11)) sample_fifo (
        .wr_clk    (clk_solve),
        .wr_rst_n  (rst_solve_n),
        .wr_valid  (sample_valid),
        .wr_ready  (sample_ready),
        .wr_data   (sample_word),
        .wr_active (sample_active),
        .rd_clk    (clk_mem),
        .rd_rst_n  (rst_mem_n),
        .rd_valid  (word_valid),
        .rd_ready  (word_ready),
        .rd_data   (word),
        .rd_active (word_active)
    );

    async_fifo #(.WIDTH(1), .DEPTH_LOG2(5)) step_fifo (
        .wr_clk    (clk_solve),
        .wr_rst_n  (rst_solve_n),
        .wr_valid  (step_valid),
        .wr_ready  (step_ready),
        .wr_data   (1'b0),
        .wr_active (step_active),
        .rd_clk    (clk_mem),
        .rd_rst_n  (rst_mem_n),
        .rd_valid  (slot_valid),
        .rd_ready  (info_ready),
        .rd_data   (),
        .rd_active (info_active)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Step record store
    // ------------------------------------------------------------------------
    // The records sit in block RAM and the FIFO carries no data. Records are
    // written and read in order, so both sides count slots, and both counts
    // start again at zero whenever the FIFO is closed. At most 33 records are
    // in flight, so 64 slots are never reused before they are read. The slot
    // at the head is read on every mem edge and the read is registered once
    // more, because the block RAM output is too slow for the step
    // classification. A record therefore counts as valid from the third
    // cycle its slot is at the head.
    (* ram_style = "block" *) logic [33:0] step_records [64];
    logic [33:0] record_read;

    always_ff @(posedge clk_solve or negedge rst_solve_n) begin
        if (!rst_solve_n)                  record_slot <= '0;
        else if (!step_active)             record_slot <= '0;
        else if (step_valid && step_ready) record_slot <= record_slot + 6'd1;
    end

    always_ff @(posedge clk_mem or negedge rst_mem_n) begin
        if (!rst_mem_n)                    head_slot <= '0;
        else if (!info_active)             head_slot <= '0;
        else if (info_ready)               head_slot <= head_slot + 6'd1;
    end

    always_ff @(posedge clk_solve) begin
        if (step_valid && step_ready) step_records[record_slot] <= step_info;
    end

    always_ff @(posedge clk_mem) begin
        record_read <= step_records[head_slot];
        info        <= record_read;
    end

    always_ff @(posedge clk_mem or negedge rst_mem_n) begin
        if (!rst_mem_n) slot_settled <= '0;
        else            slot_settled <= {slot_settled[0], slot_valid & ~info_ready};
    end

    assign info_valid = slot_valid & slot_settled[1];

    // sample_ready stays high by the bound above, step_active follows
    // sample_active because both FIFOs share their resets
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_ready;
    assign unused_ready = sample_ready & step_active;
    /* verilator lint_on UNUSEDSIGNAL */

    // ========================================================================
    // Mem side
    // ========================================================================
    logic        arm;
    logic        stop;
    logic        force_trigger;
    logic        continuous;
    logic [19:0] pre_trigger;
    logic [19:0] post_trigger;
    logic [7:0]  next_epoch;
    logic [1:0]  state;
    logic        syncing;
    logic        arm_pending;
    logic        flushing;
    logic        stopped_by_overflow;
    logic        stopped_by_reset;
    logic [15:0] record_number;
    logic [47:0] trigger_position;
    logic [15:0] trigger_window;
    logic [47:0] written_units;
    logic [47:0] accepted_units;
    logic [31:0] overflow_steps;
    logic [31:0] stale_steps;

    capture_record #(.RING_UNITS_LOG2(RING_UNITS_LOG2)) record (
        .clk                 (clk_mem),
        .rst_n               (rst_mem_n),
        .info_valid          (info_valid),
        .info                (info),
        .info_ready          (info_ready),
        .info_active         (info_active),
        .word_valid          (word_valid),
        .word                (word),
        .word_ready          (word_ready),
        .word_active         (word_active),
        .arm                 (arm),
        .stop                (stop),
        .force_trigger       (force_trigger),
        .continuous          (continuous),
        .pre_trigger         (pre_trigger),
        .post_trigger        (post_trigger),
        .next_epoch          (next_epoch),
        .state               (state),
        .syncing             (syncing),
        .arm_pending         (arm_pending),
        .flushing            (flushing),
        .stopped_by_overflow (stopped_by_overflow),
        .stopped_by_reset    (stopped_by_reset),
        .record_number       (record_number),
        .trigger_position    (trigger_position),
        .trigger_window      (trigger_window),
        .written_units       (written_units),
        .accepted_units      (accepted_units),
        .overflow_steps      (overflow_steps),
        .stale_steps         (stale_steps),
        .sdram_ready         (sdram_ready),
        .write_request       (write_request),
        .write_address       (write_address),
        .write_bursts        (write_bursts),
        .write_accept        (write_accept),
        .write_data          (write_data),
        .write_data_take     (write_data_take),
        .write_done          (write_done)
    );

    capture_readout #(.RING_UNITS_LOG2(RING_UNITS_LOG2)) readout (
        .clk              (clk_mem),
        .rst_n            (rst_mem_n),
        .block_request    (block_request),
        .block_address    (block_address),
        .block_units      (block_units),
        .block_start      (block_start),
        .block_status     (block_status),
        .block_record     (block_record),
        .block_data       (block_data),
        .block_data_valid (block_data_valid),
        .block_data_ready (block_data_ready),
        .block_end        (block_end),
        .block_count      (block_count),
        .block_abort      (block_abort),
        .record_number    (record_number),
        .accepted_units   (accepted_units),
        .sdram_ready      (sdram_ready),
        .read_request     (read_request),
        .read_address     (read_address),
        .read_bursts      (read_bursts),
        .read_accept      (read_accept),
        .read_data        (read_data),
        .read_data_valid  (read_data_valid),
        .read_done        (read_done)
    );

    capture_registers registers (
        .clk                 (clk_mem),
        .rst_n               (rst_mem_n),
        .reg_request         (reg_request),
        .reg_write           (reg_write),
        .reg_address         (reg_address),
        .reg_write_data      (reg_write_data),
        .reg_done            (reg_done),
        .reg_status          (reg_status),
        .reg_read_data       (reg_read_data),
        .arm                 (arm),
        .stop                (stop),
        .force_trigger       (force_trigger),
        .continuous          (continuous),
        .pre_trigger         (pre_trigger),
        .post_trigger        (post_trigger),
        .next_epoch          (next_epoch),
        .state               (state),
        .syncing             (syncing),
        .arm_pending         (arm_pending),
        .flushing            (flushing),
        .stopped_by_overflow (stopped_by_overflow),
        .stopped_by_reset    (stopped_by_reset),
        .sdram_ready         (sdram_ready),
        .record_number       (record_number),
        .trigger_position    (trigger_position),
        .trigger_window      (trigger_window),
        .written_units       (written_units),
        .overflow_steps      (overflow_steps),
        .stale_steps         (stale_steps),
        .load_write          (load_write),
        .load_channel        (load_channel),
        .load_setting        (load_setting),
        .trigger_setting     (trigger_setting),
        .settings_epoch      (settings_epoch)
    );

endmodule
