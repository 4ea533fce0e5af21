// ============================================================================
// grassbird_top.sv  Grassbird HIL device top level
// ============================================================================

module grassbird_top (
    // clock and board reset
    input  logic        clk_ref_25,
    input  logic        rst_n_ext,

    // gates and interlock, left side
    input  logic [47:0] gate_in,
    input  logic        interlock_n,

    // DACs, triggers and status, right side
    output logic [23:0] dac_data,
    output logic [3:0]  dac_sclk,
    output logic        dac_cs_n,
    output logic        dac_ldac_n,
    output logic [3:0]  trigger_out,
    output logic [1:0]  status_led,

    // SDRAM, top side
    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_addr,
    output logic [1:0]  sdram_dqm,
    inout  wire  [15:0] sdram_dq,

    // USB synchronous FIFO, top side
    input  logic        usb_clk,
    inout  wire  [7:0]  usb_data,
    input  logic        usb_rxf_n,
    input  logic        usb_txe_n,
    output logic        usb_rd_n,
    output logic        usb_wr_n,
    output logic        usb_oe_n,
    output logic        usb_siwu_n,

    // configuration flash, bank 8
    output logic        flash_cs_n,
    output logic        flash_mosi,
    input  logic        flash_miso,
    output logic        flash_wp_n,
    output logic        flash_hold_n
);

    // ========================================================================
    // Clocks and resets
    // ========================================================================
    logic       clk_solve;
    logic       clk_sample;
    logic       clk_mem;
    logic       rst_solve_n;
    logic       rst_sample_n;
    logic       rst_mem_n;
    logic       rst_usb_n;
    logic       pll_a_lock;
    logic       pll_b_lock;
    logic [3:0] domain_reset;

    // Driven by the system registers once the host bridge is in place.
    assign domain_reset = '0;

    clock_reset clocks (
        .clk_ref_25   (clk_ref_25),
        .rst_n_ext    (rst_n_ext),
        .usb_clk      (usb_clk),
        .domain_reset (domain_reset),
        .clk_solve    (clk_solve),
        .clk_sample   (clk_sample),
        .clk_mem      (clk_mem),
        .rst_solve_n  (rst_solve_n),
        .rst_sample_n (rst_sample_n),
        .rst_mem_n    (rst_mem_n),
        .rst_usb_n    (rst_usb_n),
        .pll_a_lock   (pll_a_lock),
        .pll_b_lock   (pll_b_lock)
    );

    // ========================================================================
    // Gate samplers (sample domain)
    // ========================================================================
    // Instances go here. gate_in is not read until they are wired.

    // ========================================================================
    // Solver lanes and scenario control (solve domain)
    // ========================================================================
    // Instances go here.

    // ========================================================================
    // Interlock and scope-trigger monitors (solve domain), not built
    // ========================================================================
    assign trigger_out = '0;

    // ========================================================================
    // DAC scaling and serializers (mem domain)
    // ========================================================================
    // Idle levels until the DAC units are wired: chip select and load high,
    // serial clocks and data low.
    assign dac_data   = '0;
    assign dac_sclk   = '0;
    assign dac_cs_n   = 1'b1;
    assign dac_ldac_n = 1'b1;

    // ========================================================================
    // Capture and SDRAM controller (mem domain), not built
    // ========================================================================
    // Clock enable low, deselected, NOP command, data bus released.
    assign sdram_clk   = 1'b0;
    assign sdram_cke   = 1'b0;
    assign sdram_cs_n  = 1'b1;
    assign sdram_ras_n = 1'b1;
    assign sdram_cas_n = 1'b1;
    assign sdram_we_n  = 1'b1;
    assign sdram_ba    = '0;
    assign sdram_addr  = '0;
    assign sdram_dqm   = '1;
    assign sdram_dq    = 'z;

    // ========================================================================
    // Host bridge, decoder and registers (usb and mem domains)
    // ========================================================================
    // Idle levels until the bridge is wired: strobes high, data bus released.
    assign usb_data   = 'z;
    assign usb_rd_n   = 1'b1;
    assign usb_wr_n   = 1'b1;
    assign usb_oe_n   = 1'b1;
    assign usb_siwu_n = 1'b1;

    // ========================================================================
    // Flash access (mem domain), not built
    // ========================================================================
    // The flash clock comes from USRMCLK, which the flash access unit will
    // instantiate.
    assign flash_cs_n   = 1'b1;
    assign flash_mosi   = 1'b0;
    assign flash_wp_n   = 1'b1;
    assign flash_hold_n = 1'b1;

    // ========================================================================
    // Status
    // ========================================================================
    assign status_led[0] = pll_a_lock & pll_b_lock;
    assign status_led[1] = 1'b0;

endmodule
