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
    // Sample time t = (k * 65536 + 75) / 150, by table in one cycle
    // ------------------------------------------------------------------------
    // The quotient is the sum of two 16-entry tables on the high and low
    // nibble of k, kept with five fraction bits and floored. Every k from 0
    // to 255 gives the exact quotient this way, so the intake takes a word
    // every cycle and never holds a token back.
    typedef logic [21:0] part_table_t [16];

    function automatic part_table_t high_parts();
        for (int a = 0; a < 16; a++) high_parts[a] = 22'((longint'(a) * 16 * 65536 * 32) / 150);
    endfunction

    function automatic part_table_t low_parts();
        for (int b = 0; b < 16; b++) low_parts[b] = 22'(((longint'(b) * 65536 + 75) * 32) / 150);
    endfunction

    localparam part_table_t HIGH_PART = high_parts();
    localparam part_table_t LOW_PART  = low_parts();

    logic [15:0] quotient;
    logic        convert_shoot;
    logic [7:0]  convert_gate;
    logic        convert_done;
    // the fraction bits and the bit above 16 are dropped
    /* verilator lint_off UNUSEDSIGNAL */
    logic [21:0] time_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    logic pop_record;
    logic pop_token;

    assign pop_record   = running && record_valid && !record_data[17];
    assign pop_token    = running && record_valid &&  record_data[17] && token_accept;
    assign record_ready = !running || pop_record || pop_token;
    assign time_sum     = HIGH_PART[record_data[15:12]] + LOW_PART[record_data[11:8]];

    always_ff @(posedge clk) begin
        convert_done <= 1'b0;
        if (!rst && pop_record) begin
            convert_done  <= 1'b1;
            quotient      <= time_sum[20:5];
            convert_shoot <= record_data[16];
            convert_gate  <= record_data[7:0];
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

    // Five-bit sums in LUTs. Yosys puts every wider $alu on a carry chain,
    // and the chain's feed-in and feed-out cells cost more than the sum.
    function automatic logic [4:0] add5(input logic [4:0] a, input logic [4:0] b, input logic carry_in);
        logic carry;
        carry = carry_in;
        for (int i = 0; i < 5; i++) begin
            add5[i] = a[i] ^ b[i] ^ carry;
            carry   = (a[i] & b[i]) | (carry & (a[i] ^ b[i]));
        end
    endfunction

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
                    write_pointer <= add5(write_pointer, 5'd0, 1'b1);
                    collected     <= add5(collected, 5'd0, 1'b1);
                end else begin
                    overflow <= 1'b1;
                end
            end
            // a record kept with the token came ahead of it in the FIFO
            if (pop_token) begin
                remaining    <= add5(collected, 5'd0, keep_record);
                last_valid   <= (collected != 5'd0) || keep_record;
                window_end   <= add5(write_pointer, 5'd0, keep_record);
                window_last  <= keep_record ? {convert_shoot, convert_gate} : written_last;
                collected    <= '0;
            end else if (record_advance) begin
                head_pointer <= add5(head_pointer, 5'd0, 1'b1);
                remaining    <= add5(remaining, 5'h1F, 1'b0);
            end else if (record_discard) begin
                head_pointer <= window_end;
                remaining    <= '0;
            end
        end
    end

    assign token_available = running && record_valid && record_data[17];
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
