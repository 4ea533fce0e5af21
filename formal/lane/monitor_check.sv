// ============================================================================
// monitor_check.sv  Monitor unit against the lane row arithmetic
// ============================================================================

module monitor_check (
    input  logic               clk,
    input  logic               rst,
    input  logic               start,
    input  logic               start_soon,
    input  logic               pass_start,
    input  logic               divide_allowed,
    input  logic [3:0]         slot_role [24],
    input  logic [16:0]        edge_fraction,
    input  logic [2:0]         interp_read_quad,
    input  logic signed [40:0] read_sum   [4],
    input  logic [4:0]         read_shift [4],
    input  logic [3:0]         read_index,
    input  logic [11:0]        switches,
    input  logic [31:0]        band,
    input  logic [16:0]        time_now,
    input  logic signed [49:0] interp_value,
    input  logic [5:0]         interp_shift,
    input  logic signed [49:0] interp_base_value,
    input  logic [5:0]         interp_base_shift,
    input  logic               pass_close
);

    logic               done;
    logic [11:0]        flip_mask;
    logic               inconsistent;
    logic               best_valid;
    logic [19:0]        best_key;
    logic [16:0]        best_time;
    logic               best_after_edge;
    logic [2:0]         read_quad;
    logic signed [35:0] shift_result;
    logic signed [35:0] base_shift_result;

    lane_monitor dut (.*);

    // ------------------------------------------------------------------------
    // Reference arithmetic
    // ------------------------------------------------------------------------
    localparam logic signed [63:0] MOST  = 64'sd34359738367;
    localparam logic signed [63:0] LEAST = -64'sd34359738368;

    function automatic logic signed [35:0] sat36(input logic signed [63:0] value);
        if (value > MOST)  return 36'(MOST);
        if (value < LEAST) return 36'(LEAST);
        return 36'(value);
    endfunction

    // KROW row, plain arithmetic
    function automatic logic signed [35:0] plain_row(input logic signed [40:0] acc, input logic [4:0] sh);
        logic signed [63:0] wide;
        wide = 64'(acc);
        if (sh <= 5'd8) return sat36(wide <<< (8 - sh));
        return sat36((wide + (64'sd1 <<< (sh - 9))) >>> (sh - 8));
    endfunction

    // CHI, CLO and CEXT rows, fresh arithmetic
    function automatic logic signed [35:0] fresh_row(input logic signed [40:0] acc_hi, input logic signed [40:0] acc_lo,
                                                     input logic signed [40:0] acc_ext, input logic [4:0] sh);
        logic signed [63:0] z;
        z = (64'(acc_hi) <<< 17) + 64'(acc_lo) + (64'(acc_ext) <<< 8);
        return sat36((z + (64'sd1 <<< (8 + sh))) >>> (9 + sh));
    endfunction

    // consistency check of one live monitor
    function automatic logic judged_inconsistent(input logic signed [35:0] y0, input logic signed [35:0] dy,
                                                 input logic on, input logic [31:0] limit);
        logic signed [63:0] magnitude;
        logic               forbidden, slope_forbidden;
        magnitude       = (y0 < 0) ? -64'(y0) : 64'(y0);
        forbidden       = on ? (y0 < 0) : (y0 > 0);
        slope_forbidden = on ? (dy < 0) : (dy > 0);
        return forbidden && (magnitude > 64'(limit) || (magnitude <= 64'(limit) && slope_forbidden));
    endfunction

    // ------------------------------------------------------------------------
    // Environment
    // ------------------------------------------------------------------------
    logic started = 1'b0;

    always_ff @(posedge clk) started <= 1'b1;

    // The pipeline data registers are not reset, so each check begins once
    // they hold values read in the run, two cycles for the shifters and five
    // for the judgement.
    logic [2:0] settle = 3'd0;
    logic       settled;

    assign settled = (settle == 3'd5);

    always_ff @(posedge clk) if (!settled) settle <= settle + 3'd1;

    always_comb if (!started) assume (rst);

    // A row sum holds at most 21 products of an 18-bit coefficient and an
    // 18-bit operand form, so it stays within 2**39 and the fresh combine
    // cannot wrap. A monitor index names one of the 12 switches.
    always_comb begin
        for (int p = 1; p < 4; p++) assume (read_sum[p] >= -41'sh8000000000 && read_sum[p] < 41'sh8000000000);
        assume (read_index < 4'd12);
    end

    // ------------------------------------------------------------------------
    // Row results along the pipeline
    // ------------------------------------------------------------------------
    // The quad read in the cycle after an issue carries the monitor rows, and
    // the results of its two shifters leave one and two cycles later.
    logic signed [35:0] expected_dy [1:4];
    logic signed [35:0] expected_y0 [1:4];
    logic signed [35:0] shifted_dy  [2:4];
    logic signed [35:0] shifted_y0  [3:4];
    logic [3:0]         index_pipe  [1:4];

    always_ff @(posedge clk) begin
        expected_dy[1] <= plain_row(read_sum[0], read_shift[0]);
        expected_y0[1] <= fresh_row(read_sum[1], read_sum[2], read_sum[3], read_shift[1]);
        index_pipe[1]  <= read_index;
        for (int s = 2; s <= 4; s++) begin
            expected_dy[s] <= expected_dy[s - 1];
            expected_y0[s] <= expected_y0[s - 1];
            index_pipe[s]  <= index_pipe[s - 1];
        end
        shifted_dy[2] <= shift_result;
        shifted_dy[3] <= shifted_dy[2];
        shifted_dy[4] <= shifted_dy[3];
        shifted_y0[3] <= base_shift_result;
        shifted_y0[4] <= shifted_y0[3];
    end

`ifdef SHIFT
    // ------------------------------------------------------------------------
    // Shifter results
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (settle >= 3'd2 && dut.valid_pipe[1]) assert (shift_result == expected_dy[1]);
        if (settle >= 3'd2 && dut.valid_pipe[2]) assert (base_shift_result == expected_y0[2]);
    end
`endif

`ifdef JUDGE
    // ------------------------------------------------------------------------
    // Flips and the inconsistent flag of a pass
    // ------------------------------------------------------------------------
    // The judgement is made on the shifter results, which the SHIFT task
    // proves equal to the row arithmetic, so this task leaves the shifters out
    // of the solver's reasoning.
    logic        tracking = 1'b0;
    logic [11:0] expected_mask;
    logic        expected_inconsistent;
    logic        pass_clear;
    logic        judged;

    assign pass_clear = (dut.monitor_state == 3'd0) && start;
    assign judged     = dut.valid_pipe[4] &&
                        judged_inconsistent(shifted_y0[4], shifted_dy[4], switches[index_pipe[4]], band);

    always_ff @(posedge clk) begin
        if (pass_clear && settled) begin
            tracking              <= 1'b1;
            expected_mask         <= '0;
            expected_inconsistent <= 1'b0;
        end
        if (judged && (tracking || settled)) begin
            expected_mask[index_pipe[4]] <= 1'b1;
            expected_inconsistent        <= 1'b1;
        end
    end

    always_comb begin
        if (tracking) begin
            assert (flip_mask == expected_mask);
            assert (inconsistent == expected_inconsistent);
        end
    end
`endif

`ifdef CROSSING
`define BATCH
`endif
`ifdef SELECT
`define BATCH
`endif

`ifdef BATCH
    // ------------------------------------------------------------------------
    // Batch schedule
    // ------------------------------------------------------------------------
    localparam logic [3:0] KROW = 4'd2;

    logic       busy = 1'b0;
    logic       batch_start;
    logic [6:0] elapsed;
    logic [2:0] quad_count;
    logic [2:0] quads_now;
    logic [2:0] since_reset = 3'd0;

    always_comb begin
        quads_now = '0;
        for (int q = 0; q < 6; q++) quads_now += 3'(slot_role[4 * q] == KROW);
    end

    assign batch_start = start && !busy && !rst;

    always_ff @(posedge clk) begin
        since_reset <= rst ? 3'd1 : (since_reset == 3'd6) ? 3'd6 : since_reset + 3'd1;
        if (batch_start) begin
            busy       <= 1'b1;
            elapsed    <= 7'd1;
            quad_count <= quads_now;
        end else begin
            elapsed <= elapsed + 7'd1;
            if (rst || done) busy <= 1'b0;
        end
    end

    // The sequencer starts a batch once its sums are final, at least w + 5
    // cycles after a reset, and starts the next one after done. The reset
    // task shows that the valid bits and best_valid, which are reset, make
    // this wait unnecessary, and these tasks keep it. The descriptors of a
    // batch are loaded in its first issue cycle and held until the next
    // batch issues, and divide_allowed changes only at done.
    logic [3:0] last_role [24];
    logic       last_allowed;

    always_ff @(posedge clk) begin
        last_role    <= slot_role;
        last_allowed <= divide_allowed;
    end

    always_comb begin
        if (busy || rst || since_reset != 3'd6) assume (!start);
        if (start || busy) assume (slot_role == last_role);
        if (busy) assume (divide_allowed == last_allowed);
    end

    // the divider feed
    logic        load;
    logic [35:0] load_numerator, load_denominator;
    logic [37:0] load_triple;
    logic [3:0]  load_index;

    assign load             = dut.divide_load;
    assign load_numerator   = dut.divide_source[71:36];
    assign load_denominator = dut.divide_source[35:0];
    assign load_triple      = dut.divide_triple;
    assign load_index       = dut.divide_source[75:72];
`endif

`ifdef CROSSING
    // ------------------------------------------------------------------------
    // Crossing monitors fed to the divider
    // ------------------------------------------------------------------------
    // Detection reads y0 and dy from the shifter results, which the SHIFT
    // task proves equal to the row arithmetic.
    function automatic logic crosses(input logic signed [35:0] y0, input logic signed [35:0] dy, input logic on);
        logic signed [36:0] y1;
        y1 = 37'(y0) + 37'(dy);
        return on ? (y0 >= 0 && y1 < 0) : (y0 <= 0 && y1 > 0);
    endfunction

    function automatic logic [35:0] magnitude(input logic signed [35:0] value);
        logic signed [36:0] wide;
        wide = 37'(value);
        return 36'((wide < 0) ? -wide : wide);
    endfunction

    // The monitor of quad i of the batch is judged e = 5 + i cycles after
    // start, and the decision falls in e = M + 5. A dividing batch then loads
    // the divider every nine cycles, once for each crossing monitor, and is
    // done with the read of the last quotient.
    logic        item_due;
    logic [2:0]  item;
    logic [7:0]  expected_crossing;
    logic        expected_inconsistent;
    logic [35:0] expected_numerator   [8];
    logic [35:0] expected_denominator [8];
    logic [3:0]  expected_index       [8];
    logic [7:0]  served;
    logic [2:0]  crossing_count;
    logic [2:0]  served_count;
    logic        divides;
    logic [6:0]  decide_at, done_at;
    logic        on_now;

    assign item_due  = busy && elapsed >= 7'd5 && elapsed < 7'd5 + 7'(quad_count);
    assign item      = 3'(elapsed - 7'd5);
    assign on_now    = switches[index_pipe[4]];
    assign decide_at = 7'd5 + 7'(quad_count);

    always_comb begin
        crossing_count = '0;
        served_count   = '0;
        for (int e = 0; e < 8; e++) begin
            crossing_count += 3'(expected_crossing[e]);
            served_count   += 3'(served[e]);
        end
    end

    assign divides = crossing_count != 3'd0 && !expected_inconsistent && divide_allowed;
    assign done_at = decide_at + (divides ? 7'(crossing_count) * 7'd9 : 7'd0);

    // lowest unserved crossing monitor that the load matches
    logic       matched;
    logic [2:0] match_entry;

    always_comb begin
        matched     = 1'b0;
        match_entry = '0;
        for (int e = 7; e >= 0; e--)
            if (expected_crossing[e] && !served[e] && load_numerator == expected_numerator[e] &&
                load_denominator == expected_denominator[e] && load_index == expected_index[e]) begin
                matched     = 1'b1;
                match_entry = 3'(e);
            end
    end

    always_ff @(posedge clk) begin
        if (batch_start) begin
            expected_crossing     <= '0;
            expected_inconsistent <= 1'b0;
            served                <= '0;
        end
        if (item_due) begin
            expected_numerator[item]   <= magnitude(shifted_y0[4]);
            expected_denominator[item] <= magnitude(shifted_dy[4]);
            expected_index[item]       <= index_pipe[4];
            expected_crossing[item]    <= crosses(shifted_y0[4], shifted_dy[4], on_now);
            if (judged_inconsistent(shifted_y0[4], shifted_dy[4], on_now, band)) expected_inconsistent <= 1'b1;
        end
        if (busy && load && matched) served[match_entry] <= 1'b1;
    end

    always_comb begin
        if (!rst && since_reset == 3'd6) begin
            if (!busy) assert (!load && !done);
            if (busy) begin
                assert (done == (elapsed == done_at));
                assert (load == (divides && elapsed >= decide_at && elapsed < done_at &&
                                 (elapsed - decide_at) % 7'd9 == 7'd0));
                if (load) begin
                    assert (matched);
                    assert (load_numerator < load_denominator);
                    assert (load_triple == 38'(load_denominator) * 38'd3);
                end
                if (done && divides) assert ((served | (load ? 8'd1 << match_entry : 8'd0)) == expected_crossing);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Unit state along the batch, for the induction
    // ------------------------------------------------------------------------
    function automatic logic [2:0] lowest(input logic [7:0] mask);
        logic [2:0] first;
        first = '0;
        for (int e = 7; e >= 0; e--) if (mask[e]) first = 3'(e);
        return first;
    endfunction

    // mask less its lowest k quads
    function automatic logic [5:0] without_lowest(input logic [5:0] mask, input logic [6:0] k);
        logic [5:0] rest;
        logic [6:0] seen;
        rest = mask;
        seen = '0;
        for (int q = 0; q < 6; q++)
            if (mask[q] && seen < k) begin
                rest[q] = 1'b0;
                seen    = seen + 7'd1;
            end
        return rest;
    endfunction

    function automatic logic [5:0] quads_of(input logic [3:0] role [24]);
        logic [5:0] mask;
        for (int q = 0; q < 6; q++) mask[q] = (role[4 * q] == KROW);
        return mask;
    endfunction

    logic [6:0] division_cycle;
    logic [6:0] judged_count;

    // quads issued one to five cycles ago fill the judgement pipeline
    logic [7:0] issued_before, issued_long_ago;

    assign issued_before   = (elapsed >= 7'd8) ? 8'hFF : (8'd1 << elapsed) - 8'd1;
    assign issued_long_ago = (elapsed < 7'(quad_count)) ? 8'h00 :
                             (elapsed >= 7'd8 + 7'(quad_count)) ? 8'hFF :
                             (8'd1 << (elapsed - 7'(quad_count))) - 8'd1;

    assign judged_count = (elapsed <= 7'd5) ? 7'd0 : (elapsed >= decide_at) ? 7'(quad_count) : elapsed - 7'd5;

    assign division_cycle = elapsed - decide_at - 7'd1;

    always_comb begin
        assert (since_reset <= 3'd6);
        if (busy) assert (since_reset == 3'd6);
        if (!rst && since_reset == 3'd6) begin
            if (!busy) assert (dut.monitor_state == 3'd0 && dut.valid_pipe == 5'd0);
            if (busy) assert (dut.valid_pipe == 5'(issued_before & ~issued_long_ago));
            assert (dut.idle_remaining == without_lowest(quads_of(last_role), 7'd1));
            if (busy) begin
                assert (elapsed <= done_at);
                assert (quad_count == quads_now && quad_count <= 3'd6);
                assert ((expected_crossing >> judged_count) == 8'd0);
                assert ((served & ~expected_crossing) == 8'd0);
                if (elapsed <= decide_at) assert (served == 8'd0);
            end
            if (busy && elapsed < 7'(quad_count)) begin
                assert (dut.monitor_state == 3'd1);
                assert (7'(dut.sequence_number) == elapsed);
                assert (dut.pending == without_lowest(dut.monitor_quads, elapsed));
                assert (dut.sweep_remaining == without_lowest(dut.monitor_quads, elapsed + 7'd1));
            end
            if (busy && elapsed >= 7'(quad_count) && elapsed < decide_at) begin
                assert (dut.monitor_state == 3'd2);
                assert (7'(dut.drain_count) == decide_at - elapsed);
            end
            if (busy) begin
                assert (elapsed != 7'd0);
                assert (dut.crossing == expected_crossing);
                for (int e = 0; e < 8; e++) begin
                    if (expected_crossing[e]) assert (expected_numerator[e] < expected_denominator[e]);
                    if (expected_crossing[e])
                        assert (dut.entry[e] == {expected_index[e], expected_numerator[e], expected_denominator[e]});
                end
                assert (dut.crossing_any == (expected_crossing != 8'd0));
                assert (dut.inconsistent == expected_inconsistent);
                if (expected_crossing != 8'd0) assert (dut.first_entry == lowest(expected_crossing));
            end
            if (busy && elapsed == decide_at) assert (dut.monitor_state == 3'd3);
            if (busy && elapsed > decide_at) begin
                assert (dut.monitor_state == 3'd4);
                assert (7'(dut.divide_count) == division_cycle % 7'd9);
                assert (dut.crossing_left == (expected_crossing & ~served));
                assert (7'(served_count) == division_cycle / 7'd9 + 7'd1);
                if (dut.divide_count != 4'd0) begin
                    assert (dut.left_empty == (dut.crossing_left == 8'd0));
                    assert (dut.lowest_left == lowest(dut.crossing_left));
                end
            end
        end
    end
`endif

`ifdef SELECT
    // ------------------------------------------------------------------------
    // Earliest candidate of a pass
    // ------------------------------------------------------------------------
    // The divider is a cut point here, so its quotient is free in every
    // cycle. divider.sby proves the quotient that is read nine cycles after
    // a load, and this task takes exactly that value as the fraction of the
    // monitor loaded. A pass opens at pass_start and closes at a free input.
    logic        open = 1'b0;
    logic [3:0]  read_age = 4'd0;
    logic [3:0]  divided_index;
    logic        reading;
    logic        expected_valid;
    logic [15:0] expected_fraction;
    logic [3:0]  expected_winner;
    logic [16:0] last_time;
    logic [16:0] last_edge;
    logic [15:0] fraction;
    logic        in_step, earlier;

    assign reading  = read_age == 4'd9;
    assign fraction = dut.quotient;
    assign in_step  = 18'(time_now) + 18'(fraction) < 18'd65536;
    assign earlier  = !expected_valid || fraction < expected_fraction ||
                      (fraction == expected_fraction && divided_index < expected_winner);

    always_ff @(posedge clk) begin
        last_time <= time_now;
        last_edge <= edge_fraction;

        if (rst)             open <= 1'b0;
        else if (pass_start) open <= 1'b1;
        else if (pass_close) open <= 1'b0;

        if (load) begin
            read_age      <= 4'd1;
            divided_index <= load_index;
        end else if (reading) begin
            read_age <= 4'd0;
        end else if (read_age != 4'd0) begin
            read_age <= read_age + 4'd1;
        end
        if (rst) read_age <= 4'd0;

        if (reading && in_step && earlier) begin
            expected_valid    <= 1'b1;
            expected_fraction <= fraction;
            expected_winner   <= divided_index;
        end
        if (pass_start) expected_valid <= 1'b0;
    end

    // A time within the step runs from 0 to 65,536. The sequencer raises
    // pass_start before the first batch of a pass and moves time_now only
    // between passes. edge_fraction follows the head record, which moves
    // within a pass only when no record is pending, and best_after_edge is
    // not read then.
    always_comb begin
        assume (time_now <= 17'd65536);
        if (busy) assume (!pass_start);
        if (open) assume (time_now == last_time && edge_fraction == last_edge);
    end

    always_comb begin
        if (open && !rst) begin
            assert (best_valid == expected_valid);
            if (expected_valid) begin
                assert (best_key == {expected_fraction, expected_winner});
                assert (best_time == time_now + 17'(expected_fraction));
                assert (best_after_edge == (17'(expected_fraction) >= edge_fraction));
            end
        end
    end

    // division in flight, for the induction
    always_comb begin
        assert (read_age <= 4'd9);
        if (!rst && since_reset != 3'd0) begin
            assert ((dut.monitor_state == 3'd4) == (read_age != 4'd0));
            if (read_age != 4'd0) begin
                assert (4'(dut.divide_count) == read_age - 4'd1);
                assert (dut.divide_index == divided_index);
            end
        end
    end
`endif

endmodule
