.. ============================================================================
.. pins.rst  Pin and bank plan
.. ============================================================================

Pins and Banks
==============

The image uses 146 of the 205 user pins of the CABGA381 package, and every one of them is LVCMOS33, so every
bank that is used is supplied at 3.3 V. The plan follows the board. The gate inputs sit on the left side behind
the isolator connector and the DAC outputs on the right side by the analog section, as the requirements fix.
The SDRAM and the USB FIFO take the top side, and the configuration flash the dedicated pins of bank 8.

Bank plan
---------

The use of each bank and the board-side reason for it are given in the following table. The pin counts per bank
are those of the generated bank table at the end of this chapter.

====  ======  =====  ==================================  ==================================================
Bank  Side    VCCIO  Interfaces                          Reason
====  ======  =====  ==================================  ==================================================
0     top     3.3 V  USB FIFO, SDRAM control and         The bridge chip and the SDRAM sit above the
                     address                             device, next to the host bridge, capture and the
                                                         SDRAM controller. Bank 0 holds the whole FIFO and
                                                         the first SDRAM pins.
1     top     3.3 V  SDRAM address, data and masks,      Bank 1 has 33 pins and the SDRAM needs 39, so the
                     usb clock                           SDRAM starts in bank 0. Ball A19 is the usb PLL's
                                                         dedicated input.
2     right   3.3 V  DAC groups 0 and 1, chip select,    The DACs sit on the right side by the analog
                     load line                           section.
3     right   3.3 V  DAC groups 2 and 3, scope           The rest of the DACs. The triggers and lamps take
                     triggers, status lamps              free pins of the same side.
6     left    3.3 V  Gates of lanes 3 to 5, interlock,   The gates sit on the left side behind the isolator
                     reference clock, board reset        connector. Ball P3 is the dedicated input of the
                                                         lower-left PLL.
7     left    3.3 V  Gates of lanes 0 to 2               The gates, as for bank 6.
8     bottom  3.3 V  Configuration flash                 The flash is the boot device, so it uses the
                                                         configuration pins.
====  ======  =====  ==================================  ==================================================

Banks 4 and 5 have no pins in this package.

Placement rules
---------------

Lane ``L`` takes gate inputs ``8L`` to ``8L + 7``. Lanes 0 to 2 are placed in bank 7 and lanes 3 to 5 in bank 6,
in order from the top of the left edge. The gate inputs and the interlock input are pulled down, so an open
connector reads as every gate off and the interlock asserted. The edge and shoot-through compares of each
lane's gate sampler are placed next to its own eight pins, in a small region that the lanes' own regions
overlap (Floorplan, Sampler fronts).

The 24 DAC channels form four groups of six, each group sharing one serial clock. Each group is placed with
its serial clock first, groups 0 and 1 with the chip select and load line in bank 2, and groups 2 and 3 with
the triggers and the status outputs in bank 3.

The USB FIFO takes the first 14 free pins of bank 0 from the left, and the SDRAM follows in edge order across
the boundary into bank 1. The SDRAM and USB data buses are pulled up so that they never float while released.
Every USB data, flag and strobe pin has its register in its I/O cell (Host Link, USB FIFO interface), and only
the data output enable is a fabric register.

The flash uses the dedicated configuration pins (``CSSPIN``, ``MOSI``, ``MISO``, ``IO2``, ``IO3``). Its clock is
the configuration clock pin, reached through the ``USRMCLK`` primitive, so it has no entry in the tables.

Clock inputs
------------

Both clock inputs sit on the dedicated inputs of the PLLs that take them, and the balls next to them are kept
free. The balls are listed in the following table.

====  ====  =============  ==============================================================================
Ball  Bank  Function       Use
====  ====  =============  ==============================================================================
P3    6     LLC_GPLL0T_IN  clk_ref_25, the 25 MHz reference into PLL A, which passes it to PLL B
P4    6     LLC_GPLL0C_IN  unused, the complement of P3
A19   1     URC_GPLL1T_IN  usb_clk, the bridge's 60 MHz clock into the usb PLL
B20   1     URC_GPLL1C_IN  unused, the complement of A19
B11   0     PCLKT0_0       unused, the primary clock input that the usb clock used before
====  ====  =============  ==============================================================================

