// ============================================================================
// grassbird_top.sv  Grassbird HIL device top level
// ============================================================================

// The clock monitor samples usb_clk as data, so it is both a PLL input and
// a flop input.
/* verilator lint_off SYNCASYNCNET */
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
/* verilator lint_on SYNCASYNCNET */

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
    logic [1:0] domain_reset;

    // ------------------------------------------------------------------------
    // USB clock PLL
    // ------------------------------------------------------------------------
    // The bridge's clock enters on the upper-right PLL's dedicated input. The
    // loop is closed through a global buffer so that it cancels the primary
    // clock tree, and the usb domain runs on CLKOS, 7/8 of a 600 MHz VCO
    // cycle (1.458 ns) behind the compensated CLKOP. The lag centres the
    // pads' setup margins, see the USB FIFO budget of the specification.
    logic clk_usb;
    logic usb_feedback;
    logic usb_feedback_global;
    logic usb_pll_lock;

    /* verilator lint_off PINCONNECTEMPTY */
    (* BEL = "X125/Y4/EHXPLL_UR" *)
    (* FREQUENCY_PIN_CLKI = "60" *)
    (* FREQUENCY_PIN_CLKOP = "60" *)
    (* FREQUENCY_PIN_CLKOS = "60" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKFB_DIV        (1),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (10),
        .CLKOP_CPHASE     (9),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (10),
        .CLKOS_CPHASE     (9),
        .CLKOS_FPHASE     (7),
        .CLKOS2_ENABLE    ("DISABLED"),
        .CLKOS3_ENABLE    ("DISABLED")
    ) usb_pll (
        .CLKI         (usb_clk),
        .CLKFB        (usb_feedback_global),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (usb_feedback),
        .CLKOS        (clk_usb),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (usb_pll_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    DCCA usb_feedback_buffer (
        .CLKI (usb_feedback),
        .CE   (1'b1),
        .CLKO (usb_feedback_global)
    );

    // The host resets the solve and sample domains alone. The mem and usb
    // domains hold the bridge itself, so a mem reset alone comes from PLL B's
    // lock and a usb reset alone is the link reset of a cable pull.
    clock_reset clocks (
        .clk_ref_25   (clk_ref_25),
        .rst_n_ext    (rst_n_ext),
        .usb_clk      (clk_usb),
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
    localparam int LANES = 6;

    logic        window_pulse;
    logic [15:0] window_number;
    logic [7:0]  sample_index;
    logic [8:0]  window_drops [LANES];
    logic [31:0] leg_pairs    [LANES];
    logic        fifo_valid   [LANES];
    logic [17:0] fifo_data    [LANES];
    logic        fifo_ready   [LANES];
    logic        record_valid [LANES];
    logic [17:0] record_data  [LANES];
    logic        record_ready [LANES];
    logic        record_open  [LANES];

    gate_sampler #(.LANES(LANES)) sampler (
        .clk_sample    (clk_sample),
        .rst_sample_n  (rst_sample_n),
        .gate_pins     (gate_in),
        .window_pulse  (window_pulse),
        .window_number (window_number),
        .sample_index  (sample_index),
        .window_drops  (window_drops),
        .leg_pairs     (leg_pairs),
        .clk_solve     (clk_solve),
        .rst_solve_n   (rst_solve_n),
        .record_valid  (fifo_valid),
        .record_data   (fifo_data),
        .record_ready  (fifo_ready),
        .record_open   (record_open)
    );

    // ========================================================================
    // Step counters (solve and mem domains)
    // ========================================================================
    logic [6:0] solve_phase;
    logic       solve_aligned;
    logic       solve_window;
    logic       solve_mismatch;
    logic       solve_realigned;
    logic       solve_sample_down;
    logic [6:0] mem_phase;
    logic       mem_aligned;
    logic       mem_window;
    logic       mem_mismatch;
    logic       mem_realigned;
    logic       mem_sample_down;

    step_timing timing (
        .clk_sample        (clk_sample),
        .rst_sample_n      (rst_sample_n),
        .window_pulse      (window_pulse),
        .sample_index      (sample_index),
        .clk_solve         (clk_solve),
        .rst_solve_n       (rst_solve_n),
        .solve_phase       (solve_phase),
        .solve_aligned     (solve_aligned),
        .solve_window      (solve_window),
        .solve_mismatch    (solve_mismatch),
        .solve_realigned   (solve_realigned),
        .solve_sample_down (solve_sample_down),
        .clk_mem           (clk_mem),
        .rst_mem_n         (rst_mem_n),
        .mem_phase         (mem_phase),
        .mem_aligned       (mem_aligned),
        .mem_window        (mem_window),
        .mem_mismatch      (mem_mismatch),
        .mem_realigned     (mem_realigned),
        .mem_sample_down   (mem_sample_down)
    );

    // ========================================================================
    // Solve-domain register fan-out
    // ========================================================================
    localparam int SOLVE_UNITS = LANES + 3;

    logic                         solve_reg_request;
    logic                         solve_reg_write;
    logic [7:0]                   solve_reg_region;
    logic [23:0]                  solve_reg_address;
    logic [31:0]                  solve_reg_write_data;
    logic                         solve_reg_done;
    logic [7:0]                   solve_reg_status;
    logic [31:0]                  solve_reg_read_data;
    logic [SOLVE_UNITS-1:0]       unit_request;
    logic                         unit_write;
    logic [23:0]                  unit_address;
    logic [31:0]                  unit_write_data;
    logic [SOLVE_UNITS-1:0]       unit_done;
    logic [SOLVE_UNITS-1:0][7:0]  unit_status;
    logic [SOLVE_UNITS-1:0][31:0] unit_read_data;

    solve_region_decoder #(.UNITS(SOLVE_UNITS)) solve_decoder (
        .clk             (clk_solve),
        .rst_n           (rst_solve_n),
        .host_request    (solve_reg_request),
        .host_write      (solve_reg_write),
        .host_region     (solve_reg_region),
        .host_address    (solve_reg_address),
        .host_write_data (solve_reg_write_data),
        .host_done       (solve_reg_done),
        .host_status     (solve_reg_status),
        .host_read_data  (solve_reg_read_data),
        .unit_request    (unit_request),
        .unit_write      (unit_write),
        .unit_address    (unit_address),
        .unit_write_data (unit_write_data),
        .unit_done       (unit_done),
        .unit_status     (unit_status),
        .unit_read_data  (unit_read_data)
    );

    // ========================================================================
    // Solver lanes (solve domain)
    // ========================================================================
    logic        source_request [LANES];
    logic [15:0] source_window  [LANES];
    logic        source_valid   [LANES];
    logic [35:0] source_start   [LANES][4];
    logic [35:0] source_change  [LANES][4];
    logic        output_valid   [LANES];
    logic [15:0] output_window  [LANES];
    logic [17:0] output_value   [LANES][4];
    logic        quantity_valid  [LANES];
    logic [5:0]  quantity_index  [LANES];
    logic [35:0] quantity_value  [LANES];
    logic        quantity_commit [LANES];
    logic        lane_running   [LANES];
    logic        lane_fault     [LANES];
    logic        output_late    [LANES];
    logic [6:0]  start_delay;

    // The late start of a step whose cycle 1 is the next cycle, its solve
    // phase less 4 in phases 5 to 89 and 0 otherwise. It is formed from the
    // phase of the cycle before, so every lane takes it from a register.
    always_ff @(posedge clk_solve or negedge rst_solve_n) begin
        if (!rst_solve_n)
            start_delay <= '0;
        else if (solve_aligned && solve_phase >= 7'd3 && solve_phase <= 7'd87)
            start_delay <= solve_phase - 7'd2;
        else
            start_delay <= '0;
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : lanes
        // Each lane takes its reset from a copy of its own, placed inside its
        // region, so the domain reset drives six flops instead of every lane
        // register. The copy is asserted with the domain reset and released
        // one cycle after it, while no lane port can yet see a transfer. The
        // six copies are equal, so they are kept, or yosys merges them.
        logic lane_reset;

        (* keep *) always_ff @(posedge clk_solve or negedge rst_solve_n) begin
            if (!rst_solve_n) lane_reset <= 1'b1;
            else              lane_reset <= 1'b0;
        end

        solver_lane #(.LANE(lane)) solver (
            .clk            (clk_solve),
            .rst            (lane_reset),
            .reg_request    (unit_request[lane]),
            .reg_write      (unit_write),
            .reg_address    (unit_address),
            .reg_write_data (unit_write_data),
            .reg_done       (unit_done[lane]),
            .reg_status     (unit_status[lane]),
            .reg_read_data  (unit_read_data[lane]),
            .record_valid   (record_valid[lane]),
            .record_data    (record_data[lane]),
            .record_ready   (record_ready[lane]),
            .source_request (source_request[lane]),
            .source_window  (source_window[lane]),
            .source_valid   (source_valid[lane]),
            .start_delay    (start_delay),
            .source_start   (source_start[lane]),
            .source_change  (source_change[lane]),
            .output_valid   (output_valid[lane]),
            .output_window  (output_window[lane]),
            .output_value   (output_value[lane]),
            .quantity_valid  (quantity_valid[lane]),
            .quantity_index  (quantity_index[lane]),
            .quantity_value  (quantity_value[lane]),
            .quantity_commit (quantity_commit[lane]),
            .lane_running   (lane_running[lane]),
            .lane_fault     (lane_fault[lane])
        );
    end

    // ========================================================================
    // Scenario control and source generators (solve domain)
    // ========================================================================
    scenario_control #(.LANES(LANES)) scenario (
        .clk               (clk_solve),
        .rst_n             (rst_solve_n),
        .reg_request       (unit_request[LANES]),
        .reg_write         (unit_write),
        .reg_address       (unit_address),
        .reg_write_data    (unit_write_data),
        .reg_done          (unit_done[LANES]),
        .reg_status        (unit_status[LANES]),
        .reg_read_data     (unit_read_data[LANES]),
        .lane_running      (lane_running),
        .source_request    (source_request),
        .source_window     (source_window),
        .source_valid      (source_valid),
        .source_start      (source_start),
        .source_change     (source_change),
        .leg_pairs         (leg_pairs),
        .window_drops      (window_drops),
        .solve_window      (solve_window),
        .solve_aligned     (solve_aligned),
        .solve_mismatch    (solve_mismatch),
        .solve_realigned   (solve_realigned),
        .solve_sample_down (solve_sample_down),
        .output_late       (output_late)
    );

    // ========================================================================
    // Interlock and scope-trigger monitors (solve domain)
    // ========================================================================
    logic [3:0]  scope_trigger;
    logic [23:0] compare_hit;
    logic        monitor_strobe;
    logic [5:0]  gates_off;

    // The compares take the snapshot phase of the quantity snapshot, 89,
    // because the lane commits four cycles after output_valid, by phase 88.
    monitor_unit #(.LANES(LANES), .SNAPSHOT_PHASE(89), .IN_IO_CELL(1'b1)) monitors (
        .clk             (clk_solve),
        .rst_n           (rst_solve_n),
        .reg_request     (unit_request[LANES+2:LANES+1]),
        .reg_write       (unit_write),
        .reg_address     (unit_address),
        .reg_write_data  (unit_write_data),
        .reg_done        (unit_done[LANES+2:LANES+1]),
        .reg_status      (unit_status[LANES+2:LANES+1]),
        .reg_read_data   (unit_read_data[LANES+2:LANES+1]),
        .quantity_valid  (quantity_valid),
        .quantity_index  (quantity_index),
        .quantity_value  (quantity_value),
        .quantity_commit (quantity_commit),
        .solve_phase     (solve_phase),
        .solve_aligned   (solve_aligned),
        .fifo_valid      (fifo_valid),
        .fifo_data       (fifo_data),
        .fifo_ready      (fifo_ready),
        .record_valid    (record_valid),
        .record_data     (record_data),
        .record_ready    (record_ready),
        .scope_trigger   (scope_trigger),
        .compare_hit     (compare_hit),
        .monitor_strobe  (monitor_strobe),
        .gates_off       (gates_off),
        .interlock_n     (interlock_n),
        .trigger_out     (trigger_out)
    );

    // ========================================================================
    // Output crossing, DAC scaling and serializers (mem domain)
    // ========================================================================
    logic [17:0] crossed_value [4*LANES];
    logic        crossed_strobe;
    logic        dac_reg_request;
    logic        mem_unit_write;
    logic [23:0] mem_unit_address;
    logic [31:0] mem_unit_write_data;
    logic        dac_reg_done;
    logic [7:0]  dac_reg_status;
    logic [31:0] dac_reg_read_data;

    output_crossing #(.LANES(LANES)) outputs (
        .clk_solve      (clk_solve),
        .rst_solve_n    (rst_solve_n),
        .output_valid   (output_valid),
        .output_value   (output_value),
        .lane_running   (lane_running),
        .solve_phase    (solve_phase),
        .solve_aligned  (solve_aligned),
        .output_late    (output_late),
        .clk_mem        (clk_mem),
        .rst_mem_n      (rst_mem_n),
        .crossed_value  (crossed_value),
        .crossed_strobe (crossed_strobe)
    );

    dac_outputs dacs (
        .clk             (clk_mem),
        .rst_n           (rst_mem_n),
        .reg_request     (dac_reg_request),
        .reg_write       (mem_unit_write),
        .reg_address     (mem_unit_address),
        .reg_write_data  (mem_unit_write_data),
        .reg_done        (dac_reg_done),
        .reg_status      (dac_reg_status),
        .reg_read_data   (dac_reg_read_data),
        .crossed_value   (crossed_value),
        .crossed_strobe  (crossed_strobe),
        .mem_phase       (mem_phase),
        .mem_aligned     (mem_aligned),
        .mem_mismatch    (mem_mismatch),
        .mem_realigned   (mem_realigned),
        .mem_sample_down (mem_sample_down),
        .dac_data        (dac_data),
        .dac_sclk        (dac_sclk),
        .dac_cs_n        (dac_cs_n),
        .dac_ldac_n      (dac_ldac_n)
    );

    // ========================================================================
    // Mem register port fan-out
    // ========================================================================
    logic             mem_reg_request;
    logic             mem_reg_write;
    logic [7:0]       mem_reg_region;
    logic [23:0]      mem_reg_address;
    logic [31:0]      mem_reg_write_data;
    logic             mem_reg_done;
    logic [7:0]       mem_reg_status;
    logic [31:0]      mem_reg_read_data;
    logic [2:0]       mem_unit_request;
    logic [2:0]       mem_unit_done;
    logic [2:0][7:0]  mem_unit_status;
    logic [2:0][31:0] mem_unit_read_data;

    mem_region_decoder mem_decoder (
        .clk             (clk_mem),
        .rst_n           (rst_mem_n),
        .host_request    (mem_reg_request),
        .host_write      (mem_reg_write),
        .host_region     (mem_reg_region),
        .host_address    (mem_reg_address),
        .host_write_data (mem_reg_write_data),
        .host_done       (mem_reg_done),
        .host_status     (mem_reg_status),
        .host_read_data  (mem_reg_read_data),
        .unit_request    (mem_unit_request),
        .unit_write      (mem_unit_write),
        .unit_address    (mem_unit_address),
        .unit_write_data (mem_unit_write_data),
        .unit_done       (mem_unit_done),
        .unit_status     (mem_unit_status),
        .unit_read_data  (mem_unit_read_data)
    );

    assign dac_reg_request       = mem_unit_request[1];
    assign mem_unit_done[1]      = dac_reg_done;
    assign mem_unit_status[1]    = dac_reg_status;
    assign mem_unit_read_data[1] = dac_reg_read_data;


    // ========================================================================
    // Quantity snapshot, capture and SDRAM controller (solve and mem domains)
    // ========================================================================
    logic        snapshot_strobe;
    logic [15:0] snapshot_window;
    logic [5:0]  snapshot_stale;
    logic        snapshot_read_enable;
    logic [2:0]  snapshot_read_lane;
    logic [5:0]  snapshot_read_index;
    logic [35:0] snapshot_read_value;

    quantity_snapshot #(.LANES(LANES), .SNAPSHOT_PHASE(89)) snapshot (
        .clk             (clk_solve),
        .rst_n           (rst_solve_n),
        .solve_phase     (solve_phase),
        .solve_aligned   (solve_aligned),
        .quantity_valid  (quantity_valid),
        .quantity_index  (quantity_index),
        .quantity_value  (quantity_value),
        .quantity_commit (quantity_commit),
        .lane_running    (lane_running),
        .snapshot_strobe (snapshot_strobe),
        .snapshot_window (snapshot_window),
        .snapshot_stale  (snapshot_stale),
        .read_enable     (snapshot_read_enable),
        .read_lane       (snapshot_read_lane),
        .read_index      (snapshot_read_index),
        .read_value      (snapshot_read_value)
    );

    logic        block_request;
    logic [24:0] block_address;
    logic [12:0] block_units;
    logic        block_start;
    logic [7:0]  block_status;
    logic [15:0] block_record;
    logic [7:0]  block_data;
    logic        block_data_valid;
    logic        block_data_ready;
    logic        block_end;
    logic [47:0] block_count;
    logic        block_abort;

    logic        sdram_ready;
    logic        sdram_write_request;
    logic [23:0] sdram_write_address;
    logic [6:0]  sdram_write_bursts;
    logic        sdram_write_accept;
    logic [15:0] sdram_write_data;
    logic        sdram_write_data_take;
    logic        sdram_write_done;
    logic        sdram_read_request;
    logic [23:0] sdram_read_address;
    logic [6:0]  sdram_read_bursts;
    logic        sdram_read_accept;
    logic [15:0] sdram_read_data;
    logic        sdram_read_data_valid;
    logic        sdram_read_done;

    capture_unit #(.LANES(LANES)) capture (
        .clk_solve        (clk_solve),
        .rst_solve_n      (rst_solve_n),
        .snapshot_strobe  (snapshot_strobe),
        .snapshot_window  (snapshot_window),
        .snapshot_stale   (snapshot_stale),
        .read_enable      (snapshot_read_enable),
        .read_lane        (snapshot_read_lane),
        .read_index       (snapshot_read_index),
        .read_value       (snapshot_read_value),
        .scope_trigger    (scope_trigger),
        .compare_hit      (compare_hit),
        .monitor_strobe   (monitor_strobe),
        .clk_mem          (clk_mem),
        .rst_mem_n        (rst_mem_n),
        .reg_request      (mem_unit_request[0]),
        .reg_write        (mem_unit_write),
        .reg_address      (mem_unit_address),
        .reg_write_data   (mem_unit_write_data),
        .reg_done         (mem_unit_done[0]),
        .reg_status       (mem_unit_status[0]),
        .reg_read_data    (mem_unit_read_data[0]),
        .block_request    (block_request),
        .block_address    (block_address),
        .block_units      (block_units),
        .block_start      (block_start),
        .block_status     (block_status),
        .block_record     (block_record),
        .block_data       (block_data),
        .block_data_valid (block_data_valid),
        .block_data_ready (block_data_ready),
        .block_end        (block_end),
        .block_count      (block_count),
        .block_abort      (block_abort),
        .sdram_ready      (sdram_ready),
        .write_request    (sdram_write_request),
        .write_address    (sdram_write_address),
        .write_bursts     (sdram_write_bursts),
        .write_accept     (sdram_write_accept),
        .write_data       (sdram_write_data),
        .write_data_take  (sdram_write_data_take),
        .write_done       (sdram_write_done),
        .read_request     (sdram_read_request),
        .read_address     (sdram_read_address),
        .read_bursts      (sdram_read_bursts),
        .read_accept      (sdram_read_accept),
        .read_data        (sdram_read_data),
        .read_data_valid  (sdram_read_data_valid),
        .read_done        (sdram_read_done)
    );

    logic [15:0] sdram_dq_out;
    logic [15:0] sdram_dq_oe;

    sdram_controller sdram (
        .clk             (clk_mem),
        .rst_n           (rst_mem_n),
        .write_request   (sdram_write_request),
        .write_address   (sdram_write_address),
        .write_bursts    (sdram_write_bursts),
        .write_accept    (sdram_write_accept),
        .write_data      (sdram_write_data),
        .write_data_take (sdram_write_data_take),
        .write_done      (sdram_write_done),
        .read_request    (sdram_read_request),
        .read_address    (sdram_read_address),
        .read_bursts     (sdram_read_bursts),
        .read_accept     (sdram_read_accept),
        .read_data       (sdram_read_data),
        .read_data_valid (sdram_read_data_valid),
        .read_done       (sdram_read_done),
        .ready           (sdram_ready),
        .sdram_clk       (sdram_clk),
        .sdram_cke       (sdram_cke),
        .sdram_cs_n      (sdram_cs_n),
        .sdram_ras_n     (sdram_ras_n),
        .sdram_cas_n     (sdram_cas_n),
        .sdram_we_n      (sdram_we_n),
        .sdram_ba        (sdram_ba),
        .sdram_addr      (sdram_addr),
        .sdram_dqm       (sdram_dqm),
        .sdram_dq_in     (sdram_dq),
        .sdram_dq_out    (sdram_dq_out),
        .sdram_dq_oe     (sdram_dq_oe)
    );

    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : sdram_data
        assign sdram_dq[bit_index] = sdram_dq_oe[bit_index] ? sdram_dq_out[bit_index] : 1'bz;
    end

    // ========================================================================
    // Host bridge, decoder and registers (usb and mem domains)
    // ========================================================================
    logic [7:0] usb_data_out;
    logic       usb_data_oe;
    logic       link_up;

    assign usb_data = usb_data_oe ? usb_data_out : 'z;

    /* verilator lint_off PINCONNECTEMPTY */
    host_bridge bridge (
        .usb_clk              (clk_usb),
        .usb_data_in          (usb_data),
        .usb_data_out         (usb_data_out),
        .usb_data_oe          (usb_data_oe),
        .usb_rxf_n            (usb_rxf_n),
        .usb_txe_n            (usb_txe_n),
        .usb_rd_n             (usb_rd_n),
        .usb_wr_n             (usb_wr_n),
        .usb_oe_n             (usb_oe_n),
        .usb_siwu_n           (usb_siwu_n),
        .usb_lock             (usb_pll_lock),
        .usb_pad_clock        (usb_clk),
        .rst_usb_n            (rst_usb_n),
        .clk_mem              (clk_mem),
        .rst_mem_n            (rst_mem_n),
        .mem_reg_request      (mem_reg_request),
        .mem_reg_write        (mem_reg_write),
        .mem_reg_region       (mem_reg_region),
        .mem_reg_address      (mem_reg_address),
        .mem_reg_write_data   (mem_reg_write_data),
        .mem_reg_done         (mem_reg_done),
        .mem_reg_status       (mem_reg_status),
        .mem_reg_read_data    (mem_reg_read_data),
        .block_request        (block_request),
        .block_address        (block_address),
        .block_units          (block_units),
        .block_start          (block_start),
        .block_status         (block_status),
        .block_record         (block_record),
        .block_data           (block_data),
        .block_data_valid     (block_data_valid),
        .block_data_ready     (block_data_ready),
        .block_end            (block_end),
        .block_count          (block_count),
        .block_abort          (block_abort),
        .clk_solve            (clk_solve),
        .rst_solve_n          (rst_solve_n),
        .solve_reg_request    (solve_reg_request),
        .solve_reg_write      (solve_reg_write),
        .solve_reg_region     (solve_reg_region),
        .solve_reg_address    (solve_reg_address),
        .solve_reg_write_data (solve_reg_write_data),
        .solve_reg_done       (solve_reg_done),
        .solve_reg_status     (solve_reg_status),
        .solve_reg_read_data  (solve_reg_read_data),
        .pll_a_lock           (pll_a_lock),
        .pll_b_lock           (pll_b_lock),
        .rst_sample_n         (rst_sample_n),
        .link_up              (link_up),
        .domain_reset         (domain_reset)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // Flash access (mem domain)
    // ========================================================================
    flash_access flash (
        .clk            (clk_mem),
        .rst_n          (rst_mem_n),
        .reg_request    (mem_unit_request[2]),
        .reg_write      (mem_unit_write),
        .reg_address    (mem_unit_address),
        .reg_write_data (mem_unit_write_data),
        .reg_done       (mem_unit_done[2]),
        .reg_status     (mem_unit_status[2]),
        .reg_read_data  (mem_unit_read_data[2]),
        .flash_cs_n     (flash_cs_n),
        .flash_mosi     (flash_mosi),
        .flash_miso     (flash_miso),
        .flash_wp_n     (flash_wp_n),
        .flash_hold_n   (flash_hold_n)
    );

    // ========================================================================
    // Status
    // ========================================================================
    logic any_fault;

    // Inputs of units that are not built, and tags kept for debug, are not
    // read yet.
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused;

    always_comb begin
        unused = (^window_number) ^ mem_window ^ (^gates_off);
        for (int lane = 0; lane < LANES; lane++) unused ^= record_open[lane] ^ (^output_window[lane]);
    end
    /* verilator lint_on UNUSEDSIGNAL */

    always_comb begin
        any_fault = 1'b0;
        for (int lane = 0; lane < LANES; lane++) any_fault |= lane_fault[lane];
    end

    assign status_led[0] = pll_a_lock & pll_b_lock & link_up;
    assign status_led[1] = any_fault;

endmodule
