// ============================================================================
// lane_monitor.sv  Monitor check, crossing fraction and candidate
// ============================================================================

module lane_monitor (
    input  logic               clk,
    input  logic               rst,

    // batch control
    input  logic               start,
    input  logic               start_soon,
    input  logic               pass_start,
    input  logic               divide_allowed,
    input  logic [3:0]         slot_role [24],
    output logic               done,
    output logic [11:0]        flip_mask,
    output logic               inconsistent,
    output logic               best_valid,
    output logic [19:0]        best_key,
    output logic [16:0]        best_time,
    output logic               best_after_edge,
    input  logic [16:0]        edge_fraction,

    // quad read port, shared with the interpolator
    input  logic [2:0]         interp_read_quad,
    output logic [2:0]         read_quad,
    input  logic signed [40:0] read_sum   [4],
    input  logic [4:0]         read_shift [4],
    input  logic [3:0]         read_index,

    // lane state
    input  logic [11:0]        switches,
    input  logic [31:0]        band,
    input  logic [16:0]        time_now,

    // shared rounding shifter for the interpolator
    input  logic signed [49:0] interp_value,
    input  logic [5:0]         interp_shift,
    output logic signed [35:0] shift_result,
    input  logic signed [49:0] interp_base_value,
    input  logic [5:0]         interp_base_shift,
    output logic signed [35:0] base_shift_result
);

    localparam logic [3:0] ROLE_KROW = 4'd2;

    typedef enum logic [2:0] {
        IDLE,
        SWEEP,
        DRAIN,
        DECIDE,
        DIVIDE
    } monitor_state_t;

    monitor_state_t monitor_state;

    // ------------------------------------------------------------------------
    // Sweep over monitor quads, one a cycle
    // ------------------------------------------------------------------------
    logic [5:0] monitor_quads;
    logic [5:0] pending;
    logic [5:0] candidates;
    logic       issue;
    logic [5:0] remaining;
    logic [2:0] sequence_number;
    logic [2:0] drain_count;

    // The next quad to read is registered a cycle ahead, so the read port
    // select comes straight from a flop.
    logic [2:0] next_quad;
    logic [5:0] idle_remaining;
    logic [2:0] idle_quad;
    logic [5:0] sweep_remaining;

    always_comb begin
        for (int q = 0; q < 6; q++) monitor_quads[q] = (slot_role[4 * q] == ROLE_KROW);
        candidates = (monitor_state == IDLE) ? monitor_quads : pending;
        issue      = ((monitor_state == IDLE && start) || monitor_state == SWEEP) && (candidates != 6'd0);
        remaining  = (monitor_state == IDLE) ? idle_remaining : sweep_remaining;
    end

    always_ff @(posedge clk) begin
        logic [2:0] first_quad;
        first_quad = '0;
        for (int q = 5; q >= 0; q--) if (monitor_quads[q]) first_quad = 3'(q);
        idle_quad       <= first_quad;
        idle_remaining  <= monitor_quads & ~(6'd1 << first_quad);
        sweep_remaining <= remaining & ~(6'd1 << next_quad);
    end

    logic [2:0] issue_sequence;

    // The read select is registered: the quad read in the next cycle is a
    // monitor quad when the sweep continues or starts, else the
    // interpolator's next quad.
    logic will_issue;

    always_comb begin
        next_quad  = '0;
        for (int q = 5; q >= 0; q--) if (remaining[q]) next_quad = 3'(q);
        will_issue = (monitor_state == IDLE && start_soon && monitor_quads != 6'd0) ||
                     (((monitor_state == IDLE && start) || monitor_state == SWEEP) && remaining != 6'd0);
    end

    always_ff @(posedge clk) begin
        if (will_issue)
            read_quad <= (monitor_state == IDLE && !start) ? idle_quad : next_quad;
        else
            read_quad <= interp_read_quad;
    end
    assign issue_sequence = (monitor_state == IDLE) ? 3'd0 : sequence_number;

    // ------------------------------------------------------------------------
    // Pipeline: read, combine, two shifts, compare, judge
    // ------------------------------------------------------------------------
    // The valid bits and best_valid are reset, so no judgement or candidate
    // from before a reset reaches a batch, however soon it starts. The data
    // stages are read only under their valid bits and need no reset.
    logic [4:0]  valid_pipe;
    logic [2:0]  sequence_pipe [5];
    logic [3:0]  index_pipe [5];
    logic [4:0]  fresh_shift_pipe;
    logic signed [49:0] fresh_sum;
    logic signed [35:0] change_value, change_aligned, fresh_value;

    // z >> 8 = acc1 * 2**9 + acc3 + (acc2 >> 8), as two carry chains. The
    // upper chain starts at bit 9, so its carry follows the lower one by a
    // few cells and the stage stays about one chain long.
    logic signed [41:0] fresh_low;
    assign fresh_low = 42'(read_sum[3]) + 42'(read_sum[2] >>> 8);

    always_ff @(posedge clk) begin
        valid_pipe       <= rst ? 5'd0 : {valid_pipe[3:0], issue};
        sequence_pipe[0] <= issue_sequence;
        for (int s = 1; s < 5; s++) begin
            sequence_pipe[s] <= sequence_pipe[s - 1];
            index_pipe[s]    <= index_pipe[s - 1];
        end
        index_pipe[0] <= read_index;
        fresh_shift_pipe <= read_shift[1];
        fresh_sum      <= {read_sum[1], 9'b0} + 50'(fresh_low);
    end

    // read registers hold the issued quad one cycle after issue
    logic signed [49:0] shift_a_value;
    logic [5:0]         shift_a_amount;
    logic signed [35:0] shift_a_result;
    logic signed [35:0] shift_b_result;

    always_comb begin
        if (valid_pipe[0]) begin
            shift_a_value  = {read_sum[0][40], read_sum[0], 8'b0};
            shift_a_amount = {1'b0, read_shift[0]};
        end else begin
            shift_a_value  = interp_value;
            shift_a_amount = interp_shift;
        end
    end

    lane_shift shift_a (
        .clk    (clk),
        .value  (shift_a_value),
        .below  (1'b0),
        .shift  (shift_a_amount),
        .result (shift_a_result)
    );

    // The fresh sum is shifted by one more than its row shift. Its low bit
    // goes in below the value in place of that extra step, which keeps
    // every shift under 32 and leaves out the shifter's widest level.
    logic signed [49:0] shift_b_value;
    logic               shift_b_below;
    logic [5:0]         shift_b_amount;

    always_comb begin
        if (valid_pipe[1]) begin
            shift_b_value  = {fresh_sum[49], fresh_sum[49:1]};
            shift_b_below  = fresh_sum[0];
            shift_b_amount = {1'b0, fresh_shift_pipe};
        end else begin
            shift_b_value  = interp_base_value;
            shift_b_below  = 1'b0;
            shift_b_amount = interp_base_shift;
        end
    end

    lane_shift shift_b (
        .clk    (clk),
        .value  (shift_b_value),
        .below  (shift_b_below),
        .shift  (shift_b_amount),
        .result (shift_b_result)
    );

    assign shift_result      = shift_a_result;
    assign base_shift_result = shift_b_result;

    always_ff @(posedge clk) begin
        change_value   <= shift_a_result;
        change_aligned <= change_value;
        fresh_value    <= shift_b_result;
    end

    // compare stage
    logic signed [36:0] next_value;
    logic        fresh_negative, fresh_zero;
    logic        change_negative, change_zero;
    logic        next_negative, next_zero;
    logic [35:0] fresh_magnitude, change_magnitude;

    assign next_value = 37'(fresh_value) + 37'(change_aligned);

    always_ff @(posedge clk) begin
        fresh_negative   <= fresh_value[35];
        fresh_zero       <= (fresh_value == 36'sd0);
        change_negative  <= change_aligned[35];
        change_zero      <= (change_aligned == 36'sd0);
        next_negative    <= next_value[36];
        next_zero        <= (next_value == 37'sd0);
        fresh_magnitude  <= fresh_value[35]    ? 36'(-fresh_value)    : 36'(fresh_value);
        change_magnitude <= change_aligned[35] ? 36'(-change_aligned) : 36'(change_aligned);
    end

    // judge stage
    logic diode_on;
    logic in_band;
    logic monitor_inconsistent, monitor_crossing;
    logic [3:0] judged_index;

    assign judged_index    = index_pipe[3];
    assign diode_on        = (judged_index < 4'd12) && switches[judged_index];
    // The band is checked on the magnitude, which matches the signed check
    // whenever the sign is the forbidden one, the only case that reads it.
    assign in_band         = fresh_magnitude <= 36'(band);
    // A monitor is inconsistent only with the forbidden sign, and inside the
    // band only when its slope has the forbidden sign too.
    logic fresh_forbidden, change_forbidden;
    assign fresh_forbidden  = diode_on ? fresh_negative  : !(fresh_negative || fresh_zero);
    assign change_forbidden = diode_on ? change_negative : !(change_negative || change_zero);
    assign monitor_inconsistent = fresh_forbidden && (!in_band || change_forbidden);
    assign monitor_crossing     = diode_on ? (!fresh_negative && next_negative)
                                           : ((fresh_negative || fresh_zero) && !next_negative && !next_zero);

    // crossing monitors wait here for the divider
    logic [75:0] entry [8];
    logic [7:0]  crossing;
    logic        crossing_any;

    always_ff @(posedge clk) begin
        if (valid_pipe[4])
            entry[sequence_pipe[4]] <= {judged_index, fresh_magnitude, change_magnitude};
    end

    // ------------------------------------------------------------------------
    // Divider sweep over the crossing monitors
    // ------------------------------------------------------------------------
    logic [2:0]  divide_entry;
    logic [75:0] divide_source;
    logic [37:0] divide_triple;
    logic [3:0]  divide_index;
    logic [3:0]  divide_count;
    logic        divide_load;
    logic [15:0] quotient;
    logic        candidate_in_step;
    logic [19:0] candidate_key;
    logic        candidate_take;
    logic [7:0]  crossing_left;

    // The entry to divide next comes from flops: the first crossing entry of
    // the sweep (entries are written in order), then the lowest one left.
    logic [2:0] first_entry;
    logic [2:0] lowest_left;

    // no entry left, registered: crossing_left holds still for eight cycles
    // before the division that reads this
    logic left_empty;

    always_ff @(posedge clk) begin
        left_empty  <= (crossing_left == 8'd0);
        lowest_left <= '0;
        for (int e = 7; e >= 0; e--) if (crossing_left[e]) lowest_left <= 3'(e);
    end

    assign divide_entry = (monitor_state == DECIDE) ? first_entry : lowest_left;

    // three times |dy| for the divider, formed on the way out of the entry
    assign divide_source  = entry[divide_entry];
    assign divide_triple  = {2'b00, divide_source[35:0]} + {1'b0, divide_source[35:0], 1'b0};

    logic [16:0] candidate_time;

    assign candidate_time    = time_now + 17'(quotient);
    assign candidate_in_step = candidate_time < 17'd65536;
    assign candidate_key  = {quotient, divide_index};
    assign candidate_take = candidate_in_step && (!best_valid || candidate_key < best_key);

    lane_divider divider (
        .clk         (clk),
        .load        (divide_load),
        .numerator          (divide_source[71:36]),
        .denominator        (divide_source[35:0]),
        .denominator_triple (divide_triple),
        .quotient    (quotient)
    );

    // crossing_any is crossing != 0 held in a flop, which keeps the OR of
    // eight bits out of the divider load
    logic divide_go;
    assign divide_go = crossing_any && !inconsistent && divide_allowed;

    always_comb begin
        divide_load = 1'b0;
        done        = 1'b0;
        if (monitor_state == DECIDE) begin
            divide_load = divide_go;
            done        = !divide_go;
        end else if (monitor_state == DIVIDE && divide_count == 4'd8) begin
            divide_load = !left_empty;
            done        = left_empty;
        end
    end

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        case (monitor_state)
            IDLE: begin
                if (start) begin
                    flip_mask       <= '0;
                    inconsistent    <= 1'b0;
                    crossing        <= '0;
                    crossing_any    <= 1'b0;
                    pending         <= remaining;
                    sequence_number <= issue ? 3'd1 : 3'd0;
                    if (issue && remaining != 6'd0) begin
                        monitor_state <= SWEEP;
                    end else begin
                        drain_count   <= (monitor_quads == 6'd0) ? 3'd4 : 3'd5;
                        monitor_state <= DRAIN;
                    end
                end
            end
            SWEEP: begin
                pending         <= remaining;
                sequence_number <= sequence_number + 3'd1;
                if (remaining == 6'd0) begin
                    drain_count   <= 3'd5;
                    monitor_state <= DRAIN;
                end
            end
            DRAIN: begin
                drain_count <= drain_count - 3'd1;
                if (drain_count == 3'd1) monitor_state <= DECIDE;
            end
            DECIDE: begin
                crossing_left <= crossing & ~(8'd1 << divide_entry);
                divide_index  <= divide_source[75:72];
                divide_count  <= '0;
                monitor_state <= divide_go ? DIVIDE : IDLE;
            end
            DIVIDE: begin
                divide_count <= divide_count + 4'd1;
                if (divide_count == 4'd8) begin
                    // the comparison with the edge record is made here, so
                    // DECIDE only selects
                    if (candidate_take) begin
                        best_valid      <= 1'b1;
                        best_key        <= candidate_key;
                        best_time       <= candidate_time;
                        best_after_edge <= (17'(quotient) >= edge_fraction);
                    end
                    divide_count  <= '0;
                    divide_index  <= divide_source[75:72];
                    crossing_left <= crossing_left & ~(8'd1 << divide_entry);
                    if (left_empty) monitor_state <= IDLE;
                end
            end
            default: monitor_state <= IDLE;
        endcase

        if (valid_pipe[4]) begin
            if (monitor_inconsistent) begin
                inconsistent            <= 1'b1;
                flip_mask[judged_index] <= 1'b1;
            end
            if (monitor_crossing) begin
                crossing[sequence_pipe[4]] <= 1'b1;
                crossing_any               <= 1'b1;
                if (!crossing_any) first_entry <= sequence_pipe[4];
            end
        end

        if (pass_start || rst) best_valid <= 1'b0;
        if (rst) monitor_state <= IDLE;
    end

endmodule