B11 stays free so that every other top-bank pin keeps the ball it had when the usb clock entered there. PLL B
takes the reference over the primary clock network, because it has no dedicated input of its own on this
pin plan (Clocks and Resets, PLL settings).

I/O settings
------------

Every port takes one of the settings listed in the following table. "Not set" leaves the device default in
place.

===============  ========  =====  =======  =======  ===========================================================
Class            Standard  Drive  Slew     Pull     Ports
===============  ========  =====  =======  =======  ===========================================================
Clock input      LVCMOS33  --     --       NONE     clk_ref_25
Clock, down      LVCMOS33  --     --       DOWN     usb_clk
Input, down      LVCMOS33  --     --       DOWN     gate_in, interlock_n
Input, up        LVCMOS33  --     --       UP       rst_n_ext, usb_rxf_n, usb_txe_n, flash_miso
Output, fast     LVCMOS33  8 mA   FAST     not set  dac_data, dac_sclk, dac_cs_n, dac_ldac_n, sdram_clk,
                                                    sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n,
                                                    sdram_we_n, sdram_ba, sdram_addr, sdram_dqm, usb_rd_n,
                                                    usb_wr_n, usb_oe_n, usb_siwu_n, flash_cs_n, flash_mosi,
                                                    flash_wp_n, flash_hold_n
Output, slow     LVCMOS33  4 mA   SLOW     not set  trigger_out, status_led
Bidirectional    LVCMOS33  8 mA   FAST     UP       sdram_dq, usb_data
===============  ========  =====  =======  =======  ===========================================================

The pad registers of each interface are listed in the following table. A register in the I/O cell fixes the pad
timing that the External Interface Budgets chapter assumes.

=================  ============================================================================================
Interface          Pad registers
=================  ============================================================================================
Gate inputs        Input register in the I/O cell on the sample clock, then a second fabric flop
DAC                Data, serial clock, chip select and load line from I/O-cell output registers on the mem clock
SDRAM              Command, bank, address, masks, write data and read capture in I/O cells on the mem clock,
                   read data through a DELAYG. The clock leaves through an ODDRX1F
USB FIFO           Every data, flag and strobe register in its I/O cell on the usb clock, the data output
                   enable in the fabric
Flash              Fabric registers on the mem clock, clock through USRMCLK
Triggers, status   Output registers in the I/O cells on the solve clock (triggers), one LUT each (status),
                   untimed
Interlock, reset   Input register in the I/O cell on the solve clock, then one fabric flop (interlock), and
                   the reset synchronizers
=================  ============================================================================================

Status and trigger outputs
--------------------------

The two status outputs drive indicator lamps. ``status_led[0]`` is the AND of both PLL lock outputs and the
host link state, formed by one LUT from levels of different domains, and ``status_led[1]`` the OR of the fault
bits (bit 1) of the six lanes' STATUS registers, all of the solve domain. The interlock and trip latches do not
light ``status_led[1]``. Nothing samples either output against a clock, and a lamp shows a level for milliseconds, so a
glitch of a few nanoseconds or a skew between the two pins has no effect. Their timing does not matter and they
are left untimed on purpose. nextpnr takes no output delay from the constraint file, so the flow could not
time them in any case.

The four scope trigger outputs carry the timing of simulated events to an oscilloscope. Each is driven by an
output register in its I/O cell (parameter ``IN_IO_CELL`` of the monitor unit), clocked by the solve clock, reset
low with the solve reset and loaded once per step, so a trigger edge follows the snapshot of its step by a fixed
number of solve cycles and the pad timing is the device's own. The monitor unit keeps its own copy of the levels
for capture inverted, because yosys otherwise merges the copy with the pin register, which then cannot be packed.
At 1 us steps a skew of a few nanoseconds does not matter to a scope trigger.

Spare pins
----------

The user pins that the image leaves free are listed by bank in the following table. Every one of them is left
unconstrained and so takes the device default.

====  ======  =====  ======================================================================================
Bank  Side    Spare  Balls
====  ======  =====  ======================================================================================
0     top     1      B11
1     top     5      A17, A18, B18, B19, B20
2     right   18     C20, D19, D20, E19, E20, F19, F20, G19, G20, H20, J18, J19, J20, K16, K17, K18, K19,
                     K20
