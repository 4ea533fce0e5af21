// ============================================================================
// capture_record.sv  Record control and SDRAM ring writes
// ============================================================================

module capture_record #(
    parameter int RING_UNITS_LOG2 = 21
) (
    input  logic        clk,
    input  logic        rst_n,

    // crossing FIFOs, read sides
    input  logic        info_valid,
    input  logic [33:0] info,
    output logic        info_ready,
    input  logic        info_active,
    input  logic        word_valid,
    input  logic [15:0] word,
    output logic        word_ready,
    input  logic        word_active,

    // host controls, one-cycle strobes
    input  logic        arm,
    input  logic        stop,
    input  logic        force_trigger,
    input  logic        continuous,
    input  logic [19:0] pre_trigger,
    input  logic [19:0] post_trigger,
    input  logic [7:0]  next_epoch,

    // record state
    output logic [1:0]  state,
    output logic        syncing,
    output logic        arm_pending,
    output logic        flushing,
    output logic        stopped_by_overflow,
    output logic        stopped_by_reset,
    output logic [15:0] record_number,
    output logic [47:0] trigger_position,
    output logic [15:0] trigger_window,
    output logic [47:0] written_units,
    output logic [47:0] accepted_units,
    output logic [31:0] overflow_steps,
    output logic [31:0] stale_steps,

    // SDRAM controller write port
    input  logic        sdram_ready,
    output logic        write_request,
    output logic [23:0] write_address,
    output logic [6:0]  write_bursts,
    input  logic        write_accept,
    output logic [15:0] write_data,
    input  logic        write_data_take,
    input  logic        write_done
);

    logic arm_taken;
    logic arm_start;

    localparam logic [1:0] IDLE      = 2'd0;
    localparam logic [1:0] ARMED     = 2'd1;
    localparam logic [1:0] TRIGGERED = 2'd2;
    localparam logic [1:0] STOPPED   = 2'd3;

    // ------------------------------------------------------------------------
    // Step information fields
    // ------------------------------------------------------------------------
    logic [7:0]  info_epoch;
    logic        info_trigger;
    logic [7:0]  info_dropped;
    logic        info_stale;
    logic [15:0] info_window;

    assign {info_window, info_stale, info_dropped, info_trigger, info_epoch} = info;

    // ------------------------------------------------------------------------
    // Step classification
    // ------------------------------------------------------------------------
    // Steps are taken one at a time. A step of the record joins the open
    // chunk, any other step has its 32 words dropped from the data FIFO.
    // Chunks hold one to four steps and end at a four-step boundary, so a
    // write never crosses an SDRAM row.
    logic        crossing_up;
    logic        recording;
    logic [2:0]  chunk_steps;
    logic [2:0]  chunk_limit;
    logic [5:0]  discard_words;
    logic        writing;
    logic        torn;
    logic        chunk_full;
    logic        chunk_issue;
    logic        take_step;
    logic        step_joins;
    logic        step_triggers;
    logic        step_ends;
    logic        gap_stops;
    logic [19:0] steps_left;
    logic [19:0] post_setting;
    logic        continuous_setting;
    logic        force_pending;
    logic [7:0]  wanted_epoch;
    logic [47:0] chunk_units;

    // The step is judged from flags registered from the FIFO head and the
    // counters, so a step is taken at most every third cycle. One cycle
    // lets the next head appear and one registers its flags.
    logic        took;
    logic        head_ready;
    logic        head_match;
    logic        head_gap;
    logic        pre_done;
    logic        post_last;
    logic        post_none;
    logic [7:0]  took_dropped;
    logic        took_stale;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            took       <= 1'b0;
            head_ready <= 1'b0;
            head_match <= 1'b0;
            head_gap   <= 1'b0;
            pre_done   <= 1'b0;
            post_last  <= 1'b0;
            post_none  <= 1'b0;
        end else begin
            took       <= take_step;
            head_ready <= info_valid & ~take_step & ~took;
            head_match <= (info_epoch == wanted_epoch);
            head_gap   <= (info_dropped != '0);
            pre_done   <= (steps_left == '0);
            post_last  <= (steps_left == 20'd1);
            post_none  <= (post_setting == '0);
        end
    end

    assign crossing_up = info_active & word_active;
    assign recording   = (state == ARMED) || (state == TRIGGERED);
    assign chunk_limit = 3'd4 - {1'b0, accepted_units[3:2]};
    assign chunk_full  = (chunk_steps == chunk_limit);
    assign chunk_issue = (chunk_steps != '0) && !writing
                      && (chunk_full || !recording || (crossing_up && head_ready && !step_joins));
    assign take_step   = crossing_up && head_ready && info_valid && discard_words == '0 && !writing
                      && !chunk_full && !arm_pending && !arm_taken && (chunk_steps == '0 || step_joins);
    assign info_ready  = take_step;
    assign flushing    = (chunk_steps != '0) || writing;
    assign chunk_units = accepted_units + {43'd0, chunk_steps, 2'b00};
    assign arm_start   = arm_pending && !writing && chunk_steps == '0;

    // statistics, saturating on the carry out
    logic [32:0] overflow_sum;
    logic [32:0] stale_sum;

    assign overflow_sum = {1'b0, overflow_steps} + 33'(took_dropped);
    assign stale_sum    = {1'b0, stale_steps} + 33'd1;

    assign gap_stops     = recording && !syncing && head_gap;
    assign step_joins    = recording && !gap_stops && (!syncing || head_match);
    assign step_triggers = step_joins && (state == ARMED) && pre_done && (info_trigger || force_pending);
    assign step_ends     = step_joins && !continuous_setting
                        && (step_triggers ? post_none : (state == TRIGGERED && post_last));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state               <= IDLE;
            syncing             <= 1'b0;
            arm_pending         <= 1'b0;
            arm_taken           <= 1'b0;
            stopped_by_overflow <= 1'b0;
            stopped_by_reset    <= 1'b0;
            record_number       <= '0;
            overflow_steps      <= '0;
            stale_steps         <= '0;
            chunk_steps         <= '0;
            discard_words       <= '0;
            steps_left          <= '0;
            post_setting        <= '0;
            continuous_setting  <= 1'b0;
            force_pending       <= 1'b0;
            wanted_epoch        <= '0;
            took_stale          <= 1'b0;
        end else begin
            arm_taken <= 1'b0;

            // host controls
            if (arm && (state == IDLE || state == STOPPED) && !arm_pending) begin
                arm_pending  <= 1'b1;
                wanted_epoch <= next_epoch;
            end
            if (force_trigger && recording)                 force_pending <= 1'b1;

            // An arm waits until the chunks of the last record are written.
            if (arm_start) begin
                arm_pending         <= 1'b0;
                arm_taken           <= 1'b1;
                state               <= ARMED;
                syncing             <= 1'b1;
                record_number       <= record_number + 16'd1;
                stopped_by_overflow <= 1'b0;
                stopped_by_reset    <= 1'b0;
                steps_left          <= pre_trigger;
                post_setting        <= post_trigger;
                continuous_setting  <= continuous;
                force_pending       <= 1'b0;
            end

            // one step
            // statistics, one cycle after the step is taken
            took_stale <= take_step && step_joins && info_stale;
            if (took_dropped != '0) overflow_steps <= overflow_sum[32] ? 32'hFFFF_FFFF : overflow_sum[31:0];
            if (took_stale && !stale_sum[32]) stale_steps <= stale_sum[31:0];

            if (take_step) begin
                if (gap_stops) begin
                    state               <= STOPPED;
                    stopped_by_overflow <= 1'b1;
                end
                if (syncing && head_match) syncing <= 1'b0;
                if (step_joins) begin
                    chunk_steps <= chunk_steps + 3'd1;
                    if (steps_left != '0) steps_left <= steps_left - 20'd1;
                    if (step_triggers) begin
                        state         <= TRIGGERED;
                        force_pending <= 1'b0;
                        steps_left    <= post_setting;
                    end
                    if (step_ends) state <= STOPPED;
                end else begin
                    discard_words <= 6'd32;
                end
            end else if (discard_words != '0 && word_valid) begin
                discard_words <= discard_words - 6'd1;
            end

            if (write_accept) chunk_steps <= '0;

            // a stop ends the record after the step taken in this cycle
            if (stop && recording) state <= STOPPED;

            // A crossing reset empties both FIFOs, so the steps already
            // taken have no data left behind them.
            if (!crossing_up) begin
                discard_words <= '0;
                if (!writing || write_accept) chunk_steps <= '0;
                if (recording) begin
                    state            <= STOPPED;
                    stopped_by_reset <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ring writes
    // ------------------------------------------------------------------------
    // A chunk is requested only when all its steps are classified, so the
    // data FIFO holds every word. Step s of a record is at byte 64 s modulo
    // the ring, and unit u at word address 8 u.
    logic [6:0] request_bursts;

    assign request_bursts = {2'b00, chunk_steps, 2'b00};
    assign write_data     = word;
    assign word_ready     = writing ? write_data_take : (discard_words != '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_request   <= 1'b0;
            write_address   <= '0;
            write_bursts    <= '0;
            writing         <= 1'b0;
            torn            <= 1'b0;
        end else begin
            if (chunk_issue && sdram_ready && crossing_up) begin
                write_request <= 1'b1;
                write_address <= 24'({accepted_units[RING_UNITS_LOG2-1:0], 3'b000});
                write_bursts  <= request_bursts;
                writing       <= 1'b1;
                torn          <= 1'b0;
            end
            if (write_accept) begin
                write_request <= 1'b0;
            end
            if (writing && write_data_take && !word_valid) torn <= 1'b1;
            if (writing && !crossing_up)                   torn <= 1'b1;
            if (write_done) writing <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Record counts
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accepted_units   <= '0;
            written_units    <= '0;
            trigger_position <= '0;
            trigger_window   <= '0;
        end else if (arm_start) begin
            accepted_units   <= '0;
            written_units    <= '0;
            trigger_position <= '0;
            trigger_window   <= '0;
        end else begin
            // No step joins while a chunk is written, so chunk_units is
            // already the count after it and one adder serves both uses.
            if (write_accept) accepted_units <= chunk_units;

            // Only a crossing reset tears a chunk, and no chunk follows it
            // before the next arm clears both counts, so at a whole chunk's
            // write_done the accepted count holds whole chunks only.
            if (write_done) begin
                if (!torn && !(write_data_take && !word_valid))
                    written_units <= accepted_units;
            end

            if (take_step && step_triggers) begin
                trigger_position <= chunk_units;
                trigger_window   <= info_window;
            end
        end
    end

    // statistics input, zero in every cycle without a step
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)          took_dropped <= '0;
        else if (!take_step) took_dropped <= '0;
        else                 took_dropped <= info_dropped;
    end

endmodule
