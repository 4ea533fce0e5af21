// ============================================================================
// source_engine.sv  Sine and constant sources of three lanes
// ============================================================================

module source_engine #(
    parameter int LANES = 3
) (
    input  logic               clk,
    input  logic               rst_n,

    // parameter access from the register port
    input  logic               param_write,
    input  logic [3:0]         param_source,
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
    localparam int DEPTH   = 16;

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

    assign sweeping = ~sweep[4];
    assign ready    = ~sweeping;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)        sweep <= '0;
        else if (sweeping) sweep <= sweep + 5'd1;
    end

    // ------------------------------------------------------------------------
    // Parameter memories
    // ------------------------------------------------------------------------
    logic [1:0]  mode_memory      [DEPTH];
    logic [31:0] offset_lo_memory [DEPTH];
    logic [3:0]  offset_hi_memory [DEPTH];
    logic [31:0] ampl_lo_memory   [DEPTH];
    logic [3:0]  ampl_hi_memory   [DEPTH];
    logic [31:0] base_memory      [DEPTH];
    logic [31:0] frequency_memory [DEPTH];
    logic [31:0] phase_memory     [DEPTH];
    logic [35:0] next_memory      [DEPTH];

    logic [3:0]  write_index;
    logic [31:0] write_data;
    logic [6:0]  write_field;

    always_comb begin
        write_index = sweeping ? sweep[3:0] : param_source;
        write_data  = sweeping ? '0 : param_data;
        write_field = '0;
        if (sweeping)         write_field = '1;
        else if (param_write) write_field[param_field] = 1'b1;
    end

    always_ff @(posedge clk) begin
        if (write_field[FIELD_MODE])      mode_memory[write_index]      <= write_data[1:0];
        if (write_field[FIELD_OFFSET_LO]) offset_lo_memory[write_index] <= write_data;
        if (write_field[FIELD_OFFSET_HI]) offset_hi_memory[write_index] <= write_data[3:0];
        if (write_field[FIELD_AMPL_LO])   ampl_lo_memory[write_index]   <= write_data;
        if (write_field[FIELD_AMPL_HI])   ampl_hi_memory[write_index]   <= write_data[3:0];
        if (write_field[FIELD_PHASE])     base_memory[write_index]      <= write_data;
        if (write_field[FIELD_FREQUENCY]) frequency_memory[write_index] <= write_data;
    end

    // ------------------------------------------------------------------------
    // Job scheduler
    // ------------------------------------------------------------------------
    // A sample starts on slot 0 of every five cycles, so the one multiplier
    // serves the interpolation of one sample and the four amplitude
    // products of the one before it. A restart list loads u(0) into the
    // next-value memory of all four sources, then shifts them once to give
    // u(0) and u(1) - u(0). A shift list moves every source on by a window.
    logic [2:0]       slot;
    logic             job_active;
    logic [1:0]       job_lane;
    logic             job_restart;
    logic [2:0]       job_step;
    logic [LANES-1:0] restart_pending;
    logic [LANES-1:0] shift_pending;
    logic [LANES-1:0] busy;
    logic [LANES-1:0] waiting;
    logic [LANES-1:0] answer;
    logic [3:0]       wait_cycles [LANES];
    logic             start_valid;
    logic [3:0]       start_index;
    logic             start_load;
    logic             start_last;
    logic             starting;
    logic             last_start;
    logic             pick;
    logic [1:0]       pick_lane;
    logic             pick_restart;
    logic             tag_valid [1:15];
    logic [3:0]       tag_index [1:15];
    logic             tag_load  [1:15];
    logic             tag_last  [1:15];

    always_comb begin
        pick         = 1'b0;
        pick_lane    = '0;
        pick_restart = 1'b0;
        for (int lane = LANES - 1; lane >= 0; lane--) begin
            if (shift_pending[lane]) begin
                pick      = 1'b1;
                pick_lane = 2'(lane);
            end
        end
        for (int lane = LANES - 1; lane >= 0; lane--) begin
            if (restart_pending[lane] && !busy[lane]) begin
                pick         = 1'b1;
                pick_lane    = 2'(lane);
                pick_restart = 1'b1;
            end
        end
        pick = pick & (~job_active | last_start) & ~sweeping;
    end

    assign starting   = job_active & (slot == 3'd0);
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
            slot <= (slot == 3'd4) ? 3'd0 : slot + 3'd1;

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
                if (pick && pick_lane == 2'(lane)) begin
                    busy[lane] <= 1'b1;
                    if (pick_restart) restart_pending[lane] <= 1'b0;
                    else              shift_pending[lane]   <= 1'b0;
                end
                if (tag_valid[15] && tag_last[15] && 32'(tag_index[15][3:2]) == lane)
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
            for (int offset = 1; offset < 16; offset++) tag_valid[offset] <= 1'b0;
        end else begin
            tag_valid[1] <= start_valid;
            for (int offset = 2; offset < 16; offset++) tag_valid[offset] <= tag_valid[offset - 1];
        end
    end

    always_ff @(posedge clk) begin
        tag_index[1] <= start_index;
        tag_load[1]  <= start_load;
        tag_last[1]  <= start_last;
        for (int offset = 2; offset < 16; offset++) begin
            tag_index[offset] <= tag_index[offset - 1];
            tag_load[offset]  <= tag_load[offset - 1];
            tag_last[offset]  <= tag_last[offset - 1];
        end
    end

    // ------------------------------------------------------------------------
    // Offset 0: parameters and phase
    // ------------------------------------------------------------------------
    logic [3:0]         read_index;
    logic [2:0]         read_field;
    logic               read_pending;
    logic [31:0]        phase_now;
    logic [31:0]        base_now;
    logic [31:0]        frequency_now;
    logic [31:0]        phase_in_1;
    logic [31:0]        phase_write_1;
    logic [1:0]         mode_1;
    logic signed [35:0] offset_1;
    logic signed [35:0] ampl_1;
    logic [3:0]         memory_index;

    // The parameter memories have one read port, shared with host reads,
    // which use it on cycles that start no sample.
    assign memory_index  = starting ? start_index : read_index;
    assign phase_now     = phase_memory[memory_index];
    assign base_now      = base_memory[memory_index];
    assign frequency_now = frequency_memory[memory_index];

    always_ff @(posedge clk) begin
        if (starting) begin
            phase_in_1    <= start_load ? base_now : phase_now + {frequency_now[30:0], 1'b0};
            phase_write_1 <= start_load ? base_now - frequency_now : phase_now + frequency_now;
            mode_1        <= mode_memory[memory_index];
            offset_1      <= {offset_hi_memory[memory_index], offset_lo_memory[memory_index]};
            ampl_1        <= {ampl_hi_memory[memory_index], ampl_lo_memory[memory_index]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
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
            end else if (read_pending && !starting && !sweeping) begin
                read_pending <= 1'b0;
                read_done    <= 1'b1;
                case (read_field)
                    FIELD_MODE:      read_data <= {30'd0, mode_memory[memory_index]};
                    FIELD_OFFSET_LO: read_data <= offset_lo_memory[memory_index];
                    FIELD_OFFSET_HI: read_data <= {{28{offset_hi_memory[memory_index][3]}},
                                                   offset_hi_memory[memory_index]};
                    FIELD_AMPL_LO:   read_data <= ampl_lo_memory[memory_index];
                    FIELD_AMPL_HI:   read_data <= {{28{ampl_hi_memory[memory_index][3]}},
                                                   ampl_hi_memory[memory_index]};
                    FIELD_PHASE:     read_data <= phase_now;
                    FIELD_FREQUENCY: read_data <= frequency_now;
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
        if (sweeping)              phase_memory[sweep[3:0]]      <= '0;
        else if (tag_valid[1])  phase_memory[tag_index[1]] <= phase_write_1;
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
    // Offsets 2 to 5: table read and interpolation operands
    // ------------------------------------------------------------------------
    // Word i >> 2 gives S[i] = base + m * delta + e[m] and S[i + 1] with
    // m = i & 3, so one read serves the sample. Entry 4096 is 2**27 and is
    // substituted, with a zero difference, because its fraction is zero.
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
    logic [27:0]        difference;
    logic signed [18:0] step_5;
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
        difference = table_index_2[12] ? 28'd0 :
                     28'($signed({12'd0, word_delta}) + 28'(spread_next) - 28'(spread_now));
    end

    always_ff @(posedge clk) begin
        if (tag_valid[4]) step_5 <= $signed({1'b0, delta_times}) + 19'(spread_now);
        if (tag_valid[5]) entry_6 <= table_index_2[12] ? FULL_SCALE : {1'b0, word_base} + 28'(step_5);
    end

    // ------------------------------------------------------------------------
    // Multiplier
    // ------------------------------------------------------------------------
    // Every operand is an 18-bit signed number. An unsigned low part is fed
    // as signed, and its top bit is made good in the accumulator start.
    logic signed [17:0] multiplier_a;
    logic signed [17:0] multiplier_b;
    logic signed [35:0] product;

    logic [1:0]         mode_2;
    logic signed [35:0] offset_2;
    logic signed [35:0] ampl_2;
    logic [1:0]         mode_3;
    logic signed [35:0] offset_3;
    logic signed [35:0] interp_start;
    logic signed [28:0] sine_6;
    logic signed [17:0] sine_high;
    logic signed [17:0] sine_low;
    logic signed [17:0] ampl_high_2;
    logic signed [17:0] ampl_low_3;

    assign sine_high   = 18'($signed(sine_6[28:18])) + 18'(sine_6[17]);
    assign sine_low    = sine_6[17:0];
    assign ampl_high_2 = ampl_2[35:18];

    always_ff @(posedge clk) begin
        case (slot)
            3'd4: begin
                multiplier_a <= 18'(difference);
                multiplier_b <= fraction_2;
            end
            3'd2: begin
                multiplier_a <= ampl_high_2;
                multiplier_b <= sine_high;
            end
            3'd3: begin
                multiplier_a <= ampl_high_2;
                multiplier_b <= sine_low;
            end
            3'd0: begin
                multiplier_a <= ampl_low_3;
                multiplier_b <= sine_high;
            end
            default: begin
                multiplier_a <= ampl_low_3;
                multiplier_b <= sine_low;
            end
        endcase
        product <= multiplier_a * multiplier_b;
    end

    always_ff @(posedge clk) begin
        if (tag_valid[4]) begin
            interp_start <= 36'sh2_0000 + (fraction_2[17] ? {8'd0, difference} <<< 18 : 36'sd0);
            mode_2       <= mode_1;
            offset_2     <= offset_1;
            ampl_2       <= ampl_1;
        end
        if (tag_valid[9]) begin
            mode_3     <= mode_2;
            offset_3   <= offset_2;
            ampl_low_3 <= ampl_2[17:0];
        end
    end

    // ------------------------------------------------------------------------
    // Offset 6: interpolated sine
    // ------------------------------------------------------------------------
    logic [17:0] interp_step;
    logic [28:0] magnitude;

    assign interp_step = 18'((product + interp_start) >>> 18);
    assign magnitude   = {1'b0, entry_6} + {11'd0, interp_step};

    always_ff @(posedge clk) begin
        if (tag_valid[6]) sine_6 <= negate_2 ? -magnitude : magnitude;
    end

    // ------------------------------------------------------------------------
    // Offsets 7 to 13: amplitude product
    // ------------------------------------------------------------------------
    // a * s = P11 * 2**36 + (P10 + P01) * 2**18 + P00 + a[17] * (s << 18),
    // with s split into sine_high (bits 28:18 plus bit 17) and the signed
    // low 18 bits, so the a[17] term and the rounding start the sum.
    logic signed [65:0] correction;
    logic signed [65:0] accumulator;

    always_ff @(posedge clk) begin
        if (tag_valid[7])
            correction <= 66'sh400_0000 + (ampl_2[17] ? 66'(sine_6) <<< 18 : 66'sd0);

        case (slot)
            3'd4:    accumulator <= correction + (66'(product) <<< 36);
            3'd0:    accumulator <= accumulator + (66'(product) <<< 18);
            3'd2:    accumulator <= accumulator + (66'(product) <<< 18);
            3'd3:    accumulator <= accumulator + 66'(product);
            default: accumulator <= accumulator;
        endcase
    end

    // ------------------------------------------------------------------------
    // Offset 14: source value
    // ------------------------------------------------------------------------
    logic signed [39:0] sine_value;
    logic [35:0]        value_15;

    assign sine_value = 40'(offset_3) + 40'(accumulator >>> 27);

    always_ff @(posedge clk) begin
        if (tag_valid[14]) begin
            case (mode_3)
                2'd1:    value_15 <= offset_3;
                2'd2:    value_15 <= saturate36(sine_value);
                default: value_15 <= '0;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Offset 15: write back
    // ------------------------------------------------------------------------
    logic [35:0]        next_old;
    logic signed [39:0] change;
    logic [35:0]        start_value  [ENTRIES];
    logic [35:0]        change_value [ENTRIES];

    // The old next value is read at offset 14, one cycle ahead of its use.
    // The write of the sample before lands at its own offset 15, five
    // cycles earlier, so the read never misses it.
    always_ff @(posedge clk) begin
        if (tag_valid[14]) next_old <= next_memory[tag_index[14]];
    end

    assign change = 40'($signed(value_15)) - 40'($signed(next_old));

    always_ff @(posedge clk) begin
        if (sweeping)             next_memory[sweep[3:0]]        <= '0;
        else if (tag_valid[15]) next_memory[tag_index[15]] <= value_15;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int entry = 0; entry < ENTRIES; entry++) begin
                start_value[entry]  <= '0;
                change_value[entry] <= '0;
            end
        end else if (tag_valid[15] && !tag_load[15]) begin
            start_value[tag_index[15]]  <= next_old;
            change_value[tag_index[15]] <= saturate36(change);
        end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : outputs
        for (genvar source = 0; source < 4; source++) begin : sources
            assign source_start[lane][source]  = start_value[4 * lane + source];
            assign source_change[lane][source] = change_value[4 * lane + source];
        end
    end

endmodule