3     right   13     P18, P20, R18, R20, T17, T18, T19, T20, U16, U17, U18, U19, U20
6     left    6      L1, M1, N1, P1, P2, P4
7     left    8      E2, F2, F3, G3, G5, H3, H4, H5
8     bottom  8      R1, R3, T1, T2, T3, U1, U2, V1
====  ======  =====  ======================================================================================

The spare balls of bank 2 and bank 7 include the primary clock inputs of those banks, and the spare balls of
bank 8 are configuration pins of other boot modes (``SN``, ``CS1N``, ``CSON``, ``WRITEN`` and data bits 4 to 7).
U16 and T17 are the dedicated inputs of the lower-right PLL, which the image does not use.

Constraint file and checks
--------------------------

``tools/pinplan.py`` holds the plan as code. It reads the package's ball list and pin functions from the Trellis
I/O database of the LFE5U-85F, places the fixed pins by their function (the two clock inputs and the flash), fills
each bank along its edge in the order of the plan, and writes both ``constraints/grassbird.lpf`` and the two
generated tables at the end of this chapter. With ``--check`` it fails when either file differs from what it
would write. The constraint file also carries the clock frequencies and the ``BANK`` supply lines.

``tools/check_pins.py`` judges the constraint file on its own against the ports of the top level (from the
synthesized netlist in the flow, or from the RTL in CI) and the same database. It fails when a port has no site or
more than one, a site is not a user pin of the package or is used twice, a port lies outside the banks of its
side, a clock port is not on a dedicated PLL input, an I/O standard does not match its bank's supply, or a
statement of the file is not understood. The flow runs it before place and route, and CI runs it with a planted
bad file for each of these cases.

The hand-written tables of this chapter (bank plan, clock inputs, I/O settings and spare pins) are checked against
the constraint file and the database by ``tests/test_pin_chapter.py``.

Pin tables
----------

.. pin tables begin

.. Generated by tools/pinplan.py from the Trellis I/O database. Do not edit.

The banks are used as given in the following table.

====  ======  =====  ====  ====  ====================
Bank  Side    VCCIO  Pins  Used  Interfaces
====  ======  =====  ====  ====  ====================
0     top     3.3 V  27    26    sdram, usb
1     top     3.3 V  33    28    sdram, usb
2     right   3.3 V  34    16    dac
3     right   3.3 V  33    20    dac, status, trigger
6     left    3.3 V  33    27    clock, gate
7     left    3.3 V  32    24    gate
8     bottom  3.3 V  13    5     flash
====  ======  =====  ====  ====  ====================

Every port bit is placed as given in the following table.

