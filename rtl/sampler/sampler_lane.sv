// ============================================================================
// sampler_lane.sv  Edge records and window tokens of one lane
// ============================================================================

module sampler_lane (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [7:0]  vector,
    input  logic        changed,
    input  logic        shoot_through,
    input  logic [7:0]  sample_index,
    input  logic        window_end,
    input  logic [15:0] window_number,

    input  logic        fifo_ready,
    input  logic        fifo_active,
    output logic        fifo_valid,
    output logic [17:0] fifo_data,

    output logic [8:0]  window_drops
);

    // ------------------------------------------------------------------------
    // Record and token registers
    // ------------------------------------------------------------------------
    // Every input comes from the transport stage and goes straight into a
    // flop here, so the route from the gate banks has a whole sample period.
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
    logic [1:0]  tail;
    logic [2:0]  count;
    logic        pop;
    logic        room_two;
    logic        room_one;
    logic        take_record;
    logic        take_token;
    logic [1:0]  dropped;
    logic [1:0]  first_slot;
    logic [1:0]  second_slot;

    // The head word is offered to the FIFO straight from the queue, and
    // goes to the skid register when the FIFO refuses it. The queue pops
    // whenever the skid register is empty, and the free slots are counted
    // without the pop of the same cycle, so the queue logic never waits on
    // wr_ready.
    logic        skid_valid;
    logic [17:0] skid_word;

    assign pop        = (count != 3'd0) & ~skid_valid;
    assign fifo_valid = skid_valid | (count != 3'd0);
    assign fifo_data  = skid_valid ? skid_word : entries[head];
    assign room_two   = (count <= 3'd2);
    assign room_one   = (count == 3'd3);

    always_comb begin
        take_record = record_due & (room_two | (room_one & ~token_due));
        take_token  = token_due & (room_two | room_one);
        dropped = 2'({1'b0, record_due} + {1'b0, token_due} - {1'b0, take_record} - {1'b0, take_token});
    end

    assign first_slot  = tail;
    assign second_slot = first_slot + 2'd1;

    always_ff @(posedge clk) begin
        if (take_record) entries[first_slot] <= record_word;
        if (take_token)  entries[take_record ? second_slot : first_slot] <= token_word;
        if (!skid_valid) skid_word <= entries[head];
    end

    // The queue is emptied while the FIFO is closed by either reset, and
    // nothing is counted then, because the lane side is not running.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head       <= '0;
            tail       <= '0;
            count      <= '0;
            skid_valid <= 1'b0;
        end else if (!fifo_active) begin
            head       <= '0;
            tail       <= '0;
            count      <= '0;
            skid_valid <= 1'b0;
        end else begin
            head       <= head + {1'b0, pop};
            tail       <= tail + {1'b0, take_record} + {1'b0, take_token};
            count      <= count - {2'b00, pop} + {2'b00, take_record} + {2'b00, take_token};
            skid_valid <= fifo_valid & ~fifo_ready;
        end
    end

    // ------------------------------------------------------------------------
    // Drop count per window
    // ------------------------------------------------------------------------
    // window_drops changes only on the edge that ends the token cycle, which
    // also toggles the window pulse, so the solve domain can copy it when
    // the pulse arrives. The drops of a cycle are added one cycle later to
    // keep the queue logic out of the adder path, so the words dropped in
    // the token cycle itself are counted in the next window. window_drops
    // has no reset, because a sample reset must not change it while the
    // solve domain copies it.
    logic [8:0] drops_so_far;
    logic [1:0] dropped_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped_last <= '0;
            drops_so_far <= '0;
        end else begin
            dropped_last <= fifo_active ? dropped : 2'd0;
            if (token_due) drops_so_far <= '0;
            else           drops_so_far <= drops_so_far + {7'd0, dropped_last};
        end
    end

    always_ff @(posedge clk) begin
        if (token_due) window_drops <= drops_so_far + {7'd0, dropped_last};
    end

endmodule
