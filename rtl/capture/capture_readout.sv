// ============================================================================
// capture_readout.sv  Block reads of capture memory for the host
// ============================================================================

module capture_readout #(
    parameter int RING_UNITS_LOG2 = 21
) (
    input  logic        clk,
    input  logic        rst_n,

    // block read port
    input  logic        block_request,
    input  logic [24:0] block_address,
    input  logic [12:0] block_units,
    output logic        block_start,
    output logic [7:0]  block_status,
    output logic [15:0] block_record,
    output logic [7:0]  block_data,
    output logic        block_data_valid,
    input  logic        block_data_ready,
    output logic        block_end,
    output logic [47:0] block_count,
    input  logic        block_abort,

    // record state
    input  logic [15:0] record_number,
    input  logic [47:0] accepted_units,

    // SDRAM controller read port
    input  logic        sdram_ready,
    output logic        read_request,
    output logic [23:0] read_address,
    output logic [6:0]  read_bursts,
    input  logic        read_accept,
    input  logic [15:0] read_data,
    input  logic        read_data_valid,
    input  logic        read_done
);

    localparam logic [7:0] OK         = 8'h00;
    localparam logic [7:0] BAD_LENGTH = 8'h06;
    localparam logic [7:0] IN_RESET   = 8'h07;

    localparam int CHUNK_UNITS = 16;
    localparam int DEPTH_LOG2  = 10;
    localparam int DEPTH       = 2**DEPTH_LOG2;

    // ------------------------------------------------------------------------
    // Request check
    // ------------------------------------------------------------------------
    // Both limits are powers of two, so they are checked as zero upper bits
    // or an exact match, in place of a compare on a carry chain.
    logic [21:0] end_unit;
    logic        length_good;

    assign end_unit    = {1'b0, block_address[24:4]} + 22'(block_units);
    assign length_good = (block_address[3:0] == '0) && (block_units != '0)
                      && (block_units[12] == 1'b0 || block_units == 13'd4096)
                      && (end_unit[21:RING_UNITS_LOG2] == '0 || end_unit == 22'(2**RING_UNITS_LOG2));

    // ------------------------------------------------------------------------
    // Block state
    // ------------------------------------------------------------------------
    logic                active;
    logic [20:0]         next_unit;
    logic [12:0]         units_to_request;
    logic                outstanding;
    logic                discarding;
    logic                last_request;
    logic                count_due;
    logic                count_ready;
    logic [DEPTH_LOG2:0] fill;
    logic [DEPTH_LOG2-1:0] write_pointer;
    logic [DEPTH_LOG2-1:0] read_pointer;
    logic                fetch;
    logic                fetched;
    logic                have_word;
    logic                low_byte;
    logic [15:0]         word_held;
    logic [15:0]         fifo_out;
    logic                push;
    logic                byte_taken;
    logic                finishing;
    logic                drop;
    logic [4:0]          chunk_bursts;

    assign drop         = block_abort | (block_request & active);
    assign push         = read_data_valid & ~discarding & active;
    assign fetch        = active & ~have_word & ~fetched & (fill != '0);
    assign byte_taken   = block_data_valid & block_data_ready;
    assign finishing    = active & count_ready & (fill == '0) & ~have_word & ~fetched;
    // The chunk size is registered, so a request waits one cycle after
    // next_unit or units_to_request change.
    logic chunk_valid;

    always_ff @(posedge clk) begin
        chunk_bursts <= (units_to_request[12:5] == '0 && units_to_request[4:0] < 5'(CHUNK_UNITS - 32'(next_unit[3:0])))
                      ? units_to_request[4:0] : 5'(CHUNK_UNITS - 32'(next_unit[3:0]));
    end

    assign block_data_valid = active & have_word;
    assign block_data       = low_byte ? word_held[7:0] : word_held[15:8];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_start      <= 1'b0;
            block_status     <= OK;
            block_record     <= '0;
            block_end        <= 1'b0;
            block_count      <= '0;
            active           <= 1'b0;
            next_unit        <= '0;
            units_to_request <= '0;
            outstanding      <= 1'b0;
            discarding       <= 1'b0;
            last_request     <= 1'b0;
            count_due        <= 1'b0;
            count_ready      <= 1'b0;
            read_request     <= 1'b0;
            read_address     <= '0;
            read_bursts      <= '0;
            chunk_valid      <= 1'b0;
            fetched          <= 1'b0;
            have_word        <= 1'b0;
            low_byte         <= 1'b0;
        end else begin
            block_start <= 1'b0;
            block_end   <= 1'b0;

            // SDRAM reads, one request at a time
            chunk_valid <= 1'b1;
            if (active && !outstanding && !drop && chunk_valid && units_to_request != '0 && sdram_ready
                    && fill <= (DEPTH_LOG2+1)'(DEPTH - 8 * CHUNK_UNITS)) begin
                read_request     <= 1'b1;
                read_address     <= 24'({next_unit, 3'b000});
                read_bursts      <= {2'b00, chunk_bursts};
                outstanding      <= 1'b1;
                chunk_valid      <= 1'b0;
                last_request     <= (units_to_request == 13'(chunk_bursts));
                next_unit        <= next_unit + 21'(chunk_bursts);
                units_to_request <= units_to_request - 13'(chunk_bursts);
            end
            if (read_accept) read_request <= 1'b0;
            if (read_done) begin
                outstanding <= 1'b0;
                discarding  <= 1'b0;
                if (last_request && !discarding && active && !drop) count_due <= 1'b1;
            end

            // The trailer count and record number are taken the cycle after
            // the last read ends, so they include a write or a re-arm accepted
            // in the same cycle.
            if (count_due) begin
                count_due    <= 1'b0;
                count_ready  <= 1'b1;
                block_record <= record_number;
                block_count  <= accepted_units;
            end

            // byte stream
            fetched <= fetch;
            if (fetched) begin
                have_word <= 1'b1;
                low_byte  <= 1'b0;
                word_held <= fifo_out;
            end else if (byte_taken) begin
                low_byte <= ~low_byte;
                if (low_byte) have_word <= 1'b0;
            end

            if (finishing && !drop) begin
                active      <= 1'b0;
                count_ready <= 1'b0;
                block_end   <= 1'b1;
            end

            // Abort: reads in flight finish into the discard.
            if (drop) begin
                active           <= 1'b0;
                units_to_request <= '0;
                count_due        <= 1'b0;
                count_ready      <= 1'b0;
                fetched          <= 1'b0;
                have_word        <= 1'b0;
                low_byte         <= 1'b0;
                if (outstanding && !read_done) discarding <= 1'b1;
            end

            // new block
            if (block_request && !block_abort) begin
                block_start  <= 1'b1;
                block_record <= record_number;
                if (!sdram_ready) begin
                    block_status <= IN_RESET;
                end else if (!length_good) begin
                    block_status <= BAD_LENGTH;
                end else begin
                    block_status     <= OK;
                    active           <= 1'b1;
                    next_unit        <= block_address[24:4];
                    units_to_request <= block_units;
                    chunk_valid      <= 1'b0;
                            count_due        <= 1'b0;
                    count_ready      <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Readout FIFO in block RAM
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill          <= '0;
            write_pointer <= '0;
            read_pointer  <= '0;
        end else if (drop) begin
            fill          <= '0;
            write_pointer <= '0;
            read_pointer  <= '0;
        end else begin
            if (push)  write_pointer <= write_pointer + 1'b1;
            if (fetch) read_pointer  <= read_pointer + 1'b1;
            fill <= fill + (DEPTH_LOG2+1)'(push) - (DEPTH_LOG2+1)'(fetch);
        end
    end

    (* ram_style = "block" *) logic [15:0] fifo [DEPTH];

    always_ff @(posedge clk) begin
        if (push) fifo[write_pointer] <= read_data;
        fifo_out <= fifo[read_pointer];
    end

endmodule
