// ============================================================================
// grassbird_top_netlist_top.sv  Device pins around the synthesized top level
// ============================================================================

module grassbird_top (
    input  logic        clk_ref_25,
    input  logic        rst_n_ext,
    input  logic [47:0] gate_in,
    input  logic        interlock_n,
    output logic [23:0] dac_data,
    output logic [3:0]  dac_sclk,
    output logic        dac_cs_n,
    output logic        dac_ldac_n,
    output logic [3:0]  trigger_out,
    output logic [1:0]  status_led,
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
    input  logic        usb_clk,
    inout  wire  [7:0]  usb_data,
    input  logic        usb_rxf_n,
    input  logic        usb_txe_n,
    output logic        usb_rd_n,
    output logic        usb_wr_n,
    output logic        usb_oe_n,
    output logic        usb_siwu_n,
    output logic        flash_cs_n,
    output logic        flash_mosi,
    input  logic        flash_miso,
    output logic        flash_wp_n,
    output logic        flash_hold_n
);

    grassbird_top_netlist gates (.*);

endmodule
