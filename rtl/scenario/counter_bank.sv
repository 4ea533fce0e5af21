// ============================================================================
// counter_bank.sv  Saturating event counters in LUT RAM
// ============================================================================

module counter_bank #(
    parameter int COUNTERS = 20,
    parameter int AMOUNTS  = 6,
    parameter int WIDTH    = 32
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        clear,

    // counters 0 to AMOUNTS - 1 add an amount, the others count events
    input  logic [AMOUNTS-1:0]          amount_valid,
    input  logic [8:0]                  amount [AMOUNTS],
    input  logic [COUNTERS-1:0]         event_pulse,

    // host read, answered when the scan reaches the counter
    input  logic                        read_request,
    input  logic [4:0]                  read_index,
    output logic                        read_done,
    output logic [WIDTH-1:0]            read_data
);

    localparam int INDEX_WIDTH = 5;

    // ------------------------------------------------------------------------
    // Pending amounts
    // ------------------------------------------------------------------------
    // Each counter is updated once per scan of COUNTERS cycles. An amount is
    // held until its scan slot, and an event counter keeps up to three
    // events, which covers every source of the region. A clear wins over
    // events in the same cycle and marks every counter to restart at zero.
    logic [INDEX_WIDTH-1:0] scan;
    logic [COUNTERS-1:0]    zeroed;
    logic [1:0]             events [COUNTERS];
    logic [8:0]             held   [AMOUNTS];
    logic [8:0]             scan_amount;
    logic                   scan_zeroed;

    always_comb begin
        scan_amount = '0;
        scan_zeroed = 1'b0;
        for (int index = 0; index < COUNTERS; index++) begin
            if (scan == INDEX_WIDTH'(index)) begin
                scan_zeroed = zeroed[index];
                if (index < AMOUNTS) scan_amount = held[index];
                else                 scan_amount = {7'd0, events[index]};
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan   <= '0;
            zeroed <= '1;
            for (int index = 0; index < COUNTERS; index++) events[index] <= '0;
            for (int index = 0; index < AMOUNTS; index++)  held[index]   <= '0;
        end else begin
            scan <= (scan == INDEX_WIDTH'(COUNTERS - 1)) ? '0 : scan + 1'b1;

            for (int index = 0; index < COUNTERS; index++) begin
                if (clear) begin
                    zeroed[index] <= 1'b1;
                    events[index] <= '0;
                end else begin
                    if (scan == INDEX_WIDTH'(index)) zeroed[index] <= 1'b0;
                    if (scan == INDEX_WIDTH'(index))
                        events[index] <= {1'b0, event_pulse[index]};
                    else if (event_pulse[index] && events[index] != 2'd3)
                        events[index] <= events[index] + 2'd1;
                end
            end

            for (int index = 0; index < AMOUNTS; index++) begin
                if (clear)                     held[index] <= '0;
                else if (amount_valid[index])  held[index] <= amount[index];
                else if (scan == INDEX_WIDTH'(index)) held[index] <= '0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read, add and write back
    // ------------------------------------------------------------------------
    // The scan reads one counter per cycle and writes it back on the next.
    // Consecutive slots name different counters, so the read never meets
    // the write of the same counter.
    logic [WIDTH-1:0]       counts [2**INDEX_WIDTH];
    logic [WIDTH-1:0]       old_count;
    logic [INDEX_WIDTH-1:0] update_index;
    logic [WIDTH-1:0]       update_base;
    logic [8:0]             update_amount;
    logic                   update_valid;
    logic [WIDTH:0]         sum;
    logic [WIDTH-1:0]       new_count;
    logic                   read_waiting;
    logic [INDEX_WIDTH-1:0] read_target;

    assign old_count = counts[scan];
    assign sum       = {1'b0, update_base} + {{(WIDTH - 8){1'b0}}, update_amount};
    assign new_count = sum[WIDTH] ? '1 : sum[WIDTH-1:0];

    always_ff @(posedge clk) begin
        update_index  <= scan;
        update_base   <= (scan_zeroed || clear) ? '0 : old_count;
        update_amount <= clear ? '0 : scan_amount;
        if (update_valid) counts[update_index] <= (clear ? '0 : new_count);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
            read_waiting <= 1'b0;
            read_target  <= '0;
            read_done    <= 1'b0;
            read_data    <= '0;
        end else begin
            update_valid <= 1'b1;
            read_done    <= 1'b0;
            if (read_request) begin
                read_waiting <= 1'b1;
                read_target  <= read_index;
            end else if (read_waiting && update_valid && update_index == read_target) begin
                read_waiting <= 1'b0;
                read_done    <= 1'b1;
                read_data    <= clear ? '0 : new_count;
            end
        end
    end

endmodule
