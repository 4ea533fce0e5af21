// ============================================================================
// sdram_controller.sv  SDR SDRAM controller for capture and readout
// ============================================================================

module sdram_controller #(
    parameter int CAS_LATENCY       = 2,
    parameter int T_RCD             = 2,
    parameter int T_RP              = 2,
    parameter int T_RAS             = 5,
    parameter int T_RC              = 7,
    parameter int T_WR              = 2,
    parameter int T_RFC             = 7,
    parameter int T_MRD             = 2,
    parameter int POWERUP_CYCLES    = 20000,
    parameter int POWERUP_REFRESHES = 8,
    parameter int REFRESH_LIMIT     = 770,
    parameter int IDLE_REFRESH_AGE  = 390,
    parameter int DQ_DELAY_TAPS     = 45,
    parameter bit IN_IO_CELL        = 1'b1
) (
    input  logic        clk,
    input  logic        rst_n,

    // write port
    input  logic        write_request,
    input  logic [23:0] write_address,
    input  logic [6:0]  write_bursts,
    output logic        write_accept,
    input  logic [15:0] write_data,
    output logic        write_data_take,
    output logic        write_done,

    // read port
    input  logic        read_request,
    input  logic [23:0] read_address,
    input  logic [6:0]  read_bursts,
    output logic        read_accept,
    output logic [15:0] read_data,
    output logic        read_data_valid,
    output logic        read_done,

    output logic        ready,

    // SDRAM pins, data buffer at the top level
    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_addr,
    output logic [1:0]  sdram_dqm,
    input  logic [15:0] sdram_dq_in,
    output logic [15:0] sdram_dq_out,
    output logic [15:0] sdram_dq_oe
);

    // ------------------------------------------------------------------------
    // Elaboration checks
    // ------------------------------------------------------------------------
    // The sequence below issues a burst's precharge no earlier than T_RCD + 8
    // cycles after its activate and the next activate T_RP later. These
    // checks keep parameter sets inside what that schedule covers.
    localparam int REQUEST_FIXED = T_RCD + T_WR + T_RP;
    localparam int REFRESH_SLACK = REFRESH_LIMIT - REQUEST_FIXED;
    localparam int IDLE_SLACK    = REFRESH_SLACK - IDLE_REFRESH_AGE;

    if (CAS_LATENCY != 2 && CAS_LATENCY != 3) begin : check_latency
        $fatal(1, "CAS_LATENCY must be 2 or 3, not %0d", CAS_LATENCY);
    end
    if (T_RCD < 1 || T_RP < 1 || T_WR < 1 || T_RFC < 1 || T_MRD < 1) begin : check_delays
        $fatal(1, "every command delay must be at least one cycle");
    end
    if (T_RCD + 8 < T_RAS) begin : check_ras
        $fatal(1, "T_RAS of %0d cycles is longer than one burst after T_RCD", T_RAS);
    end
    if (T_RCD + 8 + T_RP < T_RC) begin : check_rc
        $fatal(1, "T_RC of %0d cycles is longer than the shortest request", T_RC);
    end
    if (IDLE_SLACK < 0 || REFRESH_SLACK < 8 * 64 || REFRESH_SLACK > 1023) begin : check_refresh
        $fatal(1, "REFRESH_LIMIT of %0d cycles is outside what the refresh counter holds", REFRESH_LIMIT);
    end
    if (POWERUP_CYCLES < 1 || POWERUP_CYCLES > 65536 || POWERUP_REFRESHES < 1 || POWERUP_REFRESHES > 16)
    begin : check_powerup
        $fatal(1, "power-up wait or refresh count does not fit its counter");
    end

    // ------------------------------------------------------------------------
    // Commands {cs_n, ras_n, cas_n, we_n}
    // ------------------------------------------------------------------------
    localparam logic [3:0] INHIBIT   = 4'b1111;
    localparam logic [3:0] NOP       = 4'b0111;
    localparam logic [3:0] ACTIVATE  = 4'b0011;
    localparam logic [3:0] READ      = 4'b0101;
    localparam logic [3:0] WRITE     = 4'b0100;
    localparam logic [3:0] PRECHARGE = 4'b0010;
    localparam logic [3:0] REFRESH   = 4'b0001;
    localparam logic [3:0] LOAD_MODE = 4'b0000;

    // burst length 8, sequential, burst writes
    localparam logic [12:0] MODE_WORD = {6'b000000, 3'(CAS_LATENCY), 1'b0, 3'b011};

    typedef enum logic [2:0] {
        POWER_WAIT,
        INIT_PRECHARGE,
        INIT_REFRESH,
        INIT_MODE,
        IDLE,
        BURST,
        CLOSE
    } state_t;

    state_t      state;
    logic [15:0] wait_count;
    logic [3:0]  refresh_count;
    logic        writing;
    logic [1:0]  bank;
    logic [8:0]  column;
    logic [6:0]  bursts_left;
    logic [2:0]  word_index;
    logic [9:0]  refresh_slack;
    logic [3:0]  read_tail;

    logic [3:0]  command_next;
    logic [1:0]  bank_next;
    logic [12:0] address_next;
    logic        drive_next;
    logic        mask_next;
    logic [15:0] captured;

    // ------------------------------------------------------------------------
    // Request choice
    // ------------------------------------------------------------------------
    // A request starts only if the refresh after it still comes within
    // REFRESH_LIMIT cycles of the last one. refresh_slack counts down from
    // REFRESH_LIMIT - T_RCD - T_WR - T_RP at every refresh, so the test is a
    // compare of the request's word count against it.
    logic idle_free;
    logic write_fits;
    logic write_clear;
    logic read_fits;
    logic take_write;
    logic take_read;
    logic take_refresh;

    // The SDRAM drives the bus until about CAS_LATENCY + 9 cycles after a
    // READ, and a write raises its output enables T_RCD - 1 cycles after its
    // activate, so a write waits until read_tail allows that.
    assign idle_free    = state == IDLE && wait_count == '0;
    assign write_fits   = {write_bursts, 3'b000} <= refresh_slack;
    assign write_clear  = read_tail < 4'(T_RCD);
    assign read_fits    = {read_bursts, 3'b000} <= refresh_slack;
    assign take_write   = idle_free && write_request && write_fits && write_clear;
    assign take_read    = idle_free && !write_request && read_request && read_fits;
    assign take_refresh = idle_free && (write_request ? !write_fits :
                                        read_request  ? !read_fits  : refresh_slack <= 10'(IDLE_SLACK));

    assign write_accept = take_write;
    assign read_accept  = take_read;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    logic burst_cycle;
    logic last_word;

    assign burst_cycle = state == BURST && wait_count == '0;
    assign last_word   = burst_cycle && word_index == 3'd7 && bursts_left == 7'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= POWER_WAIT;
            wait_count    <= 16'(POWERUP_CYCLES - 1);
            refresh_count <= '0;
            writing       <= 1'b0;
            bank          <= '0;
            column        <= '0;
            bursts_left   <= '0;
            word_index    <= '0;
            refresh_slack <= '0;
            read_tail     <= '0;
            ready         <= 1'b0;
            write_done    <= 1'b0;
        end else begin
            write_done <= 1'b0;

            if (refresh_slack != '0) refresh_slack <= refresh_slack - 10'd1;

            if (burst_cycle && !writing && word_index == 3'd0) read_tail <= 4'(CAS_LATENCY + 9);
            else if (read_tail != '0)                           read_tail <= read_tail - 4'd1;

            case (state)
                POWER_WAIT: begin
                    if (wait_count != '0) wait_count <= wait_count - 16'd1;
                    else                  state      <= INIT_PRECHARGE;
                end

                INIT_PRECHARGE: begin
                    state         <= INIT_REFRESH;
                    wait_count    <= 16'(T_RP - 1);
                    refresh_count <= 4'(POWERUP_REFRESHES - 1);
                end

                INIT_REFRESH: begin
                    if (wait_count != '0) begin
                        wait_count <= wait_count - 16'd1;
                    end else begin
                        wait_count    <= 16'(T_RFC - 1);
                        refresh_slack <= 10'(REFRESH_SLACK - 1);
                        if (refresh_count == '0) state <= INIT_MODE;
                        else refresh_count <= refresh_count - 4'd1;
                    end
                end

                INIT_MODE: begin
                    if (wait_count != '0) begin
                        wait_count <= wait_count - 16'd1;
                    end else begin
                        state      <= IDLE;
                        wait_count <= 16'(T_MRD - 1);
                        ready      <= 1'b1;
                    end
                end

                IDLE: begin
                    if (wait_count != '0) begin
                        wait_count <= wait_count - 16'd1;
                    end else if (take_write || take_read) begin
                        state       <= BURST;
                        wait_count  <= 16'(T_RCD - 1);
                        writing     <= take_write;
                        bank        <= take_write ? write_address[23:22] : read_address[23:22];
                        column      <= take_write ? write_address[8:0]   : read_address[8:0];
                        bursts_left <= take_write ? write_bursts         : read_bursts;
                        word_index  <= '0;
                    end else if (take_refresh) begin
                        wait_count    <= 16'(T_RFC - 1);
                        refresh_slack <= 10'(REFRESH_SLACK - 1);
                    end
                end

                // one READ or WRITE every eight cycles, data on every cycle
                BURST: begin
                    if (wait_count != '0) begin
                        wait_count <= wait_count - 16'd1;
                    end else begin
                        word_index <= word_index + 3'd1;
                        if (word_index == 3'd7) begin
                            column      <= column + 9'd8;
                            bursts_left <= bursts_left - 7'd1;
                        end
                        if (last_word) begin
                            state      <= CLOSE;
                            wait_count <= writing ? 16'(T_WR - 1) : '0;
                        end
                    end
                end

                // A read's precharge goes out eight cycles after its last
                // READ, which lets the whole burst out at either latency.
                CLOSE: begin
                    if (wait_count != '0) begin
                        wait_count <= wait_count - 16'd1;
                    end else begin
                        state      <= IDLE;
                        wait_count <= 16'(T_RP - 1);
                        write_done <= writing;
                    end
                end

                default: state <= POWER_WAIT;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Next pad values
    // ------------------------------------------------------------------------
    always_comb begin
        command_next = NOP;
        bank_next    = bank;
        address_next = {4'b0000, column};
        drive_next   = 1'b0;
        mask_next    = 1'b0;

        case (state)
            // Deselected through the power-up wait, so the chip select pad
            // register has a real input and is not merged with other set
            // flops, which would keep it out of the I/O cell.
            POWER_WAIT: begin
                command_next = INHIBIT;
                mask_next    = 1'b1;
            end
            INIT_PRECHARGE: begin
                command_next = PRECHARGE;
                address_next = 13'h0400;
                mask_next    = 1'b1;
            end
            INIT_REFRESH: begin
                if (wait_count == '0) command_next = REFRESH;
                mask_next = 1'b1;
            end
            INIT_MODE: begin
                if (wait_count == '0) begin
                    command_next = LOAD_MODE;
                    bank_next    = 2'b00;
                    address_next = MODE_WORD;
                end
                mask_next = 1'b1;
            end
            IDLE: begin
                drive_next = take_write && T_RCD == 1;
                if (take_write || take_read) begin
                    command_next = ACTIVATE;
                    bank_next    = take_write ? write_address[23:22] : read_address[23:22];
                    address_next = take_write ? write_address[21:9]  : read_address[21:9];
                end else if (take_refresh) begin
                    command_next = REFRESH;
                end
            end
            BURST: begin
                if (burst_cycle && word_index == 3'd0) command_next = writing ? WRITE : READ;
                drive_next = writing && (burst_cycle || wait_count == 16'd1);
            end
            CLOSE: begin
                if (wait_count == '0) command_next = PRECHARGE;
                address_next = 13'h0000;
            end
            default: ;
        endcase
    end

    assign write_data_take = burst_cycle && writing;

    sdram_pins #(
        .DQ_DELAY_TAPS (DQ_DELAY_TAPS),
        .IN_IO_CELL    (IN_IO_CELL)
    ) pins (
        .clk          (clk),
        .rst_n        (rst_n),
        .command_next (command_next),
        .bank_next    (bank_next),
        .address_next (address_next),
        .data_next    (write_data),
        .drive_next   (drive_next),
        .mask_next    (mask_next),
        .captured     (captured),
        .sdram_clk    (sdram_clk),
        .sdram_cke    (sdram_cke),
        .sdram_cs_n   (sdram_cs_n),
        .sdram_ras_n  (sdram_ras_n),
        .sdram_cas_n  (sdram_cas_n),
        .sdram_we_n   (sdram_we_n),
        .sdram_ba     (sdram_ba),
        .sdram_addr   (sdram_addr),
        .sdram_dqm    (sdram_dqm),
        .sdram_dq_in  (sdram_dq_in),
        .sdram_dq_out (sdram_dq_out),
        .sdram_dq_oe  (sdram_dq_oe)
    );

    // ------------------------------------------------------------------------
    // Read data return
    // ------------------------------------------------------------------------
    // The word of a READ issued in cycle R is in the capture register in
    // cycle R + CAS_LATENCY + 3 (forwarded clock half a cycle late, pad
    // delays, then the capture edge), and leaves one cycle later.
    localparam int RETURN_DELAY = CAS_LATENCY + 3;

    logic [RETURN_DELAY-1:0] slot_line;
    logic [RETURN_DELAY-1:0] last_line;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_line       <= '0;
            last_line       <= '0;
            read_data_valid <= 1'b0;
            read_done       <= 1'b0;
        end else begin
            slot_line       <= {slot_line[RETURN_DELAY-2:0], burst_cycle && !writing};
            last_line       <= {last_line[RETURN_DELAY-2:0], last_word && !writing};
            read_data_valid <= slot_line[RETURN_DELAY-1];
            read_done       <= last_line[RETURN_DELAY-1];
        end
    end

    always_ff @(posedge clk) begin
        read_data <= captured;
    end

endmodule
