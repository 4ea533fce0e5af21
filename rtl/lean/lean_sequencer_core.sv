// ============================================================================
// lean_sequencer_core.sv  Step control, budget, hints, lookup and counters
// ============================================================================

module lean_sequencer_core #(
    parameter int STATES = 12
) (
    input  logic               clk,
    input  logic               rst,

    // configuration, static while running
    input  logic [3:0]         source_count,
    input  logic [3:0]         retry_limit,
    input  logic [6:0]         window_cycles,
    input  logic [3:0]         gate_map [8],
    input  logic [28:0]        hint [12],
    input  logic [11:0]        switch_init,
    input  logic               run,

    // register port writes of the topology table
    input  logic               topology_write,
    input  logic [11:0]        topology_write_address,
    input  logic [5:0]         topology_write_data,

    // record FIFO
    input  logic               record_valid,
    input  logic [17:0]        record_data,
    output logic               record_ready,

    // sources
    output logic               source_request,
    output logic [15:0]        window,
    input  logic               source_valid,
    input  logic [6:0]         start_delay,

    // set header, read with the first word of a pass, and the fresh rounds
    // that hold a monitor whose row identity changed
    input  logic               header_valid,
    input  logic [8:0]         header,
    input  logic [3:0]         fresh_rounds,

    // array issue
    output logic [9:0]         coeff_read_address,
    output logic               round_first,
    output logic               round_last,
    output logic [3:0]         round_kind,
    input  logic [6:0]         held_cycles,

    // judgement
    output logic               pass_start,
    output logic [16:0]        known_time,
    input  logic               judged,
    input  logic [11:0]        flip_mask,
    input  logic               inconsistent,
    input  logic [11:0]        early_mask,
    input  logic               divided,
    input  logic [15:0]        tau,
    input  logic [3:0]         tau_index,

    // rollback, finish and publish
    output logic               rollback_start,
    output logic [16:0]        fraction,
    output logic               finish_start,
    output logic               publish,
    output logic [11:0]        switches,
    output logic [4:0]         current_set,

    // counters, read by the register port
    input  logic [3:0]         counter_read_index,
    output logic [31:0]        counter_read_data,
    input  logic               counter_clear
);

    // ------------------------------------------------------------------------
    // Short sums and compares in LUTs
    // ------------------------------------------------------------------------
    // A carry chain costs a feed-in and a feed-out cell, so sums of a few
    // bits are written bit by bit.
    function automatic logic [7:0] add8(input logic [7:0] a, input logic [7:0] b, input logic carry_in);
        logic carry;
        carry = carry_in;
        for (int i = 0; i < 8; i++) begin
            add8[i] = a[i] ^ b[i] ^ carry;
            carry   = (a[i] & b[i]) | (carry & (a[i] ^ b[i]));
        end
    endfunction

    function automatic logic less8(input logic [7:0] a, input logic [7:0] b);
        logic result;
        result = 1'b0;
        for (int i = 0; i < 8; i++)
            result = (!a[i] && b[i]) || (!(a[i] ^ b[i]) && result);
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // Records
    // ------------------------------------------------------------------------
    logic        token_available, token_accept;
    logic [15:0] token_window;
    logic        record_pending, record_advance, record_discard;
    logic [15:0] head_time;
    logic [7:0]  head_gate, last_gate;
    logic        head_shoot, last_valid, last_shoot, overflow;
    logic        running;

    lane_records records (
        .clk             (clk),
        .rst             (rst),
        .running         (running),
        .clear           (1'b0),
        .record_valid    (record_valid),
        .record_data     (record_data),
        .record_ready    (record_ready),
        .token_available (token_available),
        .token_window    (token_window),
        .token_accept    (token_accept),
        .record_pending  (record_pending),
        .head_time       (head_time),
        .head_gate       (head_gate),
        .head_shoot      (head_shoot),
        .last_valid      (last_valid),
        .last_gate       (last_gate),
        .last_shoot      (last_shoot),
        .record_advance  (record_advance),
        .record_discard  (record_discard),
        .overflow        (overflow)
    );

    // ------------------------------------------------------------------------
    // Round program of the set
    // ------------------------------------------------------------------------
    // Header fields: extension round (bit 0), slope rounds (bits 2:1), fresh
    // rounds (bits 6:3), change round (bit 7), output round (bit 8). A pass
    // issues them in the order dense, extension, slope, fresh, change,
    // output, which are rounds 0 to 9, and round 10 ends the pass.
    localparam logic [3:0] ROUND_DENSE     = 4'd0;
    localparam logic [3:0] ROUND_EXTENSION = 4'd1;
    localparam logic [3:0] ROUND_NONE      = 4'd10;

    logic [9:0]  round_mask;
    logic [4:0]  dense_cycles, sparse_cycles;
    logic [9:0]  set_base;
    logic [6:0]  set_words;
    logic [3:0]  round;
    logic [4:0]  round_cycle;
    logic [9:0]  word;

    // ceil(w / 2) with w = n + 2m, one more at 13 states, and ceil((n + m) / 2)
    always_ff @(posedge clk) begin
        logic [7:0] items, width;
        items         = add8(8'(STATES), 8'(source_count), 1'b0);
        width         = add8(items, 8'(source_count), 1'b0);
        dense_cycles  <= 5'(add8(width, 8'd0, 1'b1) >> 1) + 5'(STATES > 12);
        sparse_cycles <= 5'(add8(items, 8'd0, 1'b1) >> 1);
    end

    // the rounds a pass issues, ahead of its first word
    always_ff @(posedge clk)
        if (header_valid)
            round_mask <= {header[8], header[7], fresh_rounds & header[6:3], header[2], |header[2:1], header[0],
                           1'b1};

    logic [3:0] next_round;

    always_comb begin
        next_round = ROUND_NONE;
        for (int r = 9; r >= 0; r--)
            if (round_mask[r] && 4'(r) > round) next_round = 4'(r);
    end

    logic [4:0] round_length;
    assign round_length = (round == ROUND_DENSE || round == ROUND_EXTENSION) ? dense_cycles : sparse_cycles;

    // ------------------------------------------------------------------------
    // Gate application through the hints
    // ------------------------------------------------------------------------
    // Three register stages as in the present lane: inputs, switch changes,
    // masks applied. A crossing diode takes the last two stages for its own
    // hint.
    logic [11:0] vector, accepted_vector, gated_vector, edge_vector;
    logic [4:0]  set, accepted_set;
    logic [11:0] gate_drives [8];
    logic [11:0] gate_vector_held;
    logic [7:0]  gate_held;
    logic [11:0] driven_held, turning_off_held, turning_on_held;
    logic        hint_load;
    logic [11:0] diode_bit;
    logic        diode_turning_on;
    logic        finishing;

    assign diode_bit        = 12'd1 << tau_index;
    assign diode_turning_on = !(|(vector & diode_bit));

    always_ff @(posedge clk)
        for (int g = 0; g < 8; g++)
            for (int k = 0; k < 12; k++)
                gate_drives[g][k] <= (gate_map[g] == 4'(k));

    always_ff @(posedge clk) begin
        gate_vector_held <= finishing ? accepted_vector : vector;
        gate_held        <= finishing ? last_gate : head_gate;
        for (int k = 0; k < 12; k++) begin
            logic own_on;
            logic driven;
            own_on = hint[k][28] && (hint[k][27:24] < 4'd12) && gate_vector_held[hint[k][27:24]];
            driven = gate_vector_held[k];
            for (int g = 0; g < 8; g++)
                if (gate_drives[g][k]) driven = gate_held[g];
            driven_held[k]      <= driven;
            turning_off_held[k] <= gate_vector_held[k] && !driven && !own_on;
            turning_on_held[k]  <= !gate_vector_held[k] && driven;
        end
        if (hint_load) begin
            driven_held      <= vector ^ diode_bit;
            turning_off_held <= diode_turning_on ? diode_bit : 12'd0;
            turning_on_held  <= diode_turning_on ? 12'd0 : diode_bit;
        end
    end

    always_comb
        for (int d = 0; d < 12; d++) begin
            logic set_bit, clear_bit;
            set_bit   = 1'b0;
            clear_bit = 1'b0;
            for (int t = 0; t < 12; t++) begin
                set_bit   = set_bit   | (turning_off_held[t] & hint[t][d]);
                clear_bit = clear_bit | (turning_on_held[t]  & hint[t][12 + d]);
            end
            gated_vector[d] = (driven_held[d] || set_bit) && !clear_bit;
        end

    always_ff @(posedge clk) edge_vector <= gated_vector;

    // ------------------------------------------------------------------------
    // Topology table
    // ------------------------------------------------------------------------
    // 4096 entries of a valid bit and a set, written from the register port
    // while the lane is halted. The word is registered before it steers
    // anything, because the memory's clock-to-output takes half the cycle.
    (* no_rw_check *) logic [5:0] topology [4096];
    logic [11:0] topology_address;
    logic [5:0]  topology_word, topology_held;

    always_ff @(posedge clk) begin
        if (topology_write) topology[topology_write_address] <= topology_write_data;
        topology_word <= topology[topology_address];
        topology_held <= topology_word;
    end

    // Set base address, set * words, formed once per lookup. The words of
    // a set come from the shape, held in a register.
    always_ff @(posedge clk) begin
        logic [11:0] product;
        product  = '0;
        for (int b = 0; b < 5; b++)
            if (topology_held[b]) product = product + (12'(set_words) << b);
        set_base <= product[9:0];
        set_words <= 7'(add8({1'b0, dense_cycles, 2'b00}, {2'b00, sparse_cycles, 1'b0} + 8'd4, 1'b0));
    end

    // ------------------------------------------------------------------------
    // Budget check
    // ------------------------------------------------------------------------
    // The publish cycle of a pass, counted forward from the present cycle
    // over the cycles that groups of the segment before still hold, the
    // pass's rounds and its decision with one division, then the finish. A
    // pass or a division round that does not fit is not started.
    localparam logic [7:0] PASS_LATENCY   = 8'd9;
    localparam logic [7:0] DIVIDE_COST    = 8'd9;
    localparam logic [7:0] FINISH_COST    = 8'd11;

    logic [6:0] cycle;
    logic [6:0] deadline;
    logic [7:0] pass_cost;
    logic       pass_fits, division_fits;

    always_ff @(posedge clk) begin
        logic [7:0] rounds, forward, with_pass;
        // dense and extension rounds, then every sparse round of the mask
        logic [3:0] sparse_rounds;
        sparse_rounds = '0;
        for (int r = 2; r < 10; r++) sparse_rounds = sparse_rounds + 4'(round_mask[r]);
        rounds    = 8'(dense_cycles) << round_mask[1];
        for (int b = 0; b < 4; b++)
            if (sparse_rounds[b]) rounds = add8(rounds, 8'(sparse_cycles) << b, 1'b0);
        pass_cost <= add8(rounds, PASS_LATENCY, 1'b0);
        forward   = add8(8'(cycle), 8'(held_cycles), 1'b0);
        with_pass = add8(forward, pass_cost, 1'b0);
        pass_fits     <= !less8(8'(deadline), add8(add8(with_pass, DIVIDE_COST, 1'b0), FINISH_COST, 1'b0));
        division_fits <= !less8(8'(deadline), add8(add8(forward, DIVIDE_COST, 1'b0), FINISH_COST, 1'b0));
    end

    // ------------------------------------------------------------------------
    // Step control
    // ------------------------------------------------------------------------
    typedef enum logic [3:0] {
        IDLE,
        SOURCE_WAIT,
        LOOKUP,
        ISSUE,
        JUDGE,
        DECIDE,
        DIVIDE,
        ROLLBACK,
        FINISH,
        PUBLISH
    } step_state_t;

    step_state_t step_state;
    logic [1:0]  event_count;
    logic [3:0]  retry_count;
    logic [16:0] time_now;
    logic [2:0]  wait_count;
    logic [16:0] edge_time;

    assign running     = run || step_state != IDLE;
    assign switches    = vector;
    assign current_set = set;
    assign finishing   = step_state == FINISH || step_state == PUBLISH;

    always_ff @(posedge clk)
        edge_time <= (17'(head_time) >= time_now) ? 17'(head_time) : time_now;

    always_comb begin
        case (step_state)
            IDLE, SOURCE_WAIT: topology_address = vector;
            DECIDE:            topology_address = vector ^ flip_mask;
            default:           topology_address = edge_vector;
        endcase
    end

    // counter events
    logic count_step, count_event, count_gate, count_diode, count_retry;
    logic count_cut_fourth, count_cut_retry, count_cut_cycles, count_invalid, count_shoot;

    always_ff @(posedge clk) begin
        token_accept     <= 1'b0;
        source_request   <= 1'b0;
        record_advance   <= 1'b0;
        record_discard   <= 1'b0;
        pass_start       <= 1'b0;
        rollback_start   <= 1'b0;
        finish_start     <= 1'b0;
        publish          <= 1'b0;
        hint_load        <= 1'b0;
        round_first      <= 1'b0;
        round_last       <= 1'b0;
        count_step       <= 1'b0;
        count_event      <= 1'b0;
        count_gate       <= 1'b0;
        count_diode      <= 1'b0;
        count_retry      <= 1'b0;
        count_cut_fourth <= 1'b0;
        count_cut_retry  <= 1'b0;
        count_cut_cycles <= 1'b0;
        count_invalid    <= 1'b0;
        count_shoot      <= 1'b0;

        if (step_state != IDLE && step_state != SOURCE_WAIT && cycle != 7'h7F)
            cycle <= 7'(add8(8'(cycle), 8'd0, 1'b1));

        case (step_state)
            IDLE: begin
                if (run && token_available && !token_accept) begin
                    token_accept   <= 1'b1;
                    source_request <= 1'b1;
                    window         <= token_window;
                    step_state     <= SOURCE_WAIT;
                end
            end

            SOURCE_WAIT: begin
                if (source_valid) begin
                    cycle       <= 7'd1;
                    deadline    <= 7'(add8(8'(window_cycles), ~8'(start_delay), 1'b1));
                    event_count <= '0;
                    retry_count <= '0;
                    time_now    <= '0;
                    wait_count  <= 3'd2;
                    step_state  <= LOOKUP;
                end
            end

            LOOKUP: begin
                wait_count <= wait_count - 3'd1;
                if (wait_count == 3'd0) begin
                    if (topology_held[5]) begin
                        set <= topology_held[4:0];
                    end else begin
                        vector        <= accepted_vector;
                        set           <= accepted_set;
                        count_invalid <= 1'b1;
                    end
                    round       <= ROUND_DENSE;
                    round_cycle <= '0;
                    word        <= 10'd4;
                    pass_start  <= 1'b1;
                    round_first <= 1'b1;
                    step_state  <= ISSUE;
                end
            end

            ISSUE: begin
                round_cycle <= round_cycle + 5'd1;
                word        <= word + 10'd1;
                if (round_cycle == round_length - 5'd1) begin
                    round_last  <= 1'b1;
                    round_cycle <= '0;
                    round       <= next_round;
                    round_first <= 1'b1;
                    if (next_round == ROUND_NONE) step_state <= JUDGE;
                end
            end

            JUDGE: begin
                known_time <= record_pending ? edge_time - time_now : 17'd65536 - time_now;
                if (judged) step_state <= DECIDE;
            end

            DECIDE: begin
                if (inconsistent) begin
                    count_retry <= 1'b1;
                    retry_count <= retry_count + 4'd1;
                    if (retry_count == retry_limit) begin
                        count_cut_retry <= 1'b1;
                        step_state      <= FINISH;
                    end else begin
                        vector     <= vector ^ flip_mask;
                        wait_count <= 3'd2;
                        step_state <= LOOKUP;
                    end
                end else if (event_count == 2'd3 && (record_pending || early_mask != 12'd0)) begin
                    count_cut_fourth <= 1'b1;
                    step_state       <= FINISH;
                end else if (early_mask != 12'd0) begin
                    if (division_fits) begin
                        step_state <= DIVIDE;
                    end else begin
                        count_cut_cycles <= 1'b1;
                        step_state       <= FINISH;
                    end
                end else if (record_pending && pass_fits) begin
                    accepted_vector <= vector;
                    accepted_set    <= set;
                    fraction        <= known_time;
                    rollback_start  <= 1'b1;
                    record_advance  <= 1'b1;
                    count_event     <= 1'b1;
                    count_gate      <= 1'b1;
                    count_shoot     <= head_shoot;
                    event_count     <= event_count + 2'd1;
                    time_now        <= edge_time;
                    vector          <= edge_vector;
                    step_state      <= ROLLBACK;
                end else begin
                    count_cut_cycles <= record_pending;
                    accepted_vector  <= vector;
                    accepted_set     <= set;
                    step_state       <= FINISH;
                end
            end

            DIVIDE: begin
                if (divided) begin
                    accepted_vector <= vector;
                    accepted_set    <= set;
                    fraction        <= 17'(tau);
                    rollback_start  <= 1'b1;
                    hint_load       <= 1'b1;
                    count_event     <= 1'b1;
                    count_diode     <= 1'b1;
                    event_count     <= event_count + 2'd1;
                    time_now        <= time_now + 17'(tau);
                    step_state      <= ROLLBACK;
                end
            end

            ROLLBACK: begin
                if (hint_load) vector <= gated_vector;
                wait_count <= 3'd2;
                retry_count <= '0;
                step_state <= LOOKUP;
            end

            FINISH: begin
                fraction     <= 17'd65536 - time_now;
                finish_start <= 1'b1;
                step_state   <= PUBLISH;
            end

            PUBLISH: begin
                publish        <= 1'b1;
                count_step     <= 1'b1;
                record_discard <= 1'b1;
                if (last_valid && !last_shoot) vector <= edge_vector;
                step_state     <= IDLE;
            end

            default: step_state <= IDLE;
        endcase

        if (rst || !run && step_state == IDLE) begin
            step_state      <= IDLE;
            vector          <= switch_init;
            accepted_vector <= switch_init;
            accepted_set    <= '0;
        end
    end

    assign round_kind         = round;
    assign coeff_read_address = set_base + word;

    // ------------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------------
    // Distributed memory with one saturating incrementer. An event sets its
    // pending bit, and the lowest pending counter is raised in the next
    // cycle. Entry 15 is never written, so a cleared counter reads it until
    // its next update.
    localparam logic [3:0] ZERO_ENTRY = 4'd15;

    logic [31:0] counter_memory [16];
    logic [15:0] count_pulse, count_pending, count_cleared, candidate, lowest;
    logic [3:0]  update_index;
    logic        update_write, update_cleared;
    logic [32:0] update_sum;

    assign count_pulse = {4'b0000, overflow, count_shoot, count_invalid, count_cut_cycles, count_cut_retry,
                          count_cut_fourth, count_retry, count_diode, count_gate, count_event, count_step, 1'b0};
    assign candidate   = count_pulse | count_pending;
    assign lowest      = candidate & (~candidate + 16'd1);
    assign update_sum  = {1'b0, counter_memory[update_cleared ? ZERO_ENTRY : update_index]} + 33'd1;

    always_ff @(posedge clk) begin
        if (update_write && !update_sum[32]) counter_memory[update_index] <= update_sum[31:0];

        update_write   <= |candidate;
        update_index   <= {|(lowest & 16'hFF00), |(lowest & 16'hF0F0), |(lowest & 16'hCCCC), |(lowest & 16'hAAAA)};
        update_cleared <= |(lowest & count_cleared);
        count_pending  <= candidate & ~lowest;
        count_cleared  <= count_cleared & ~lowest;

        if (rst || counter_clear) begin
            count_pending <= '0;
            count_cleared <= '1;
            update_write  <= 1'b0;
        end
    end

    assign counter_read_data = count_cleared[counter_read_index] ? 32'd0 : counter_memory[counter_read_index];

endmodule
