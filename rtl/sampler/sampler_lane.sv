// ============================================================================
// sampler_lane.sv  Edge records and window tokens of one lane
// ============================================================================

module sampler_lane (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [7:0]  vector,
    input  logic        primed,
    input  logic [7:0]  sample_index,
    input  logic        window_end,
    input  logic [15:0] window_number,
    input  logic [23:0] leg_pairs,

    input  logic        fifo_ready,
    input  logic        fifo_active,
    output logic        fifo_valid,
    output logic [17:0] fifo_data,

    output logic [8:0]  window_drops
);

    // ------------------------------------------------------------------------
    // Edge detect and shoot-through
    // ------------------------------------------------------------------------
    logic [7:0] previous;
    logic       changed;
    logic       shoot_through;

    always_ff @(posedge clk) previous <= vector;

    assign changed = primed & (vector != previous);

    always_comb begin
        shoot_through = 1'b0;
        for (int pair = 0; pair < 4; pair++) begin
            logic [2:0] gate_a;
            logic [2:0] gate_b;
            gate_a = leg_pairs[8*pair +: 3];
            gate_b = leg_pairs[8*pair + 4 +: 3];
            if (gate_a != gate_b && vector[gate_a] && vector[gate_b]) shoot_through = 1'b1;
        end
    end

    // One register stage between the edge detect and the queue, so the
    // compare and the queue update each get a whole sample period.
    logic [17:0] record_word;
    logic [17:0] token_word;
    logic        record_due;
    logic        token_due;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_due <= 1'b0;
            token_due  <= 1'b0;
        end else begin
            record_due <= changed;
            token_due  <= window_end;
        end
    end

    always_ff @(posedge clk) begin
        record_word <= {1'b0, shoot_through, sample_index, vector};
        token_word  <= {2'b10, window_number};
    end

    // ------------------------------------------------------------------------
    // Staging queue
    // ------------------------------------------------------------------------
    // A token and the record of the window's last sample arrive in the same
    // cycle, so up to two words are queued per cycle and one leaves. When
    // only one slot is free the token is kept and the record dropped.
    logic [17:0] entries [4];
    logic [1:0]  head;
    logic [2:0]  count;
    logic        pop;
    logic [2:0]  free;
    logic        take_record;
    logic        take_token;
    logic [1:0]  dropped;
    logic [1:0]  first_slot;
    logic [1:0]  second_slot;

    assign fifo_valid = (count != 3'd0);
    assign fifo_data  = entries[head];
    assign pop        = fifo_valid & fifo_ready;
    assign free       = 3'd4 - (count - {2'b00, pop});

    always_comb begin
        take_record = 1'b0;
        take_token  = 1'b0;
        if (free >= 3'd2) begin
            take_record = record_due;
            take_token  = token_due;
        end else if (free == 3'd1) begin
            take_token  = token_due;
            take_record = record_due & ~token_due;
        end
        dropped = 2'({1'b0, record_due} + {1'b0, token_due} - {1'b0, take_record} - {1'b0, take_token});
    end

    assign first_slot  = head + count[1:0];
    assign second_slot = first_slot + 2'd1;

    always_ff @(posedge clk) begin
        if (take_record) entries[first_slot] <= record_word;
        if (take_token)  entries[take_record ? second_slot : first_slot] <= token_word;
    end

    // The queue is emptied while the FIFO is closed by either reset, and
    // nothing is counted then, because the lane side is not running.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head  <= '0;
            count <= '0;
        end else if (!fifo_active) begin
            head  <= '0;
            count <= '0;
        end else begin
            head  <= head + {1'b0, pop};
            count <= count - {2'b00, pop} + {2'b00, take_record} + {2'b00, take_token};
        end
    end

    // ------------------------------------------------------------------------
    // Drop count per window
    // ------------------------------------------------------------------------
    // window_drops changes only on the cycle that queues the token, which
    // also sends the window pulse, so the solve domain can copy it then.
    logic [8:0] drops_so_far;
    logic [1:0] dropped_counted;

    assign dropped_counted = fifo_active ? dropped : 2'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drops_so_far <= '0;
            window_drops <= '0;
        end else if (token_due) begin
            drops_so_far <= '0;
            window_drops <= drops_so_far + {7'd0, dropped_counted};
        end else begin
            drops_so_far <= drops_so_far + {7'd0, dropped_counted};
        end
    end

endmodule
