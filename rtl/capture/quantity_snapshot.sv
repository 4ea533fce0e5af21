// ============================================================================
// quantity_snapshot.sv  Lane quantities in three banks for capture
// ============================================================================

module quantity_snapshot #(
    parameter int LANES          = 6,
    parameter int SNAPSHOT_PHASE = 85
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [6:0]       solve_phase,
    input  logic             solve_aligned,

    // lane quantity streams
    input  logic             quantity_valid  [LANES],
    input  logic [5:0]       quantity_index  [LANES],
    input  logic [35:0]      quantity_value  [LANES],
    input  logic             quantity_commit [LANES],
    input  logic             lane_running    [LANES],

    // capture read port
    output logic             snapshot_strobe,
    output logic [15:0]      snapshot_window,
    output logic [LANES-1:0] snapshot_stale,
    input  logic             read_enable,
    input  logic [2:0]       read_lane,
    input  logic [5:0]       read_index,
    output logic [35:0]      read_value
);

    // Numbers 0-12 and 16-31 take the slot of their own number, and numbers
    // 32-34 the free slots 13-15. The others are never stored and read as
    // zero, so their slot is of no use. The range and the counters below are
    // decoded by hand, because yosys maps every compare and sum onto a carry
    // chain, and nextpnr pads each chain with two cells at either end.
    function automatic logic mapped(input logic [5:0] number);
        return (!number[5] && !number[4] && !(number[3] && number[2] && (number[1] || number[0])))
            || (!number[5] && number[4])
            || (number[5] && number[4:2] == 3'b000 && !(number[1] && number[0]));
    endfunction

    function automatic logic [4:0] next_slot(input logic [4:0] slot);
        for (int bit_index = 0; bit_index < 5; bit_index++)
            next_slot[bit_index] = slot[bit_index] ^ &(slot | ~5'((1 << bit_index) - 1));
    endfunction

    function automatic logic [4:0] slot_of(input logic [5:0] number);
        return number[5] ? {3'b011, number[1] | number[0], ~number[0]} : number[4:0];
    endfunction

    logic take;
    logic sweeping;
    logic clearing;
    logic [4:0] sweep_slot;

    assign take = solve_aligned & (solve_phase == 7'(SNAPSHOT_PHASE));

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------
    logic        word_valid  [LANES];
    logic [4:0]  word_slot   [LANES];
    logic [35:0] word_value  [LANES];
    logic        word_window [LANES];
    logic        commit      [LANES];
    logic        running     [LANES];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int lane = 0; lane < LANES; lane++) begin
                word_valid[lane]  <= 1'b0;
                word_window[lane] <= 1'b0;
                commit[lane]      <= 1'b0;
                running[lane]     <= 1'b0;
            end
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                word_valid[lane]  <= quantity_valid[lane] & mapped(quantity_index[lane]) & ~sweeping;
                word_window[lane] <= quantity_valid[lane] & (quantity_index[lane] == 6'd34);
                commit[lane]      <= quantity_commit[lane];
                running[lane]     <= lane_running[lane];
            end
        end
    end

    // The sweep after a reset writes zero into bank 0 of every slot through
    // these registers.
    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            word_slot[lane] <= sweeping ? sweep_slot : slot_of(quantity_index[lane]);
            if (sweeping) word_value[lane] <= '0;
            else          word_value[lane] <= quantity_value[lane];
        end
    end

    // ------------------------------------------------------------------------
    // Slot tags
    // ------------------------------------------------------------------------
    // Each slot has three banks and a tag in LUT RAM. The tag names the bank
    // of the last word, the commit that word belongs to (modulo 8), the bank
    // of the last word of an earlier commit, and whether that commit is the
    // one just before. The third bank holds the word before that one. A word
    // of the step that the tag names replaces the last word, and the first
    // word of a later step goes to the third bank, so a slot keeps the last
    // words of its three latest steps.
    //
    // Tags one to four commits behind are rewritten to the snapshot's commit
    // in cycles without a word, so a commit number never wraps into the
    // window of the open steps. After a reset every tag and bank 0 of every
    // slot are cleared in 32 cycles, while the lanes are still halted. The
    // tags then name bank 0, and a slot's first word goes to bank 2, so a
    // read of a slot or of its earlier words before they were written
    // returns the cleared word. A tag that no word has written is never
    // ahead.
    typedef struct packed {
        logic [1:0] bank;
        logic [1:0] earlier;
        logic       adjacent;
        logic [2:0] commit;
    } tag_t;

    localparam tag_t CLEARED = '{bank: 2'd0, earlier: 2'd1, adjacent: 1'b0, commit: 3'd0};

    function automatic logic [1:0] third_bank(input logic [1:0] bank, input logic [1:0] earlier);
        return bank ^ earlier ^ 2'b11;
    endfunction

    logic [2:0] commits       [LANES];
    logic [2:0] last_commits  [LANES];
    logic [2:0] snap_commits  [LANES];
    logic       committed     [LANES];
    logic       was_running   [LANES];
    logic [1:0] write_bank    [LANES];

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) last_commits[lane] = commits[lane] + 3'(commit[lane]);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweeping   <= 1'b1;
            clearing   <= 1'b0;
            sweep_slot <= '0;
            for (int lane = 0; lane < LANES; lane++) begin
                commits[lane]      <= '0;
                snap_commits[lane] <= '0;
                committed[lane]    <= 1'b0;
                was_running[lane]  <= 1'b0;
            end
            snapshot_stale <= '0;
        end else begin
            sweep_slot <= next_slot(sweep_slot);
            if (sweep_slot == 5'd31) sweeping <= 1'b0;
            clearing <= sweeping;
            for (int lane = 0; lane < LANES; lane++) begin
                if (commit[lane]) commits[lane] <= commits[lane] + 3'd1;

                // Without snapshots the count follows the lane, so no tag
                // looks ahead at the first snapshot after a realignment.
                if (take || !solve_aligned) snap_commits[lane] <= last_commits[lane];
                // A lane is stale when it runs at this snapshot and at the one
                // before and has not committed between them.
                if (take) begin
                    snapshot_stale[lane] <= running[lane] & was_running[lane] & ~(committed[lane] | commit[lane]);
                    was_running[lane]    <= running[lane];
                    committed[lane]      <= 1'b0;
                end else if (commit[lane]) begin
                    committed[lane] <= 1'b1;
                end
            end
        end
    end

    logic [1:0] read_bank [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : tags
        tag_t       write_copy [32];
        tag_t       read_copy  [32];
        tag_t       current;
        tag_t       updated;
        tag_t       scrub_tag;
        tag_t       read_tag;
        logic [4:0] look_slot;
        logic [4:0] tag_slot;
        logic [4:0] scrub_slot;
        logic [4:0] scrub_at;
        logic [2:0] age;
        logic [2:0] lead;
        logic [2:0] word_commit;
        logic       scrub_due;
        logic       tag_write;

        assign look_slot   = word_valid[lane] ? word_slot[lane] : scrub_slot;
        assign current     = write_copy[look_slot];
        assign age         = snap_commits[lane] - current.commit;
        assign word_commit = last_commits[lane] + 3'd1;

        // A scrub is written in the cycle after its tag is read. When a word
        // takes that cycle, the slot is checked again in the next free cycle.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                scrub_slot <= '0;
                scrub_due  <= 1'b0;
            end else begin
                if (!word_valid[lane]) scrub_slot <= next_slot(scrub_slot);
                else if (scrub_due)    scrub_slot <= scrub_at;
                scrub_due <= !sweeping && !word_valid[lane] && age >= 3'd1 && age <= 3'd4;
            end
        end

        always_ff @(posedge clk) begin
            scrub_at  <= scrub_slot;
            scrub_tag <= current;
        end

        always_comb begin
            updated   = scrub_tag;
            tag_slot  = scrub_at;
            tag_write = 1'b0;
            if (sweeping) begin
                updated   = CLEARED;
                tag_slot  = sweep_slot;
                tag_write = 1'b1;
            end else if (word_valid[lane]) begin
                updated = current;
                if (current.commit != word_commit) begin
                    updated.bank     = third_bank(current.bank, current.earlier);
                    updated.earlier  = current.bank;
                    updated.adjacent = (current.commit == last_commits[lane]);
                    updated.commit   = word_commit;
                end
                tag_slot  = word_slot[lane];
                tag_write = 1'b1;
            end else if (scrub_due) begin
                updated.commit = snap_commits[lane];
                tag_write      = 1'b1;
            end
        end

        assign write_bank[lane] = updated.bank & ~{2{clearing}};

        always_ff @(posedge clk) begin
            if (tag_write) begin
                write_copy[tag_slot] <= updated;
                read_copy[tag_slot]  <= updated;
            end
        end

        // A tag whose commit is one to three ahead of the snapshot's belongs
        // to a step after the snapshot. One ahead, the earlier word is the
        // snapshot's. Further ahead, the earlier word belongs to the step
        // just before when adjacent is set, and the third bank then holds the
        // snapshot's word.
        assign read_tag = read_copy[slot_of(read_index)];
        assign lead     = read_tag.commit - snap_commits[lane];

        always_comb begin
            if (lead[2] || lead == 3'd0)                 read_bank[lane] = read_tag.bank;
            else if (lead == 3'd1 || !read_tag.adjacent) read_bank[lane] = read_tag.earlier;
            else                                         read_bank[lane] = third_bank(read_tag.bank, read_tag.earlier);
        end
    end

    // ------------------------------------------------------------------------
    // Window number of lane 0
    // ------------------------------------------------------------------------
    logic [15:0] open_window;
    logic [15:0] committed_window;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_window      <= '0;
            committed_window <= '0;
            snapshot_window  <= '0;
            snapshot_strobe  <= 1'b0;
        end else begin
            if (word_window[0]) open_window      <= word_value[0][15:0];
            if (commit[0])      committed_window <= open_window;
            if (take)           snapshot_window  <= commit[0] ? open_window : committed_window;
            snapshot_strobe <= take;
        end
    end

    // ------------------------------------------------------------------------
    // Value store, one block RAM per lane
    // ------------------------------------------------------------------------
    logic       address_valid;
    logic [2:0] address_lane;
    logic       lane_in_range;

    assign lane_in_range = (32'(read_lane) < LANES);

    always_ff @(posedge clk) begin
        address_valid <= lane_in_range && mapped(read_index) && !sweeping && !clearing;
        address_lane  <= read_lane;
    end

    // read_enable only qualifies the request, every cycle reads
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_enable;
    assign unused_enable = read_enable;
    /* verilator lint_on UNUSEDSIGNAL */

    // Every lane not read returns zero, so the lanes are merged with an OR in
    // place of a multiplexer.
    logic [35:0]      lane_value [LANES];
    logic [LANES-1:0] lane_read;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) lane_read[lane] = address_valid && address_lane == 3'(lane);
    end

    // Between two snapshots a lane sends words of at most two steps after
    // the first, and none of them goes to a bank that a read of that
    // snapshot names. A read therefore never meets a write to its word, so
    // the block RAM is built without collision logic.
    for (genvar lane = 0; lane < LANES; lane++) begin : stores
        (* ram_style = "block", no_rw_check *) logic [35:0] store [128];
        logic [35:0] stored;

        always_ff @(posedge clk) begin
            if (word_valid[lane] || clearing) store[{write_bank[lane], word_slot[lane]}] <= word_value[lane];
            stored <= store[{read_bank[lane], slot_of(read_index)}];
`ifdef SNAPSHOT_COLLISION_CHECK
            // The block RAM leaves the read of a word written in the same
            // cycle undefined, so simulation reads a random word there.
            if (word_valid[lane] && read_enable && read_lane == 3'(lane) && mapped(read_index) && !sweeping
                    && !clearing && {write_bank[lane], word_slot[lane]} == {read_bank[lane], slot_of(read_index)}) begin
                stored <= {$urandom(), 4'($urandom())};
                $error("snapshot RAM collision on lane %0d, slot %0d", lane, word_slot[lane]);
            end
`endif
        end

        always_ff @(posedge clk) begin
            if (lane_read[lane]) lane_value[lane] <= stored;
            else                 lane_value[lane] <= '0;
        end
    end

    always_comb begin
        read_value = '0;
        for (int lane = 0; lane < LANES; lane++) read_value = read_value | lane_value[lane];
    end

endmodule
