// ============================================================================
// source_engine.sv  Sine and constant sources of every lane
// ============================================================================

module source_engine #(
    parameter int LANES = 6
) (
    input  logic               clk,
    input  logic               rst_n,

    // parameter access from the register port
    input  logic               param_write,
    input  logic [4:0]         param_source,
    input  logic [2:0]         param_field,
    input  logic [31:0]        param_data,
    input  logic               read_request,
    output logic               read_done,
    output logic [31:0]        read_data,
    output logic               ready,

    // restart of a halted lane at its written phase
    input  logic [LANES-1:0]   restart,

    // lanes
    input  logic [LANES-1:0]   source_request,
    output logic [LANES-1:0]   source_valid,
    output logic [35:0]        source_start  [LANES][4],
    output logic [35:0]        source_change [LANES][4],
    output logic [LANES-1:0]   source_late,

    // packed quarter-wave table port
    output logic [9:0]         table_address,
    input  logic [71:0]        table_data
);

    localparam int ENTRIES = 4 * LANES;
    localparam int DEPTH   = 32;
    localparam int LAST    = 14;

    localparam logic [2:0] FIELD_MODE      = 3'd0;
    localparam logic [2:0] FIELD_OFFSET_LO = 3'd1;
    localparam logic [2:0] FIELD_OFFSET_HI = 3'd2;
    localparam logic [2:0] FIELD_AMPL_LO   = 3'd3;
    localparam logic [2:0] FIELD_AMPL_HI   = 3'd4;
    localparam logic [2:0] FIELD_PHASE     = 3'd5;
    localparam logic [2:0] FIELD_FREQUENCY = 3'd6;

    localparam logic [27:0] FULL_SCALE = 28'h800_0000;

    // in range exactly when bits 39 to 35 agree
    function automatic logic [35:0] saturate36(input logic signed [39:0] value);
        if (value[39:35] == 5'b00000 || value[39:35] == 5'b11111) return value[35:0];
        else if (value[39])                                       return 36'h8_0000_0000;
        else                                                      return 36'h7_FFFF_FFFF;
    endfunction

    // ------------------------------------------------------------------------
    // Clear sweep after reset
    // ------------------------------------------------------------------------
    // The parameter memories are LUT RAM without a reset, so every entry is
    // written with zero before the first access is served.
    logic [4:0] sweep;
    logic       sweeping;

    assign sweeping = (sweep != 5'(ENTRIES));
    assign ready    = ~sweeping;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)        sweep <= '0;
        else if (sweeping) sweep <= sweep + 5'd1;
    end

    // ------------------------------------------------------------------------
    // Parameter memories
    // ------------------------------------------------------------------------
    logic [1:0]  mode_memory      [DEPTH];
    logic [3:0]  offset_hi_memory [DEPTH];
    logic [3:0]  ampl_hi_memory   [DEPTH];
    logic        offset_written   [DEPTH];
    logic        ampl_written     [DEPTH];
    logic        base_written     [DEPTH];
    logic        frequency_written[DEPTH];
    logic [31:0] phase_memory     [DEPTH];

    logic [4:0]  write_index;
    logic [31:0] write_data;
    logic [6:0]  write_field;

    always_comb begin
        write_index = sweeping ? sweep : param_source;
        write_data  = sweeping ? '0 : param_data;
        write_field = '0;
        if (sweeping)         write_field = '1;
        else if (param_write) write_field[param_field] = 1'b1;
    end

    always_ff @(posedge clk) begin
        if (write_field[FIELD_MODE])      mode_memory[write_index]      <= write_data[1:0];
        if (write_field[FIELD_OFFSET_HI]) offset_hi_memory[write_index] <= write_data[3:0];
        if (write_field[FIELD_AMPL_HI])   ampl_hi_memory[write_index]   <= write_data[3:0];
        if (write_field[FIELD_PHASE])     base_written[write_index]     <= ~sweeping;
        if (write_field[FIELD_FREQUENCY]) frequency_written[write_index] <= ~sweeping;
        if (write_field[FIELD_OFFSET_LO]) offset_written[write_index]   <= ~sweeping;
        if (write_field[FIELD_AMPL_LO])   ampl_written[write_index]     <= ~sweeping;
    end

    // ------------------------------------------------------------------------
    // Job scheduler
    // ------------------------------------------------------------------------
    // A sample starts on slot 0 of every three cycles. The two multipliers
    // give the interpolation and four amplitude products of a sample in
    // those three cycles. A shift list moves a lane's four sources on by a
    // window. A restart list loads u(0) into the next-value memory of all
    // four, then shifts them once to give u(0) and u(1) - u(0). Shifts go
    // first, because only a running lane waits for its answer.
    logic [1:0]       slot;
    logic             job_active;
    logic [2:0]       job_lane;
    logic             job_restart;
    logic [2:0]       job_step;
    logic [LANES-1:0] restart_pending;
    logic [LANES-1:0] shift_pending;
    logic [LANES-1:0] busy;
    logic [LANES-1:0] waiting;
    logic [LANES-1:0] answer;
    logic [3:0]       wait_cycles [LANES];
    logic             start_valid;
    logic [4:0]       start_index;
    logic             start_load;
    logic             start_last;
    logic             starting;
    logic             last_start;
    logic             pick;
    logic [2:0]       pick_lane;
    logic             pick_restart;
    logic             tag_valid [1:LAST];
    logic [4:0]       tag_index [1:LAST];
    logic             tag_load  [1:LAST];
    logic             tag_last  [1:LAST];

    always_comb begin
        pick         = 1'b0;
        pick_lane    = '0;
        pick_restart = 1'b0;
        for (int lane = LANES - 1; lane >= 0; lane--) begin
            if (restart_pending[lane] && !busy[lane]) begin
                pick         = 1'b1;
                pick_lane    = 3'(lane);
                pick_restart = 1'b1;
            end
        end
        for (int lane = LANES - 1; lane >= 0; lane--) begin
            if (shift_pending[lane]) begin
                pick         = 1'b1;
                pick_lane    = 3'(lane);
                pick_restart = 1'b0;
            end
        end
        pick = pick & (~job_active | last_start) & ~sweeping & (slot == 2'd0);
    end

    assign starting   = job_active & (slot == 2'd0);
    assign last_start = starting & start_last;

    assign start_valid = starting;
    assign start_index = {job_lane, job_step[1:0]};
    assign start_load  = job_restart & ~job_step[2];
    assign start_last  = (job_step == (job_restart ? 3'd7 : 3'd3));

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            answer[lane] = (waiting[lane] | source_request[lane]) & ~busy[lane] &
                           ~restart_pending[lane] & ~shift_pending[lane] & ~sweeping;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot            <= '0;
            job_active      <= 1'b0;
            job_lane        <= '0;
            job_restart     <= 1'b0;
            job_step        <= '0;
            restart_pending <= '1;
            shift_pending   <= '0;
            busy            <= '0;
            waiting         <= '0;
            source_valid    <= '0;
            source_late     <= '0;
            for (int lane = 0; lane < LANES; lane++) wait_cycles[lane] <= '0;
        end else begin
            slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;

            if (pick) begin
                job_active  <= 1'b1;
                job_lane    <= pick_lane;
                job_restart <= pick_restart;
                job_step    <= '0;
            end else if (last_start) begin
                job_active <= 1'b0;
            end else if (starting) begin
                job_step <= job_step + 3'd1;
            end

            for (int lane = 0; lane < LANES; lane++) begin
                if (pick && pick_lane == 3'(lane)) begin
                    busy[lane] <= 1'b1;
                    if (pick_restart) restart_pending[lane] <= 1'b0;
                    else              shift_pending[lane]   <= 1'b0;
                end
                if (tag_valid[LAST] && tag_last[LAST] && 32'(tag_index[LAST][4:2]) == lane)
                    busy[lane] <= 1'b0;
                if (restart[lane]) restart_pending[lane] <= 1'b1;
                if (answer[lane])  shift_pending[lane]   <= 1'b1;

                // answer within eight cycles of the request, or count it late
                source_valid[lane] <= answer[lane];
                source_late[lane]  <= answer[lane] & (wait_cycles[lane] > 4'd7);
                if (answer[lane]) begin
                    waiting[lane]     <= 1'b0;
                    wait_cycles[lane] <= '0;
                end else if (waiting[lane] | source_request[lane]) begin
                    waiting[lane]     <= 1'b1;
                    if (wait_cycles[lane] != 4'hF) wait_cycles[lane] <= wait_cycles[lane] + 4'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sample pipeline tags
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int offset = 1; offset <= LAST; offset++) tag_valid[offset] <= 1'b0;
        end else begin
            tag_valid[1] <= start_valid;
            for (int offset = 2; offset <= LAST; offset++) tag_valid[offset] <= tag_valid[offset - 1];
        end
    end

    always_ff @(posedge clk) begin
        tag_index[1] <= start_index;
        tag_load[1]  <= start_load;
        tag_last[1]  <= start_last;
        for (int offset = 2; offset <= LAST; offset++) begin
            tag_index[offset] <= tag_index[offset - 1];
            tag_load[offset]  <= tag_load[offset - 1];
            tag_last[offset]  <= tag_last[offset - 1];
        end
    end

    // ------------------------------------------------------------------------
    // Offset 0: parameters and phase
    // ------------------------------------------------------------------------
    logic [4:0]         read_index;
    logic [2:0]         read_field;
    logic               read_pending;
    logic [31:0]        phase_now;
    logic [31:0]        phase_in_1;
    logic [35:0]        step_word;
    logic [31:0]        step_data;
    logic [1:0]         mode_1;
    logic [3:0]         offset_1;
    logic [3:0]         ampl_1;
    logic [4:0]         memory_index;

    // The parameter memories have one read port, shared with host reads,
    // which use it on cycles that start no sample.
    assign memory_index  = starting ? start_index : read_index;
    assign phase_now     = phase_memory[memory_index];

    always_ff @(posedge clk) begin
        if (starting) begin
            phase_in_1    <= start_load ? step_data : phase_now + step_data;
            mode_1        <= mode_memory[memory_index];
            offset_1      <= offset_hi_memory[memory_index];
            ampl_1        <= ampl_hi_memory[memory_index];
        end
    end

    // ------------------------------------------------------------------------
    // Low words in block RAM
    // ------------------------------------------------------------------------
    // OFFSET_LO (word 0) and AMPL_LO (word 1) of every source sit in one
    // DP16KD, which is not cleared after reset. A word that has not been
    // written since reset reads as zero through the synchronous reset of
    // the RAM output register, so no sweep is needed. The engine reads
    // AMPL_LO in slot 2 and OFFSET_LO in slot 1, and the host in slot 0.
    (* no_rw_check *) logic [31:0] low_memory [2 * DEPTH];
    logic [31:0] low_word;
    logic        low_read;
    logic [4:0]  low_index;
    logic        low_field;
    logic        low_written;
    logic        host_low;

    always_ff @(posedge clk) begin
        if (!sweeping && (write_field[FIELD_OFFSET_LO] || write_field[FIELD_AMPL_LO]))
            low_memory[{write_index, write_field[FIELD_AMPL_LO]}] <= write_data;
    end

    always_comb begin
        low_read  = 1'b1;
        low_index = read_index;
        low_field = (read_field == FIELD_AMPL_LO);
        if (tag_valid[5]) begin
            low_index = tag_index[5];
            low_field = 1'b1;
        end else if (tag_valid[10]) begin
            low_index = tag_index[10];
            low_field = 1'b0;
        end else if (!host_low) begin
            low_read = 1'b0;
        end
    end

    assign low_written = low_field ? ampl_written[low_index] : offset_written[low_index];

    always_ff @(posedge clk) begin
        if (low_read) begin
            if (!low_written) low_word <= '0;
            else              low_word <= low_memory[{low_index, low_field}];
        end
    end

    // OFFSET_LO and AMPL_LO come from the block RAM, read in a cycle that
    // the engine leaves free and taken from its output register one cycle
    // later.
    logic read_low;
    logic low_issued;

    logic read_step;
    logic step_issued;
    logic step_ready;
    logic host_step;

    assign read_low  = (read_field == FIELD_OFFSET_LO) || (read_field == FIELD_AMPL_LO);
    assign host_low  = read_pending & read_low & ~low_issued & ~sweeping;
    assign read_step = (read_field == FIELD_PHASE) || (read_field == FIELD_FREQUENCY);
    assign host_step = read_pending & read_step & ~step_issued & ~step_ready & ~sweeping & (slot == 2'd2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            low_issued   <= 1'b0;
            step_issued  <= 1'b0;
            step_ready   <= 1'b0;
            read_done    <= 1'b0;
            read_index   <= '0;
            read_field   <= '0;
            read_data    <= '0;
        end else begin
            read_done <= 1'b0;
            if (read_request) begin
                read_pending <= 1'b1;
                read_index   <= param_source;
                read_field   <= param_field;
            end else if (low_issued) begin
                low_issued   <= 1'b0;
                read_pending <= 1'b0;
                read_done    <= 1'b1;
                read_data    <= low_word;
            end else if (host_low) begin
                low_issued <= ~tag_valid[5] & ~tag_valid[10];
            end else if (step_issued) begin
                step_issued <= 1'b0;
                step_ready  <= 1'b1;
            end else if (step_ready) begin
                step_ready   <= 1'b0;
                read_pending <= 1'b0;
                read_done    <= 1'b1;
                read_data    <= (read_field == FIELD_PHASE) ? phase_now - step_data : step_data;
            end else if (host_step) begin
                step_issued <= 1'b1;
            end else if (read_pending && !read_low && !read_step && !starting && !sweeping) begin
                read_pending <= 1'b0;
                read_done    <= 1'b1;
                case (read_field)
                    FIELD_MODE:      read_data <= {30'd0, mode_memory[memory_index]};
                    FIELD_OFFSET_HI: read_data <= {{28{offset_hi_memory[memory_index][3]}},
                                                   offset_hi_memory[memory_index]};
                    FIELD_AMPL_HI:   read_data <= {{28{ampl_hi_memory[memory_index][3]}},
                                                   ampl_hi_memory[memory_index]};
                    default:         read_data <= '0;
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Offset 1: phase update and table index
    // ------------------------------------------------------------------------
    logic [30:0] folded;
    logic [12:0] table_index_2;
    logic [17:0] fraction_2;
    logic        negate_2;

    always_ff @(posedge clk) begin
        if (sweeping)          phase_memory[sweep]        <= '0;
        else if (tag_valid[1]) phase_memory[tag_index[1]] <= phase_in_1;
    end

    assign folded = phase_in_1[30] ? 31'h4000_0000 - {1'b0, phase_in_1[29:0]} : {1'b0, phase_in_1[29:0]};

    always_ff @(posedge clk) begin
        if (tag_valid[1]) begin
            table_index_2 <= folded[30:18];
            fraction_2    <= folded[17:0];
            negate_2      <= phase_in_1[31];
        end
    end

    // ------------------------------------------------------------------------
    // Offsets 2 to 6: table read and interpolation
    // ------------------------------------------------------------------------
    // Word i >> 2 gives S[i] = base + m * delta + e[m] and S[i + 1] with
    // m = i & 3, so one read serves the sample. Entry 4096 is 2**27 and is
    // substituted, with a zero difference, because its fraction is zero.
    // Every stage register is rewritten three cycles later by the next
    // sample, so values used later travel in their own registers.
    logic [71:0]        word_4;
    logic [26:0]        word_base;
    logic [15:0]        word_delta;
    logic signed [8:0]  word_e2;
    logic signed [8:0]  word_e3;
    logic signed [10:0] word_e4;
    logic [1:0]         position;
    logic signed [11:0] spread_now;
    logic signed [11:0] spread_next;
    logic [17:0]        delta_times;
    logic [17:0]        difference;
    logic signed [18:0] step_5;
    logic               quarter_5;
    logic               negate_5;
    logic [27:0]        entry_6;

    assign table_address = table_index_2[11:2];

    always_ff @(posedge clk) begin
        if (tag_valid[3]) word_4 <= table_data;
    end

    assign word_base  = word_4[26:0];
    assign word_delta = word_4[42:27];
    assign word_e2    = word_4[51:43];
    assign word_e3    = word_4[60:52];
    assign word_e4    = word_4[71:61];
    assign position   = table_index_2[1:0];

    always_comb begin
        case (position)
            2'd0: begin
                spread_now  = '0;
                spread_next = '0;
                delta_times = '0;
            end
            2'd1: begin
                spread_now  = '0;
                spread_next = 12'(word_e2);
                delta_times = 18'(word_delta);
            end
            2'd2: begin
                spread_now  = 12'(word_e2);
                spread_next = 12'(word_e3);
                delta_times = {1'b0, word_delta, 1'b0};
            end
            default: begin
                spread_now  = 12'(word_e3);
                spread_next = 12'(word_e4);
                delta_times = 18'(word_delta) + {1'b0, word_delta, 1'b0};
            end
        endcase
        difference = table_index_2[12] ? 18'd0 :
                     18'($signed({4'd0, word_delta}) + 20'(spread_next) - 20'(spread_now));
    end

    always_ff @(posedge clk) begin
        if (tag_valid[4]) begin
            step_5    <= $signed({1'b0, delta_times}) + 19'(spread_now);
            quarter_5 <= table_index_2[12];
            negate_5  <= negate_2;
        end
        if (tag_valid[5]) entry_6 <= quarter_5 ? FULL_SCALE : {1'b0, word_base} + 28'(step_5);
    end

    // ------------------------------------------------------------------------
    // Multipliers
    // ------------------------------------------------------------------------
    // Every operand is an 18-bit signed number. An unsigned low part is fed
    // as signed, and its top bit is made good in the correction term. The
    // interpolation takes the interp multiplier in slot 1 (offset 4), and
    // the amplitude products follow from offset 7.
    //   slot   interp multiplier           amplitude multiplier
    //   1      difference * fraction (4)   ampl_low * sine_low (7)
    //   2      ampl_low * sine_high (8)    ampl_high * sine_low (8)
    //   0      --                          ampl_high * sine_high (9)
    logic signed [17:0] interp_a;
    logic signed [17:0] interp_b;
    logic signed [35:0] interp_product;
    logic signed [17:0] ampl_a;
    logic signed [17:0] ampl_b;
    logic signed [35:0] ampl_product;

    logic signed [35:0] interp_start;
    logic [1:0]         mode_4;
    logic [3:0]         offset_4;
    logic [3:0]         ampl_4;
    logic [1:0]         mode_7;
    logic [3:0]         offset_7;
    logic signed [35:0] ampl_7;
    logic [1:0]         mode_10;
    logic [3:0]         offset_10;
    logic [1:0]         mode_13;
    logic signed [35:0] offset_12;
    logic signed [28:0] sine_7;
    logic signed [17:0] sine_high;
    logic signed [17:0] sine_low;

    assign sine_high = 18'($signed(sine_7[28:18])) + 18'(sine_7[17]);
    assign sine_low  = sine_7[17:0];

    always_ff @(posedge clk) begin
        case (slot)
            2'd1: begin
                interp_a <= difference;
                interp_b <= fraction_2;
                ampl_a   <= ampl_7[17:0];
                ampl_b   <= sine_low;
            end
            2'd2: begin
                interp_a <= ampl_7[17:0];
                interp_b <= sine_high;
                ampl_a   <= ampl_7[35:18];
                ampl_b   <= sine_low;
            end
            default: begin
                interp_a <= ampl_7[17:0];
                interp_b <= sine_high;
                ampl_a   <= ampl_7[35:18];
                ampl_b   <= sine_high;
            end
        endcase
        interp_product <= interp_a * interp_b;
        ampl_product   <= ampl_a * ampl_b;
    end

    always_ff @(posedge clk) begin
        if (tag_valid[4]) begin
            interp_start <= {fraction_2[17] ? difference : 18'd0, 18'h2_0000};
        end
        if (tag_valid[3]) begin
            mode_4   <= mode_1;
            offset_4 <= offset_1;
            ampl_4   <= ampl_1;
        end
        if (tag_valid[6]) begin
            mode_7   <= mode_4;
            offset_7 <= offset_4;
            ampl_7   <= {ampl_4, low_word};
        end
        if (tag_valid[9]) begin
            mode_10   <= mode_7;
            offset_10 <= offset_7;
        end
        if (tag_valid[11]) offset_12 <= {offset_10, low_word};
        if (tag_valid[12]) mode_13   <= mode_10;
    end

    // ------------------------------------------------------------------------
    // Offset 6: interpolated sine
    // ------------------------------------------------------------------------
    logic [17:0] interp_step;
    logic [28:0] magnitude;

    assign interp_step = 18'((interp_product + interp_start) >>> 18);
    assign magnitude   = {1'b0, entry_6} + {11'd0, interp_step};

    always_ff @(posedge clk) begin
        if (tag_valid[6]) sine_7 <= negate_5 ? -magnitude : magnitude;
    end

    // ------------------------------------------------------------------------
    // Offsets 7 to 12: amplitude product
    // ------------------------------------------------------------------------
    // a * s = P11 * 2**36 + (P10 + P01) * 2**18 + P00 + a[17] * (s << 18),
    // with s split into sine_high (bits 28:18 plus bit 17) and the signed
    // low 18 bits. Every term but P00 is a multiple of 2**18, so the sum
    // plus the rounding 2**26 is kept in units of 2**18 and P00 enters as
    // P00 >>> 18. Its low bits cannot carry, and the source is this sum
    // shifted right by 9.
    logic signed [29:0] correction_8;
    logic signed [30:0] low_10;
    logic signed [36:0] middle_11;
    logic signed [37:0] partial_12;
    logic signed [35:0] high_12;
    logic signed [37:0] total_13;
    logic [17:0]        total_low_13;

    always_ff @(posedge clk) begin
        if (tag_valid[7])  correction_8 <= (ampl_7[17] ? 30'(sine_7) : 30'sd0) + 30'sd256;
        if (tag_valid[9])  low_10       <= 31'(correction_8) + 31'($signed(ampl_product[35:18]));
        if (tag_valid[10]) middle_11    <= 37'(ampl_product) + 37'(interp_product);
        if (tag_valid[11]) partial_12   <= 38'(low_10) + 38'(middle_11);
        if (tag_valid[11]) high_12      <= ampl_product;
        if (tag_valid[12]) total_13     <= 38'(high_12) + 38'(partial_12 >>> 18);
        if (tag_valid[12]) total_low_13 <= partial_12[17:0];
    end

    // ------------------------------------------------------------------------
    // Offset 13: source value
    // ------------------------------------------------------------------------
    logic signed [39:0] sine_value;
    logic [35:0]        value_14;
    logic [35:0]        next_old;

    // The step memory is a second DP16KD. Word 0 of a source holds u(k + 1),
    // read at offset 12 in slot 0 and written at offset 14 in slot 2. Words 1
    // and 2 hold PHASE and FREQUENCY, prefetched in slot 1 for the sample that
    // starts next and read by the host in slot 2. Their output is registered
    // once more in step_data, because the RAM output is too late for an adder. A restart writes word 0
    // before a shift reads it, and an unwritten PHASE or FREQUENCY reads as
    // zero through the synchronous reset of the RAM output register, so the
    // memory is never cleared.
    (* no_rw_check *) logic [35:0] step_memory [4 * DEPTH];
    logic [6:0]  step_address;
    logic        step_read;
    logic        step_written;
    logic        prefetch_load;
    logic        hold_valid;
    logic [6:0]  hold_address;
    logic [31:0] hold_data;
    logic        host_step_write;

    assign prefetch_load = job_restart & ~job_step[2];

    always_comb begin
        step_read    = 1'b1;
        step_written = 1'b1;
        step_address = {tag_index[12], 2'd0};
        if (slot == 2'd1 && job_active) begin
            step_address = {job_lane, job_step[1:0], prefetch_load ? 2'd1 : 2'd2};
            step_written = prefetch_load ? base_written[{job_lane, job_step[1:0]}] :
                                           frequency_written[{job_lane, job_step[1:0]}];
        end else if (host_step) begin
            step_address = {read_index, 2'd2};
            step_written = frequency_written[read_index];
        end else if (!(slot == 2'd0 && tag_valid[12])) begin
            step_read = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (step_read) begin
            if (!step_written) step_word <= '0;
            else               step_word <= step_memory[step_address];
        end
        if (tag_valid[13]) next_old <= step_word;
        step_data <= step_word[31:0];
    end

    // A host write that meets the write-back of a sample is held for one
    // cycle, because write-backs are three cycles apart.
    assign host_step_write = !sweeping && (write_field[FIELD_PHASE] || write_field[FIELD_FREQUENCY]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) hold_valid <= 1'b0;
        else        hold_valid <= host_step_write & tag_valid[LAST];
    end

    always_ff @(posedge clk) begin
        if (host_step_write) begin
            hold_address <= {write_index, write_field[FIELD_PHASE] ? 2'd1 : 2'd2};
            hold_data    <= write_data;
        end
        if (tag_valid[LAST])
            step_memory[{tag_index[LAST], 2'd0}] <= value_14;
        else if (hold_valid)
            step_memory[hold_address] <= {4'd0, hold_data};
        else if (host_step_write)
            step_memory[{write_index, write_field[FIELD_PHASE] ? 2'd1 : 2'd2}] <= {4'd0, write_data};
    end

    assign sine_value = 40'(offset_12) + 40'($signed({total_13, total_low_13}) >>> 9);

    always_ff @(posedge clk) begin
        if (tag_valid[13]) begin
            case (mode_13)
                2'd1:    value_14 <= offset_12;
                2'd2:    value_14 <= saturate36(sine_value);
                default: value_14 <= '0;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Offset 14: write back
    // ------------------------------------------------------------------------
    logic signed [39:0] change;
    logic [35:0]        start_value  [ENTRIES];
    logic [35:0]        change_value [ENTRIES];

    assign change = 40'($signed(value_14)) - 40'($signed(next_old));


    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int entry = 0; entry < ENTRIES; entry++) begin
                start_value[entry]  <= '0;
                change_value[entry] <= '0;
            end
        end else if (tag_valid[LAST] && !tag_load[LAST]) begin
            start_value[tag_index[LAST]]  <= next_old;
            change_value[tag_index[LAST]] <= saturate36(change);
        end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : outputs
        for (genvar source = 0; source < 4; source++) begin : sources
            assign source_start[lane][source]  = start_value[4 * lane + source];
            assign source_change[lane][source] = change_value[4 * lane + source];
        end
    end

endmodule
