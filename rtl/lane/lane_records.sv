// ============================================================================
// lane_records.sv  Edge record intake, timing and window buffer
// ============================================================================

module lane_records (
    input  logic        clk,
    input  logic        rst,
    input  logic        running,
    input  logic        clear,

    // record FIFO, first word fall through
    input  logic        record_valid,
    input  logic [17:0] record_data,
    output logic        record_ready,

    // step interface
    output logic        token_available,
    output logic [15:0] token_window,
    input  logic        token_accept,
    output logic        record_pending,
    output logic [15:0] head_time,
    output logic [7:0]  head_gate,
    output logic        head_shoot,
    output logic        last_valid,
    output logic [7:0]  last_gate,
    output logic        last_shoot,
    input  logic        record_advance,
    input  logic        record_discard,

    output logic        overflow
);

    // ------------------------------------------------------------------------
    // Sample time t = (k * 65536 + 75) / 150, two quotient bits a cycle
    // ------------------------------------------------------------------------
    logic        converting;
    logic [2:0]  convert_count;
    logic [8:0]  remainder;
    logic [15:0] dividend_low;
    logic [15:0] quotient;
    logic        convert_shoot;
    logic [7:0]  convert_gate;
    logic        convert_done;

    logic [8:0]  step_one, step_two;
    logic        bit_one, bit_two;

    always_comb begin
        logic [9:0] trial;
        trial    = {remainder, dividend_low[15]};
        bit_one  = (trial >= 10'd150);
        step_one = bit_one ? 9'(trial - 10'd150) : trial[8:0];
        trial    = {step_one, dividend_low[14]};
        bit_two  = (trial >= 10'd150);
        step_two = bit_two ? 9'(trial - 10'd150) : trial[8:0];
    end

    logic pop_record;
    logic pop_token;

    assign pop_record   = running && record_valid && !record_data[17] && !converting && !convert_done;
    assign pop_token    = running && record_valid &&  record_data[17] && token_accept;
    assign record_ready = !running || pop_record || pop_token;

    always_ff @(posedge clk) begin
        convert_done <= 1'b0;
        if (rst || !running) begin
            converting <= 1'b0;
        end else if (pop_record) begin
            converting    <= 1'b1;
            convert_count <= '0;
            remainder     <= {1'b0, record_data[15:8]};
            dividend_low  <= 16'd75;
            quotient      <= '0;
            convert_shoot <= record_data[16];
            convert_gate  <= record_data[7:0];
        end else if (converting) begin
            remainder     <= step_two;
            dividend_low  <= {dividend_low[13:0], 2'b00};
            quotient      <= {quotient[13:0], bit_one, bit_two};
            convert_count <= convert_count + 3'd1;
            if (convert_count == 3'd7) begin
                converting   <= 1'b0;
                convert_done <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Window buffer: the step's records, then the next window's
    // ------------------------------------------------------------------------
    logic [24:0] ring [32];
    logic [4:0]  write_pointer;
    logic [4:0]  head_pointer;
    logic [4:0]  window_end;
    logic [4:0]  collected;
    logic [4:0]  remaining;
    logic        keep_record;
    logic [8:0]  written_last, window_last;

    assign keep_record = convert_done && collected != 5'd16;

    // The last record written is also held in flops, which saves a second
    // read port on the ring for the window's last record.
    always_ff @(posedge clk) begin
        if (keep_record) begin
            ring[write_pointer] <= {convert_shoot, quotient, convert_gate};
            written_last        <= {convert_shoot, convert_gate};
        end
    end

    // The step consumes its window from the head, so the head plus the
    // records remaining is always the end of the window taken with the token.
    always_ff @(posedge clk) begin
        overflow <= 1'b0;
        if (rst || clear || !running) begin
            write_pointer <= '0;
            head_pointer  <= '0;
            collected     <= '0;
            remaining     <= '0;
            last_valid    <= 1'b0;
        end else begin
            if (convert_done) begin
                if (collected != 5'd16) begin
                    write_pointer <= write_pointer + 5'd1;
                    collected     <= collected + 5'd1;
                end else begin
                    overflow <= 1'b1;
                end
            end
            if (pop_token) begin
                remaining    <= collected;
                last_valid   <= (collected != 5'd0);
                window_end   <= write_pointer;
                window_last  <= written_last;
                collected    <= keep_record ? 5'd1 : 5'd0;
            end else if (record_advance) begin
                head_pointer <= head_pointer + 5'd1;
                remaining    <= remaining - 5'd1;
            end else if (record_discard) begin
                head_pointer <= window_end;
                remaining    <= '0;
            end
        end
    end

    // A token waits until the record ahead of it is in the buffer.
    assign token_available = running && record_valid && record_data[17] && !converting && !convert_done;
    assign token_window    = record_data[15:0];


    // The head record is registered off the distributed memory. It settles
    // one cycle after the pointer moves, long before the next decision that
    // reads it, and the last record follows the token a cycle later too.
    always_ff @(posedge clk) begin
        record_pending <= (remaining != 5'd0);
        head_shoot <= ring[head_pointer][24];
        head_time  <= ring[head_pointer][23:8];
        head_gate  <= ring[head_pointer][7:0];
        last_shoot <= window_last[8];
        last_gate  <= window_last[7:0];
    end

endmodule
