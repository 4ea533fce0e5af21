// ============================================================================
// sdram_pins.sv  SDRAM pad registers, forwarded clock and read capture
// ============================================================================

module sdram_pins #(
    parameter int DQ_DELAY_TAPS = 45,
    parameter bit IN_IO_CELL    = 1'b1
) (
    input  logic        clk,
    input  logic        rst_n,

    // next pad values from the sequencer
    input  logic [3:0]  command_next,
    input  logic [1:0]  bank_next,
    input  logic [12:0] address_next,
    input  logic [15:0] data_next,
    input  logic        drive_next,
    input  logic        mask_next,

    // captured read word, one cycle after the pad register
    output logic [15:0] captured,

    // pins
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

    localparam logic [3:0] INHIBIT = 4'b1111;

    // ------------------------------------------------------------------------
    // Command, address and write data registers
    // ------------------------------------------------------------------------
    // Every output register has its own copy per pin so that each can sit
    // in the IOLOGIC of its pad. The reset values leave the bus idle with
    // both byte masks set, which also masks a write burst cut by a reset.
    if (IN_IO_CELL) begin : io_cell
        (* syn_useioff *) logic [3:0]  command_pad;
        (* syn_useioff *) logic [1:0]  bank_pad;
        (* syn_useioff *) logic [12:0] address_pad;
        (* syn_useioff *) logic [1:0]  mask_pad;
        (* syn_useioff *) logic [15:0] data_pad;
        logic [15:0] drive_pad;
        (* syn_useioff *) logic [15:0] capture_pad;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                command_pad <= INHIBIT;
                bank_pad    <= '0;
                address_pad <= '0;
            end else begin
                command_pad <= command_next;
                bank_pad    <= bank_next;
                address_pad <= address_next;
            end
        end

        // Synthesis merges registers that share an input, and a merged one
        // cannot sit in two pads. The keep attribute on each process holds
        // one byte-mask and one output-enable register per pad. nextpnr does
        // not pack output enables into the IOLOGIC, so those stay in the
        // fabric, and the sequencer raises them a cycle before the data.
        for (genvar mask_index = 0; mask_index < 2; mask_index++) begin : mask_register
            (* keep *)
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) mask_pad[mask_index] <= 1'b1;
                else        mask_pad[mask_index] <= mask_next;
            end
        end

        for (genvar drive_index = 0; drive_index < 16; drive_index++) begin : drive_register
            (* keep *)
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) drive_pad[drive_index] <= 1'b0;
                else        drive_pad[drive_index] <= drive_next;
            end
        end

        always_ff @(posedge clk) begin
            data_pad <= data_next;
        end

        // Read data passes a fixed input delay before the pad register. The
        // delay moves the data window onto the rising edge of mem, see the
        // read capture budget of the specification.
        logic [15:0] delayed;

        for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : dq_delay
            DELAYG #(
                .DEL_MODE  ("USER_DEFINED"),
                .DEL_VALUE (DQ_DELAY_TAPS)
            ) delay (
                .A (sdram_dq_in[bit_index]),
                .Z (delayed[bit_index])
            );
        end

        always_ff @(posedge clk) begin
            capture_pad <= delayed;
        end

        // forwarded clock, inverted so the SDRAM samples mid-cycle
        ODDRX1F forward (
            .SCLK (clk),
            .RST  (1'b0),
            .D0   (1'b0),
            .D1   (1'b1),
            .Q    (sdram_clk)
        );

        assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = command_pad;
        assign sdram_ba     = bank_pad;
        assign sdram_addr   = address_pad;
        assign sdram_dqm    = mask_pad;
        assign sdram_dq_out = data_pad;
        assign sdram_dq_oe  = drive_pad;
        assign captured     = capture_pad;
    end else begin : fabric
        logic [3:0]  command_reg;
        logic [1:0]  bank_reg;
        logic [12:0] address_reg;
        logic        mask_reg;
        logic [15:0] data_reg;
        logic        drive_reg;
        logic [15:0] capture_reg;
        logic        clock_toggle;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                command_reg  <= INHIBIT;
                bank_reg     <= '0;
                address_reg  <= '0;
                mask_reg     <= 1'b1;
                drive_reg    <= 1'b0;
                clock_toggle <= 1'b0;
            end else begin
                command_reg  <= command_next;
                bank_reg     <= bank_next;
                address_reg  <= address_next;
                mask_reg     <= mask_next;
                drive_reg    <= drive_next;
                clock_toggle <= ~clock_toggle;
            end
        end

        always_ff @(posedge clk) begin
            data_reg    <= data_next;
            capture_reg <= sdram_dq_in;
        end

        // out-of-context timing only, no I/O cells to forward the clock
        assign sdram_clk = clock_toggle;
        assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = command_reg;
        assign sdram_ba     = bank_reg;
        assign sdram_addr   = address_reg;
        assign sdram_dqm    = {2{mask_reg}};
        assign sdram_dq_out = data_reg;
        assign sdram_dq_oe  = {16{drive_reg}};
        assign captured     = capture_reg;
    end

    assign sdram_cke = 1'b1;

endmodule