==============  ====  ====  =========  ========================  =================================
Port            Ball  Bank  Direction  Function                  Settings
==============  ====  ====  =========  ========================  =================================
clk_ref_25      P3    6     input      LLC_GPLL0T_IN             PULLMODE=NONE
dac_cs_n        J17   2     output     --                        DRIVE=8 SLEWRATE=FAST
dac_data[0]     D17   2     output     URC_GPLL0C_IN             DRIVE=8 SLEWRATE=FAST
dac_data[1]     E16   2     output     --                        DRIVE=8 SLEWRATE=FAST
dac_data[2]     F16   2     output     --                        DRIVE=8 SLEWRATE=FAST
dac_data[3]     D18   2     output     --                        DRIVE=8 SLEWRATE=FAST
dac_data[4]     E17   2     output     --                        DRIVE=8 SLEWRATE=FAST
dac_data[5]     E18   2     output     --                        DRIVE=8 SLEWRATE=FAST
dac_data[6]     F17   2     output     --                        DRIVE=8 SLEWRATE=FAST
dac_data[7]     G18   2     output     --                        DRIVE=8 SLEWRATE=FAST
dac_data[8]     G16   2     output     --                        DRIVE=8 SLEWRATE=FAST
dac_data[9]     H16   2     output     --                        DRIVE=8 SLEWRATE=FAST
dac_data[10]    H18   2     output     --                        DRIVE=8 SLEWRATE=FAST
dac_data[11]    H17   2     output     --                        DRIVE=8 SLEWRATE=FAST
dac_data[12]    M20   3     output     PCLKC3_1                  DRIVE=8 SLEWRATE=FAST
dac_data[13]    L19   3     output     PCLKT3_0                  DRIVE=8 SLEWRATE=FAST
dac_data[14]    M19   3     output     PCLKC3_0                  DRIVE=8 SLEWRATE=FAST
dac_data[15]    L16   3     output     GR_PCLK3_0                DRIVE=8 SLEWRATE=FAST
dac_data[16]    L17   3     output     --                        DRIVE=8 SLEWRATE=FAST
dac_data[17]    L18   3     output     GR_PCLK3_1                DRIVE=8 SLEWRATE=FAST
dac_data[18]    N16   3     output     --                        DRIVE=8 SLEWRATE=FAST
dac_data[19]    M17   3     output     --                        DRIVE=8 SLEWRATE=FAST
dac_data[20]    N18   3     output     --                        DRIVE=8 SLEWRATE=FAST
dac_data[21]    P17   3     output     --                        DRIVE=8 SLEWRATE=FAST
dac_data[22]    N17   3     output     --                        DRIVE=8 SLEWRATE=FAST
dac_data[23]    P16   3     output     VREF1_3                   DRIVE=8 SLEWRATE=FAST
dac_ldac_n      J16   2     output     --                        DRIVE=8 SLEWRATE=FAST
dac_sclk[0]     C18   2     output     URC_GPLL0T_IN             DRIVE=8 SLEWRATE=FAST
dac_sclk[1]     F18   2     output     --                        DRIVE=8 SLEWRATE=FAST
dac_sclk[2]     L20   3     output     PCLKT3_1                  DRIVE=8 SLEWRATE=FAST
dac_sclk[3]     M18   3     output     --                        DRIVE=8 SLEWRATE=FAST
flash_cs_n      R2    8     output     HOLDN/DI/BUSY/CSSPIN/CEN  DRIVE=8 SLEWRATE=FAST
flash_hold_n    W1    8     output     D3/IO3                    DRIVE=8 SLEWRATE=FAST
flash_miso      V2    8     input      D1/MISO/IO1               PULLMODE=UP
flash_mosi      W2    8     output     D0/MOSI/IO0               DRIVE=8 SLEWRATE=FAST
flash_wp_n      Y2    8     output     D2/IO2                    DRIVE=8 SLEWRATE=FAST
gate_in[0]      A4    7     input      ULC_GPLL0T_IN             PULLMODE=DOWN
gate_in[1]      A5    7     input      ULC_GPLL0C_IN             PULLMODE=DOWN
gate_in[2]      B5    7     input      --                        PULLMODE=DOWN
gate_in[3]      C5    7     input      --                        PULLMODE=DOWN
gate_in[4]      C4    7     input      --                        PULLMODE=DOWN
gate_in[5]      B4    7     input      --                        PULLMODE=DOWN
gate_in[6]      A3    7     input      --                        PULLMODE=DOWN
gate_in[7]      B3    7     input      --                        PULLMODE=DOWN
gate_in[8]      E4    7     input      --                        PULLMODE=DOWN
gate_in[9]      D5    7     input      --                        PULLMODE=DOWN
gate_in[10]     C3    7     input      --                        PULLMODE=DOWN
gate_in[11]     D3    7     input      --                        PULLMODE=DOWN
gate_in[12]     F4    7     input      --                        PULLMODE=DOWN
gate_in[13]     E3    7     input      --                        PULLMODE=DOWN
gate_in[14]     E5    7     input      --                        PULLMODE=DOWN
gate_in[15]     F5    7     input      --                        PULLMODE=DOWN
gate_in[16]     A2    7     input      --                        PULLMODE=DOWN
gate_in[17]     B1    7     input      --                        PULLMODE=DOWN
gate_in[18]     B2    7     input      VREF1_7                   PULLMODE=DOWN
gate_in[19]     C2    7     input      --                        PULLMODE=DOWN
gate_in[20]     C1    7     input      --                        PULLMODE=DOWN
gate_in[21]     D1    7     input      --                        PULLMODE=DOWN
gate_in[22]     D2    7     input      --                        PULLMODE=DOWN
gate_in[23]     E1    7     input      --                        PULLMODE=DOWN
gate_in[24]     G2    6     input      PCLKT6_1                  PULLMODE=DOWN
gate_in[25]     F1    6     input      PCLKC6_1                  PULLMODE=DOWN
gate_in[26]     H2    6     input      PCLKT6_0                  PULLMODE=DOWN
gate_in[27]     G1    6     input      PCLKC6_0                  PULLMODE=DOWN
gate_in[28]     J4    6     input      GR_PCLK6_0                PULLMODE=DOWN
gate_in[29]     J5    6     input      --                        PULLMODE=DOWN
gate_in[30]     J3    6     input      GR_PCLK6_1                PULLMODE=DOWN
gate_in[31]     K3    6     input      --                        PULLMODE=DOWN
gate_in[32]     K2    6     input      --                        PULLMODE=DOWN
gate_in[33]     J1    6     input      --                        PULLMODE=DOWN
gate_in[34]     H1    6     input      --                        PULLMODE=DOWN
gate_in[35]     K1    6     input      --                        PULLMODE=DOWN
gate_in[36]     K4    6     input      --                        PULLMODE=DOWN
gate_in[37]     K5    6     input      VREF1_6                   PULLMODE=DOWN
gate_in[38]     L4    6     input      --                        PULLMODE=DOWN
gate_in[39]     L5    6     input      --                        PULLMODE=DOWN
gate_in[40]     M5    6     input      --                        PULLMODE=DOWN
gate_in[41]     M4    6     input      --                        PULLMODE=DOWN
gate_in[42]     N5    6     input      --                        PULLMODE=DOWN
gate_in[43]     N4    6     input      --                        PULLMODE=DOWN
gate_in[44]     P5    6     input      --                        PULLMODE=DOWN
gate_in[45]     N3    6     input      --                        PULLMODE=DOWN
gate_in[46]     M3    6     input      --                        PULLMODE=DOWN
gate_in[47]     L3    6     input      --                        PULLMODE=DOWN
interlock_n     L2    6     input      --                        PULLMODE=DOWN
rst_n_ext       N2    6     input      --                        PULLMODE=UP
sdram_addr[0]   B10   0     output     GR_PCLK0_0                DRIVE=8 SLEWRATE=FAST
sdram_addr[1]   A10   0     output     PCLKT0_1                  DRIVE=8 SLEWRATE=FAST
sdram_addr[2]   A11   0     output     PCLKC0_1                  DRIVE=8 SLEWRATE=FAST
sdram_addr[3]   C11   0     output     PCLKC0_0                  DRIVE=8 SLEWRATE=FAST
sdram_addr[4]   D11   1     output     PCLKT1_1                  DRIVE=8 SLEWRATE=FAST
sdram_addr[5]   E11   1     output     PCLKC1_1                  DRIVE=8 SLEWRATE=FAST
sdram_addr[6]   B12   1     output     PCLKT1_0                  DRIVE=8 SLEWRATE=FAST
sdram_addr[7]   C12   1     output     PCLKC1_0                  DRIVE=8 SLEWRATE=FAST
sdram_addr[8]   D12   1     output     GR_PCLK1_0                DRIVE=8 SLEWRATE=FAST
sdram_addr[9]   E12   1     output     GR_PCLK1_1                DRIVE=8 SLEWRATE=FAST
sdram_addr[10]  A12   1     output     --                        DRIVE=8 SLEWRATE=FAST
sdram_addr[11]  A13   1     output     --                        DRIVE=8 SLEWRATE=FAST
sdram_addr[12]  B13   1     output     --                        DRIVE=8 SLEWRATE=FAST
sdram_ba[0]     C10   0     output     --                        DRIVE=8 SLEWRATE=FAST
sdram_ba[1]     A9    0     output     GR_PCLK0_1                DRIVE=8 SLEWRATE=FAST
sdram_cas_n     E10   0     output     --                        DRIVE=8 SLEWRATE=FAST
sdram_cke       E9    0     output     --                        DRIVE=8 SLEWRATE=FAST
sdram_clk       D9    0     output     --                        DRIVE=8 SLEWRATE=FAST
sdram_cs_n      C9    0     output     --                        DRIVE=8 SLEWRATE=FAST
sdram_dq[0]     D13   1     inout      --                        DRIVE=8 SLEWRATE=FAST PULLMODE=UP
sdram_dq[1]     E13   1     inout      --                        DRIVE=8 SLEWRATE=FAST PULLMODE=UP
sdram_dq[2]     A14   1     inout      --                        DRIVE=8 SLEWRATE=FAST PULLMODE=UP
sdram_dq[3]     C14   1     inout      --                        DRIVE=8 SLEWRATE=FAST PULLMODE=UP
sdram_dq[4]     D14   1     inout      --                        DRIVE=8 SLEWRATE=FAST PULLMODE=UP
sdram_dq[5]     E14   1     inout      --                        DRIVE=8 SLEWRATE=FAST PULLMODE=UP
sdram_dq[6]     A15   1     inout      --                        DRIVE=8 SLEWRATE=FAST PULLMODE=UP
sdram_dq[7]     B15   1     inout      --                        DRIVE=8 SLEWRATE=FAST PULLMODE=UP
sdram_dq[8]     D15   1     inout      --                        DRIVE=8 SLEWRATE=FAST PULLMODE=UP
sdram_dq[9]     E15   1     inout      --                        DRIVE=8 SLEWRATE=FAST PULLMODE=UP
sdram_dq[10]    A16   1     inout      --                        DRIVE=8 SLEWRATE=FAST PULLMODE=UP
sdram_dq[11]    B16   1     inout      --                        DRIVE=8 SLEWRATE=FAST PULLMODE=UP
sdram_dq[12]    C16   1     inout      --                        DRIVE=8 SLEWRATE=FAST PULLMODE=UP
sdram_dq[13]    D16   1     inout      --                        DRIVE=8 SLEWRATE=FAST PULLMODE=UP
sdram_dq[14]    B17   1     inout      --                        DRIVE=8 SLEWRATE=FAST PULLMODE=UP
sdram_dq[15]    C17   1     inout      --                        DRIVE=8 SLEWRATE=FAST PULLMODE=UP
sdram_dqm[0]    C13   1     output     --                        DRIVE=8 SLEWRATE=FAST
sdram_dqm[1]    C15   1     output     --                        DRIVE=8 SLEWRATE=FAST
sdram_ras_n     D10   0     output     --                        DRIVE=8 SLEWRATE=FAST
sdram_we_n      B9    0     output     --                        DRIVE=8 SLEWRATE=FAST
status_led[0]   N20   3     output     --                        DRIVE=4 SLEWRATE=SLOW
status_led[1]   P19   3     output     --                        DRIVE=4 SLEWRATE=SLOW
trigger_out[0]  R16   3     output     --                        DRIVE=4 SLEWRATE=SLOW
trigger_out[1]  R17   3     output     --                        DRIVE=4 SLEWRATE=SLOW
trigger_out[2]  T16   3     output     --                        DRIVE=4 SLEWRATE=SLOW
trigger_out[3]  N19   3     output     --                        DRIVE=4 SLEWRATE=SLOW
usb_clk         A19   1     input      URC_GPLL1T_IN             PULLMODE=DOWN
usb_data[0]     A6    0     inout      ULC_GPLL1T_IN             DRIVE=8 SLEWRATE=FAST PULLMODE=UP
usb_data[1]     B6    0     inout      ULC_GPLL1C_IN             DRIVE=8 SLEWRATE=FAST PULLMODE=UP
usb_data[2]     E6    0     inout      --                        DRIVE=8 SLEWRATE=FAST PULLMODE=UP
usb_data[3]     D6    0     inout      --                        DRIVE=8 SLEWRATE=FAST PULLMODE=UP
usb_data[4]     E7    0     inout      --                        DRIVE=8 SLEWRATE=FAST PULLMODE=UP
usb_data[5]     D7    0     inout      --                        DRIVE=8 SLEWRATE=FAST PULLMODE=UP
usb_data[6]     C6    0     inout      --                        DRIVE=8 SLEWRATE=FAST PULLMODE=UP
usb_data[7]     C7    0     inout      --                        DRIVE=8 SLEWRATE=FAST PULLMODE=UP
usb_oe_n        A7    0     output     --                        DRIVE=8 SLEWRATE=FAST
usb_rd_n        C8    0     output     --                        DRIVE=8 SLEWRATE=FAST
usb_rxf_n       E8    0     input      --                        PULLMODE=UP
usb_siwu_n      A8    0     output     --                        DRIVE=8 SLEWRATE=FAST
usb_txe_n       D8    0     input      --                        PULLMODE=UP
usb_wr_n        B8    0     output     --                        DRIVE=8 SLEWRATE=FAST
==============  ====  ====  =========  ========================  =================================

.. pin tables end
