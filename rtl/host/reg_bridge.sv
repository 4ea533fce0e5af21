// ============================================================================
// reg_bridge.sv  Decoder access to the register ports of each domain
// ============================================================================

module reg_bridge #(
    parameter int TIMEOUT_CYCLES  = 64,
    parameter int BACKSTOP_CYCLES = 1024,
    parameter int SETTLE_CYCLES   = 8
) (
    input  logic        clk,
    input  logic        rst_n,

    // access from the decoder
    input  logic        access_request,
    input  logic        access_write,
    input  logic [31:0] access_address,
    input  logic [31:0] access_write_data,
    output logic        access_done,
    output logic [7:0]  access_status,
    output logic [31:0] access_read_data,

    // system registers, region 0x00
    output logic        sys_reg_request,
    input  logic        sys_reg_done,
    input  logic [7:0]  sys_reg_status,
    input  logic [31:0] sys_reg_read_data,

    // mem register port, regions 0x20, 0x30 and 0x60
    output logic        mem_reg_request,
    input  logic        mem_reg_done,
    input  logic [7:0]  mem_reg_status,
    input  logic [31:0] mem_reg_read_data,

    // shared request fields of the mem and system ports
    output logic        reg_write,
    output logic [7:0]  reg_region,
    output logic [23:0] reg_address,
    output logic [31:0] reg_write_data,

    // solve register port, regions 0x10 to 0x18, 0x40 and 0x50
    input  logic        clk_solve,
    // also sampled as the solve reset status
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_solve_n,
    /* verilator lint_on SYNCASYNCNET */
    output logic        solve_reg_request,
    output logic        solve_reg_write,
    output logic [7:0]  solve_reg_region,
    output logic [23:0] solve_reg_address,
    output logic [31:0] solve_reg_write_data,
    input  logic        solve_reg_done,
    input  logic [7:0]  solve_reg_status,
    input  logic [31:0] solve_reg_read_data
);

    localparam logic [7:0] STATUS_BAD_ADDRESS = 8'h02;
    localparam logic [7:0] STATUS_IN_RESET    = 8'h07;
    localparam logic [7:0] STATUS_TIMEOUT     = 8'h08;

    localparam int WAIT_WIDTH   = $clog2(BACKSTOP_CYCLES + 1);
    localparam int SETTLE_WIDTH = $clog2(SETTLE_CYCLES + 1);

    typedef enum logic [1:0] {
        TARGET_NONE,
        TARGET_SYSTEM,
        TARGET_MEM,
        TARGET_SOLVE
    } target_t;

    typedef enum logic [1:0] {
        IDLE,
        WAIT_LOCAL,
        ISSUE_SOLVE,
        WAIT_SOLVE
    } state_t;

    state_t state;

    // ------------------------------------------------------------------------
    // Region decode
    // ------------------------------------------------------------------------
    logic [7:0] region;
    target_t    target;

    assign region = access_address[31:24];

    always_comb begin
        case (region)
            8'h00:                               target = TARGET_SYSTEM;
            8'h20, 8'h30, 8'h60:                 target = TARGET_MEM;
            8'h10, 8'h11, 8'h12, 8'h13, 8'h14,
            8'h15, 8'h18, 8'h40, 8'h50:          target = TARGET_SOLVE;
            default:                             target = TARGET_NONE;
        endcase
    end

    // ------------------------------------------------------------------------
    // Solve reset status
    // ------------------------------------------------------------------------
    // The solve domain counts as up only after its reset has been seen high
    // for SETTLE_CYCLES. A request then waits while the request crossing is
    // still closed, which shows as busy.
    logic                    solve_running;
    logic [SETTLE_WIDTH-1:0] settle;
    logic                    solve_up;

    sync_bit solve_reset_sync (.clk(clk), .rst_n(rst_n), .d(rst_solve_n), .q(solve_running));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle   <= '0;
            solve_up <= 1'b0;
        end else if (!solve_running) begin
            settle   <= '0;
            solve_up <= 1'b0;
        end else if (!solve_up) begin
            settle   <= settle + 1'b1;
            solve_up <= (settle == SETTLE_WIDTH'(SETTLE_CYCLES - 1));
        end
    end

    // ------------------------------------------------------------------------
    // Crossing to solve and back
    // ------------------------------------------------------------------------
    logic        request_pulse;
    logic        request_busy;
    logic        solve_request_pulse;
    logic        response_pulse;
    logic        response_busy;
    logic        mem_response_pulse;
    logic [7:0]  solve_response_status;
    logic [31:0] solve_response_data;

    pulse_sync request_crossing (
        .src_clk   (clk),
        .src_rst_n (rst_n),
        .src_pulse (request_pulse),
        .src_busy  (request_busy),
        .dst_clk   (clk_solve),
        .dst_rst_n (rst_solve_n),
        .dst_pulse (solve_request_pulse)
    );

    pulse_sync response_crossing (
        .src_clk   (clk_solve),
        .src_rst_n (rst_solve_n),
        .src_pulse (response_pulse),
        .src_busy  (response_busy),
        .dst_clk   (clk),
        .dst_rst_n (rst_n),
        .dst_pulse (mem_response_pulse)
    );

    // ------------------------------------------------------------------------
    // Mem side
    // ------------------------------------------------------------------------
    target_t                 active;
    logic [WAIT_WIDTH-1:0]   waited;
    logic                    local_done;
    logic [7:0]              local_status;
    logic [31:0]             local_read_data;

    // Held from the request until the response, so the solve side can sample
    // them after the synchronized request pulse. They have no reset, because
    // a mem reset must not change them while the solve side samples them.
    logic        held_write;
    logic [7:0]  held_region;
    logic [23:0] held_address;
    logic [31:0] held_write_data;

    assign reg_write      = held_write;
    assign reg_region     = held_region;
    assign reg_address    = held_address;
    assign reg_write_data = held_write_data;

    assign local_done      = (active == TARGET_SYSTEM) ? sys_reg_done      : mem_reg_done;
    assign local_status    = (active == TARGET_SYSTEM) ? sys_reg_status    : mem_reg_status;
    assign local_read_data = (active == TARGET_SYSTEM) ? sys_reg_read_data : mem_reg_read_data;

    always_ff @(posedge clk) begin
        if (state == IDLE && access_request) begin
            held_write      <= access_write;
            held_region     <= region;
            held_address    <= access_address[23:0];
            held_write_data <= access_write_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state            <= IDLE;
            active           <= TARGET_NONE;
            waited           <= '0;
            sys_reg_request  <= 1'b0;
            mem_reg_request  <= 1'b0;
            request_pulse    <= 1'b0;
            access_done      <= 1'b0;
            access_status    <= '0;
            access_read_data <= '0;
        end else begin
            sys_reg_request <= 1'b0;
            mem_reg_request <= 1'b0;
            request_pulse   <= 1'b0;
            access_done     <= 1'b0;

            case (state)
                IDLE: begin
                    if (access_request) begin
                        active           <= target;
                        waited           <= '0;
                        access_read_data <= '0;

                        case (target)
                            TARGET_SYSTEM: begin
                                sys_reg_request <= 1'b1;
                                state           <= WAIT_LOCAL;
                            end
                            TARGET_MEM: begin
                                mem_reg_request <= 1'b1;
                                state           <= WAIT_LOCAL;
                            end
                            TARGET_SOLVE: state <= ISSUE_SOLVE;
                            default: begin
                                access_done   <= 1'b1;
                                access_status <= STATUS_BAD_ADDRESS;
                            end
                        endcase
                    end
                end

                WAIT_LOCAL: begin
                    waited <= waited + 1'b1;
                    if (local_done) begin
                        access_done      <= 1'b1;
                        access_status    <= local_status;
                        access_read_data <= held_write ? '0 : local_read_data;
                        state            <= IDLE;
                    end else if (waited == WAIT_WIDTH'(TIMEOUT_CYCLES - 1)) begin
                        access_done   <= 1'b1;
                        access_status <= STATUS_TIMEOUT;
                        state         <= IDLE;
                    end
                end

                ISSUE_SOLVE: begin
                    if (!solve_up) begin
                        access_done   <= 1'b1;
                        access_status <= STATUS_IN_RESET;
                        state         <= IDLE;
                    end else if (!request_busy) begin
                        request_pulse <= 1'b1;
                        state         <= WAIT_SOLVE;
                    end
                end

                // The solve side answers TIMEOUT itself after TIMEOUT_CYCLES of
                // its clock. The backstop covers a solve clock that stops.
                WAIT_SOLVE: begin
                    waited <= waited + 1'b1;
                    if (mem_response_pulse) begin
                        access_done      <= 1'b1;
                        access_status    <= solve_response_status;
                        access_read_data <= held_write ? '0 : solve_response_data;
                        state            <= IDLE;
                    end else if (!solve_up) begin
                        access_done   <= 1'b1;
                        access_status <= STATUS_IN_RESET;
                        state         <= IDLE;
                    end else if (waited == WAIT_WIDTH'(BACKSTOP_CYCLES - 1)) begin
                        access_done   <= 1'b1;
                        access_status <= STATUS_TIMEOUT;
                        state         <= IDLE;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Solve side
    // ------------------------------------------------------------------------
    localparam int TIMEOUT_WIDTH = $clog2(TIMEOUT_CYCLES + 1);

    logic                     solve_busy;
    logic [TIMEOUT_WIDTH-1:0] solve_waited;
    logic                     solve_answer;

    // The response words have no reset, for the same reason as the held
    // request fields.
    assign solve_answer = solve_busy & (solve_reg_done | (solve_waited == TIMEOUT_WIDTH'(TIMEOUT_CYCLES - 1)));

    always_ff @(posedge clk_solve) begin
        if (solve_answer) begin
            solve_response_status <= solve_reg_done ? solve_reg_status : STATUS_TIMEOUT;
            solve_response_data   <= solve_reg_done ? solve_reg_read_data : '0;
        end
    end

    always_ff @(posedge clk_solve or negedge rst_solve_n) begin
        if (!rst_solve_n) begin
            solve_busy            <= 1'b0;
            solve_waited          <= '0;
            solve_reg_request     <= 1'b0;
            solve_reg_write       <= 1'b0;
            solve_reg_region      <= '0;
            solve_reg_address     <= '0;
            solve_reg_write_data  <= '0;
            response_pulse        <= 1'b0;
        end else begin
            solve_reg_request <= 1'b0;
            response_pulse    <= 1'b0;

            if (!solve_busy) begin
                if (solve_request_pulse && !response_busy) begin
                    solve_reg_request    <= 1'b1;
                    solve_reg_write      <= held_write;
                    solve_reg_region     <= held_region;
                    solve_reg_address    <= held_address;
                    solve_reg_write_data <= held_write_data;
                    solve_waited         <= '0;
                    solve_busy           <= 1'b1;
                end
            end else begin
                solve_waited <= solve_waited + 1'b1;
                if (solve_answer) begin
                    response_pulse <= 1'b1;
                    solve_busy     <= 1'b0;
                end
            end
        end
    end

endmodule
