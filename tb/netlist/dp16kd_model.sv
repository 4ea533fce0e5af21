// ============================================================================
// dp16kd_model.sv  Behavioural DP16KD for netlist simulation
// ============================================================================
// The installed yosys ships DP16KD only as a black box, so the project keeps
// its own model. Its ports follow the way the yosys lattice bram map for
// 16 Kbit blocks connects the block: 18-bit ports carry their byte enables
// on AD0 and AD1, and the 36-bit pseudo dual port writes through port A with
// four byte enables on AD0 to AD3 and reads through port B, with the low half
// on DOA. It was checked by simulating memories of every shape that the lane
// and the top level use, synthesized by synth_ecp5, against their RTL (the
// memory testbench of tb/netlist). Ports of different widths, inverted
// clocks and chip select decodes stop the simulation at time zero.
//
// The array is 2048 words of 9 bits. A 4-bit port reaches half a word, a
// 2-bit port a quarter and a 1-bit port one bit of the lower eight, so the
// ninth bit is reached only by 9, 18 and 36-bit ports. INITVAL is read in
// the 18-bit layout.

/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off DECLFILENAME */
/* verilator lint_off MULTIDRIVEN */
`timescale 1ps/1ps

module DP16KD #(
    parameter integer DATA_WIDTH_A        = 18,
    parameter integer DATA_WIDTH_B        = 18,
    parameter         REGMODE_A           = "NOREG",
    parameter         REGMODE_B           = "NOREG",
    parameter         RESETMODE           = "SYNC",
    parameter         ASYNC_RESET_RELEASE = "SYNC",
    parameter         CSDECODE_A          = "0b000",
    parameter         CSDECODE_B          = "0b000",
    parameter         WRITEMODE_A         = "NORMAL",
    parameter         WRITEMODE_B         = "NORMAL",
    parameter         CLKAMUX             = "CLKA",
    parameter         CLKBMUX             = "CLKB",
    parameter         GSR                 = "ENABLED",
    parameter         INIT_DATA           = "STATIC",
    parameter integer WID                 = 0,
    parameter [319:0] INITVAL_00 = '0, INITVAL_01 = '0, INITVAL_02 = '0, INITVAL_03 = '0,
    parameter [319:0] INITVAL_04 = '0, INITVAL_05 = '0, INITVAL_06 = '0, INITVAL_07 = '0,
    parameter [319:0] INITVAL_08 = '0, INITVAL_09 = '0, INITVAL_0A = '0, INITVAL_0B = '0,
    parameter [319:0] INITVAL_0C = '0, INITVAL_0D = '0, INITVAL_0E = '0, INITVAL_0F = '0,
    parameter [319:0] INITVAL_10 = '0, INITVAL_11 = '0, INITVAL_12 = '0, INITVAL_13 = '0,
    parameter [319:0] INITVAL_14 = '0, INITVAL_15 = '0, INITVAL_16 = '0, INITVAL_17 = '0,
    parameter [319:0] INITVAL_18 = '0, INITVAL_19 = '0, INITVAL_1A = '0, INITVAL_1B = '0,
    parameter [319:0] INITVAL_1C = '0, INITVAL_1D = '0, INITVAL_1E = '0, INITVAL_1F = '0,
    parameter [319:0] INITVAL_20 = '0, INITVAL_21 = '0, INITVAL_22 = '0, INITVAL_23 = '0,
    parameter [319:0] INITVAL_24 = '0, INITVAL_25 = '0, INITVAL_26 = '0, INITVAL_27 = '0,
    parameter [319:0] INITVAL_28 = '0, INITVAL_29 = '0, INITVAL_2A = '0, INITVAL_2B = '0,
    parameter [319:0] INITVAL_2C = '0, INITVAL_2D = '0, INITVAL_2E = '0, INITVAL_2F = '0,
    parameter [319:0] INITVAL_30 = '0, INITVAL_31 = '0, INITVAL_32 = '0, INITVAL_33 = '0,
    parameter [319:0] INITVAL_34 = '0, INITVAL_35 = '0, INITVAL_36 = '0, INITVAL_37 = '0,
    parameter [319:0] INITVAL_38 = '0, INITVAL_39 = '0, INITVAL_3A = '0, INITVAL_3B = '0,
    parameter [319:0] INITVAL_3C = '0, INITVAL_3D = '0, INITVAL_3E = '0, INITVAL_3F = '0
) (
    input  logic DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8,
    input  logic DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
    input  logic ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
    input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA0, CSA1, CSA2,
    output logic DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8,
    output logic DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,

    input  logic DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8,
    input  logic DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
    input  logic ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
    input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB0, CSB1, CSB2,
    output logic DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8,
    output logic DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);

    localparam bit WIDE = DATA_WIDTH_A == 36;

    // ------------------------------------------------------------------------
    // Settings outside the model
    // ------------------------------------------------------------------------
    function automatic bit width_known(integer width);
        return width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
    endfunction

    initial begin
        if (!width_known(DATA_WIDTH_A) || !width_known(DATA_WIDTH_B) || DATA_WIDTH_A != DATA_WIDTH_B)
            $fatal(1, "DP16KD model: data widths %0d and %0d not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
            $fatal(1, "DP16KD model: chip select decode not modelled");
        if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
            $fatal(1, "DP16KD model: inverted clocks not modelled");
        if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
            $fatal(1, "DP16KD model: register mode not modelled");
        if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
            $fatal(1, "DP16KD model: reset mode not modelled");
    end

    // ------------------------------------------------------------------------
    // Pins as buses
    // ------------------------------------------------------------------------
    logic [17:0] data_in_a, data_in_b, data_out_a, data_out_b;
    logic [13:0] address_a, address_b;

    assign data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                        DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    assign data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                        DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;

    // ------------------------------------------------------------------------
    // Array and initial contents
    // ------------------------------------------------------------------------
    logic [8:0] memory [2048];

    localparam logic [319:0] INITVAL [64] = '{
        INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
        INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
        INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
        INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
        INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
        INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
        INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
        INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F};

    // Each INITVAL holds sixteen 18-bit words in 20-bit fields.
    initial begin
        for (int row = 0; row < 64; row++)
            for (int field = 0; field < 16; field++) begin
                memory[2 * (16 * row + field)]     = INITVAL[row][20 * field      +: 9];
                memory[2 * (16 * row + field) + 1] = INITVAL[row][20 * field + 9  +: 9];
            end
    end

    // ------------------------------------------------------------------------
    // Port views
    // ------------------------------------------------------------------------
    // Array word of byte lane b at a port address
    function automatic logic [10:0] word_index(integer width, logic [13:0] address, integer b);
        return width == 36 ? {address[13:5], 2'(b)} : width == 18 ? {address[13:4], 1'(b)} : address[13:3];
    endfunction

    // Word of a port at one address, as the port width sees it
    function automatic logic [35:0] read_word(integer width, logic [13:0] address);
        logic [35:0] word = '0;
        case (width)
            1:  word[0]   = memory[address[13:3]][address[2:0]];
            2:  word[1:0] = memory[address[13:3]][2 * address[2:1] +: 2];
            4:  word[3:0] = memory[address[13:3]][4 * address[2] +: 4];
            9:  word[8:0] = memory[address[13:3]];
            default:
                for (int b = 0; b < width / 9; b++) word[9 * b +: 9] = memory[word_index(width, address, b)];
        endcase
        return word;
    endfunction

    // Array word that a port narrower than 9 bits leaves at one address
    function automatic logic [8:0] narrow_write(integer width, logic [13:0] address, logic [8:0] word);
        logic [8:0] result = memory[address[13:3]];
        case (width)
            1:  result[address[2:0]]        = word[0];
            2:  result[2 * address[2:1] +: 2] = word[1:0];
            4:  result[4 * address[2] +: 4]  = word[3:0];
            default: result = word;
        endcase
        return result;
    endfunction

    // Port word after a write, for the write-through mode. 18 and 36-bit
    // ports take byte enables on the low address pins.
    function automatic logic [35:0] written_word(integer width, logic [13:0] address, logic [35:0] old,
                                                 logic [35:0] word);
        logic [35:0] result = word;
        if (width >= 18)
            for (int b = 0; b < width / 9; b++)
                if (!address[b]) result[9 * b +: 9] = old[9 * b +: 9];
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------
    // Writes are nonblocking, so a read on one port at the edge of a write on
    // the other returns the old word, as an inferred memory does in the RTL.
    logic [35:0] write_a, write_b, old_a, old_b;
    logic [35:0] latch_a, latch_b, register_a, register_b;
    logic        reset_a, reset_b;

    assign write_a = WIDE ? {data_in_b, data_in_a} : {18'b0, data_in_a};
    assign write_b = {18'b0, data_in_b};
    assign old_a   = read_word(DATA_WIDTH_A, address_a);
    assign old_b   = read_word(DATA_WIDTH_B, address_b);
    assign reset_a = RESETMODE == "ASYNC" && RSTA;
    assign reset_b = RESETMODE == "ASYNC" && RSTB;

    initial begin
        latch_a    = '0;
        latch_b    = '0;
        register_a = '0;
        register_b = '0;
    end

    // port A, the write port in the 36-bit mode
    always @(posedge CLKA or posedge reset_a) begin
        if (reset_a) begin
            latch_a    <= '0;
            register_a <= '0;
        end else begin
            if (RSTA) begin
                latch_a    <= '0;
                register_a <= '0;
            end else begin
                if (OCEA) register_a <= latch_a;
                if (CEA && !WIDE) begin
                    if (!WEA || WRITEMODE_A == "READBEFOREWRITE") latch_a <= old_a;
                    else if (WRITEMODE_A == "WRITETHROUGH")
                        latch_a <= written_word(DATA_WIDTH_A, address_a, old_a, write_a);
                end
            end
            if (CEA && WEA) begin
                if (DATA_WIDTH_A <= 9)
                    memory[address_a[13:3]] <= narrow_write(DATA_WIDTH_A, address_a, write_a[8:0]);
                else
                    for (int b = 0; b < DATA_WIDTH_A / 9; b++)
                        if (address_a[b]) memory[word_index(DATA_WIDTH_A, address_a, b)] <= write_a[9 * b +: 9];
            end
        end
    end

    // port B, the read port in the 36-bit mode
    always @(posedge CLKB or posedge reset_b) begin
        if (reset_b) begin
            latch_b    <= '0;
            register_b <= '0;
        end else begin
            if (RSTB) begin
                latch_b    <= '0;
                register_b <= '0;
            end else begin
                if (OCEB) register_b <= latch_b;
                if (CEB) begin
                    if (WIDE || !WEB || WRITEMODE_B == "READBEFOREWRITE") latch_b <= old_b;
                    else if (WRITEMODE_B == "WRITETHROUGH")
                        latch_b <= written_word(DATA_WIDTH_B, address_b, old_b, write_b);
                end
            end
            if (CEB && WEB && !WIDE) begin
                if (DATA_WIDTH_B <= 9)
                    memory[address_b[13:3]] <= narrow_write(DATA_WIDTH_B, address_b, write_b[8:0]);
                else
                    for (int b = 0; b < 2; b++)
                        if (address_b[b]) memory[word_index(DATA_WIDTH_B, address_b, b)] <= write_b[9 * b +: 9];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    logic [35:0] shown_a, shown_b;

    assign shown_a = REGMODE_A == "OUTREG" ? register_a : latch_a;
    assign shown_b = REGMODE_B == "OUTREG" ? register_b : latch_b;

    // The 36-bit read port shows its low half on DOA and its high half on DOB.
    assign data_out_a = WIDE ? shown_b[17:0]  : shown_a[17:0];
    assign data_out_b = WIDE ? shown_b[35:18] : shown_b[17:0];

endmodule
