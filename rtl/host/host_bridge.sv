// ============================================================================
// host_bridge.sv  USB FIFO host link, decoder and register masters
// ============================================================================

module host_bridge #(
    parameter logic [31:0] IDENTITY           = 32'h4742_4831,
    parameter logic [31:0] VERSION            = 32'h0001_0000,
    parameter int          FIFO_DEPTH_LOG2    = 9,
    parameter int          LOSS_CYCLES        = 64,
    parameter int          RUN_CYCLES         = 256,
    parameter int          BLOCK_STALL_CYCLES = 65536
) (
    // USB synchronous FIFO, data tristate buffer at the top level
    input  logic        usb_clk,
    input  logic [7:0]  usb_data_in,
    output logic [7:0]  usb_data_out,
    output logic        usb_data_oe,
    input  logic        usb_rxf_n,
    input  logic        usb_txe_n,
    output logic        usb_rd_n,
    output logic        usb_wr_n,
    output logic        usb_oe_n,
    output logic        usb_siwu_n,
    input  logic        usb_lock,
    input  logic        usb_pad_clock,
    input  logic        rst_usb_n,

    // mem domain
    input  logic        clk_mem,
    input  logic        rst_mem_n,

    // mem register port, regions 0x20, 0x30 and 0x60
    output logic        mem_reg_request,
    output logic        mem_reg_write,
    output logic [7:0]  mem_reg_region,
    output logic [23:0] mem_reg_address,
    output logic [31:0] mem_reg_write_data,
    input  logic        mem_reg_done,
    input  logic [7:0]  mem_reg_status,
    input  logic [31:0] mem_reg_read_data,

    // block read port, to capture
    output logic        block_request,
    output logic [24:0] block_address,
    output logic [12:0] block_units,
    input  logic        block_start,
    input  logic [7:0]  block_status,
    input  logic [15:0] block_record,
    input  logic [7:0]  block_data,
    input  logic        block_data_valid,
    output logic        block_data_ready,
    input  logic        block_end,
    input  logic [47:0] block_count,
    output logic        block_abort,

    // solve register port, regions 0x10 to 0x18, 0x40 and 0x50
    input  logic        clk_solve,
    input  logic        rst_solve_n,
    output logic        solve_reg_request,
    output logic        solve_reg_write,
    output logic [7:0]  solve_reg_region,
    output logic [23:0] solve_reg_address,
    output logic [31:0] solve_reg_write_data,
    input  logic        solve_reg_done,
    input  logic [7:0]  solve_reg_status,
    input  logic [31:0] solve_reg_read_data,

    // status
    input  logic        pll_a_lock,
    input  logic        pll_b_lock,
    input  logic        rst_sample_n,
    output logic        link_up,
    output logic [1:0]  domain_reset
);

    // ========================================================================
    // Cable pull
    // ========================================================================
    // Loss of the usb clock, of the bridge clock at its pad or of the usb
    // PLL's lock holds the usb domain in reset, asserted from the link_up
    // flop without a usb edge. The mem halves of both FIFOs close on their
    // own clock when they see the usb halves go down.
    logic link_lost;
    logic usb_link_arst_n;
    logic usb_link_rst_n;

    usb_clock_monitor #(
        .LOSS_CYCLES (LOSS_CYCLES),
        .RUN_CYCLES  (RUN_CYCLES)
    ) monitor (
        .usb_clk       (usb_clk),
        .usb_rst_n     (rst_usb_n),
        .usb_lock      (usb_lock),
        .usb_pad_clock (usb_pad_clock),
        .clk           (clk_mem),
        .rst_n         (rst_mem_n),
        .link_up       (link_up),
        .link_lost     (link_lost)
    );

    assign usb_link_arst_n = rst_usb_n & link_up;

    // The parser and decoder take the link state from a flop of their own,
    // because the monitor also drives the status pin and registers and can
    // sit across the die from them. They take and send no byte while it is
    // low, and the FIFOs close within three mem cycles of a loss, far inside
    // the RUN_CYCLES beats before link_up can rise again, so no byte from
    // before a loss reaches them.
    logic link_open;

    always_ff @(posedge clk_mem or negedge rst_mem_n) begin
        if (!rst_mem_n) link_open <= 1'b0;
        else            link_open <= link_up;
    end

    reset_sync usb_link_reset (.clk(usb_clk), .arst_n(usb_link_arst_n), .rst_n(usb_link_rst_n));

    // ========================================================================
    // Usb domain
    // ========================================================================
    logic       rx_valid;
    logic       rx_ready;
    logic [7:0] rx_data;
    logic       tx_valid;
    logic       tx_ready;
    logic [7:0] tx_data;

    usb_fifo_if pins (
        .usb_clk      (usb_clk),
        .rst_n        (usb_link_rst_n),
        .usb_data_in  (usb_data_in),
        .usb_data_out (usb_data_out),
        .usb_data_oe  (usb_data_oe),
        .usb_rxf_n    (usb_rxf_n),
        .usb_txe_n    (usb_txe_n),
        .usb_rd_n     (usb_rd_n),
        .usb_wr_n     (usb_wr_n),
        .usb_oe_n     (usb_oe_n),
        .usb_siwu_n   (usb_siwu_n),
        .rx_valid     (rx_valid),
        .rx_ready     (rx_ready),
        .rx_data      (rx_data),
        .tx_valid     (tx_valid),
        .tx_ready     (tx_ready),
        .tx_data      (tx_data)
    );

    // ========================================================================
    // Crossing FIFOs
    // ========================================================================
    logic       request_valid;
    logic       request_ready;
    logic [7:0] request_data;
    logic       reply_valid;
    logic       reply_ready;
    logic [7:0] reply_data;

    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(.WIDTH(8), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) request_fifo (
        .wr_clk    (usb_clk),
        .wr_rst_n  (usb_link_rst_n),
        .wr_valid  (rx_valid),
        .wr_ready  (rx_ready),
        .wr_data   (rx_data),
        .wr_active (),
        .rd_clk    (clk_mem),
        .rd_rst_n  (rst_mem_n),
        .rd_valid  (request_valid),
        .rd_ready  (request_ready),
        .rd_data   (request_data),
        .rd_active ()
    );

    async_fifo #(.WIDTH(8), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) reply_fifo (
        .wr_clk    (clk_mem),
        .wr_rst_n  (rst_mem_n),
        .wr_valid  (reply_valid),
        .wr_ready  (reply_ready),
        .wr_data   (reply_data),
        .wr_active (),
        .rd_clk    (usb_clk),
        .rd_rst_n  (usb_link_rst_n),
        .rd_valid  (tx_valid),
        .rd_ready  (tx_ready),
        .rd_data   (tx_data),
        .rd_active ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // Frame parser and decoder (mem)
    // ========================================================================
    logic [23:0] frame_timeout;
    logic        saved_valid;
    logic [7:0]  saved_seq;
    logic [15:0] saved_crc;
    logic        hold_last;
    logic        frame_valid;
    logic        frame_take;
    logic [7:0]  frame_seq;
    logic [15:0] frame_command;
    logic [31:0] frame_address;
    logic [31:0] frame_data;
    logic [15:0] frame_crc;
    logic        frame_retry;
    logic        bad_crc;
    logic        timed_out;
    logic        discarded;
    logic        retried;

    frame_parser parser (
        .clk           (clk_mem),
        .rst_n         (rst_mem_n),
        .link_up       (link_open),
        .frame_timeout (frame_timeout),
        .in_valid      (request_valid),
        .in_ready      (request_ready),
        .in_data       (request_data),
        .saved_valid   (saved_valid),
        .saved_seq     (saved_seq),
        .saved_crc     (saved_crc),
        .hold_last     (hold_last),
        .frame_valid   (frame_valid),
        .frame_take    (frame_take),
        .frame_seq     (frame_seq),
        .frame_command (frame_command),
        .frame_address (frame_address),
        .frame_data    (frame_data),
        .frame_crc     (frame_crc),
        .frame_retry   (frame_retry),
        .bad_crc       (bad_crc),
        .timed_out     (timed_out),
        .discarded     (discarded)
    );

    logic        access_request;
    logic        access_write;
    logic [31:0] access_address;
    logic [31:0] access_write_data;
    logic        access_done;
    logic [7:0]  access_status;
    logic [31:0] access_read_data;

    request_decoder #(
        .IDENTITY           (IDENTITY),
        .BLOCK_STALL_CYCLES (BLOCK_STALL_CYCLES)
    ) decoder (
        .clk               (clk_mem),
        .rst_n             (rst_mem_n),
        .link_up           (link_open),
        .frame_valid       (frame_valid),
        .frame_take        (frame_take),
        .frame_seq         (frame_seq),
        .frame_command     (frame_command),
        .frame_address     (frame_address),
        .frame_data        (frame_data),
        .frame_crc         (frame_crc),
        .frame_retry       (frame_retry),
        .saved_valid       (saved_valid),
        .saved_seq         (saved_seq),
        .saved_crc         (saved_crc),
        .hold_last         (hold_last),
        .access_request    (access_request),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_done       (access_done),
        .access_status     (access_status),
        .access_read_data  (access_read_data),
        .block_request     (block_request),
        .block_address     (block_address),
        .block_units       (block_units),
        .block_start       (block_start),
        .block_status      (block_status),
        .block_record      (block_record),
        .block_data        (block_data),
        .block_data_valid  (block_data_valid),
        .block_data_ready  (block_data_ready),
        .block_end         (block_end),
        .block_count       (block_count),
        .block_abort       (block_abort),
        .reply_valid       (reply_valid),
        .reply_ready       (reply_ready),
        .reply_data        (reply_data),
        .retried           (retried)
    );

    // ========================================================================
    // Register masters
    // ========================================================================
    logic        sys_reg_request;
    logic        sys_reg_done;
    logic [7:0]  sys_reg_status;
    logic [31:0] sys_reg_read_data;
    logic        reg_write;
    logic [23:0] reg_address;
    logic [31:0] reg_write_data;

    reg_bridge bridge (
        .clk                  (clk_mem),
        .rst_n                (rst_mem_n),
        .access_request       (access_request),
        .access_write         (access_write),
        .access_address       (access_address),
        .access_write_data    (access_write_data),
        .access_done          (access_done),
        .access_status        (access_status),
        .access_read_data     (access_read_data),
        .sys_reg_request      (sys_reg_request),
        .sys_reg_done         (sys_reg_done),
        .sys_reg_status       (sys_reg_status),
        .sys_reg_read_data    (sys_reg_read_data),
        .mem_reg_request      (mem_reg_request),
        .mem_reg_done         (mem_reg_done),
        .mem_reg_status       (mem_reg_status),
        .mem_reg_read_data    (mem_reg_read_data),
        .reg_write            (reg_write),
        .reg_region           (mem_reg_region),
        .reg_address          (reg_address),
        .reg_write_data       (reg_write_data),
        .clk_solve            (clk_solve),
        .rst_solve_n          (rst_solve_n),
        .solve_reg_request    (solve_reg_request),
        .solve_reg_write      (solve_reg_write),
        .solve_reg_region     (solve_reg_region),
        .solve_reg_address    (solve_reg_address),
        .solve_reg_write_data (solve_reg_write_data),
        .solve_reg_done       (solve_reg_done),
        .solve_reg_status     (solve_reg_status),
        .solve_reg_read_data  (solve_reg_read_data)
    );

    assign mem_reg_write      = reg_write;
    assign mem_reg_address    = reg_address;
    assign mem_reg_write_data = reg_write_data;

    system_regs #(
        .IDENTITY (IDENTITY),
        .VERSION  (VERSION)
    ) system (
        .clk              (clk_mem),
        .rst_n            (rst_mem_n),
        .reg_request      (sys_reg_request),
        .reg_write        (reg_write),
        .reg_address      (reg_address),
        .reg_write_data   (reg_write_data),
        .reg_done         (sys_reg_done),
        .reg_status       (sys_reg_status),
        .reg_read_data    (sys_reg_read_data),
        .pll_a_lock       (pll_a_lock),
        .pll_b_lock       (pll_b_lock),
        .rst_solve_n      (rst_solve_n),
        .rst_sample_n     (rst_sample_n),
        .link_up          (link_up),
        .count_bad_crc    (bad_crc),
        .count_timeout    (timed_out),
        .count_discard    (discarded),
        .count_retry      (retried),
        .count_cable_pull (link_lost),
        .frame_timeout    (frame_timeout),
        .domain_reset     (domain_reset)
    );

endmodule
