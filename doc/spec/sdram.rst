.. ============================================================================
.. sdram.rst  SDR SDRAM controller, device figures and I/O timing
.. ============================================================================

SDRAM Controller
================

The controller (``sdram_controller``) runs the 32 MB SDR SDRAM of the capture ring in the mem domain at
100 MHz. It serves capture writes and host readout reads through the port of the Unit Interfaces section
(Capture to SDRAM controller), one request at a time, with burst length 8 and CAS latency 2 or 3. Every request
opens its row, moves its bursts back to back and closes the row again, so the bank interleaving that a random
access pattern would need is not used. The forwarded clock leaves through an ODDRX1F, every command, address,
mask and write data register sits in the I/O cell of its pad, and read data is captured in the I/O cells behind
a fixed input delay. The sequencer is in ``sdram_controller.sv`` and the pad logic in ``sdram_pins.sv``.

Request sequence
----------------

A request is taken in an idle cycle with an ACTIVATE of its bank and row. READ or WRITE commands follow every
eight cycles, one per burst, so data moves on every cycle of the request. A write's PRECHARGE goes out T_WR
cycles after its last word, and a read's eight cycles after its last READ, which lets the whole last burst out
at either latency. The next command waits T_RP after the PRECHARGE. The cycle of each step, counted from the
ACTIVATE in cycle 0 for a request of ``n`` bursts, is given in the following table.

=================================  =========================  =========================
Step                               Write                      Read
=================================  =========================  =========================
ACTIVATE, ``*_accept``             0                          0
Output enables raised              T_RCD - 1                  none
Burst ``k`` command                T_RCD + 8k                 T_RCD + 8k
First ``write_data_take``          T_RCD                      none
First ``read_data_valid``          none                       T_RCD + CL + 4
PRECHARGE                          T_RCD + 8n - 1 + T_WR      T_RCD + 8n
``write_done``                     T_RCD + 8n + T_WR          none
``read_done``                      none                       T_RCD + 8n + CL + 3
Next command possible              8n + 5                     8n + 4
=================================  =========================  =========================

A write of 8 bursts therefore holds the SDRAM for 69 cycles and a read of 16 bursts for 132, so the capture
writes (64 MB/s in 64-word requests) and the readout (30 MB/s in 256-byte chunks) keep it busy for about 35 and
16 cycles of every 100. With the refreshes and the read-to-write waits, about 52% of the cycles are used. This
is why a row-closed policy without interleaving is enough for the rates of the Grassbird HIL Architecture,
section Capture and SDRAM.

Arbitration and refresh
-----------------------

In an idle cycle the controller takes, in this order of priority:

1. a waiting write, if it fits before the next refresh and the bus is free of read data (see Bus turnaround);
2. a waiting read, if no write waits and the read fits before the next refresh;
3. a REFRESH, if the waiting request does not fit, or if no request waits and the last refresh is at least
   ``IDLE_REFRESH_AGE`` (390) cycles old.

A request of ``n`` bursts fits when ``8n <= refresh_slack``. The counter ``refresh_slack`` is loaded with
``REFRESH_LIMIT - T_RCD - T_WR - T_RP - 1`` at every REFRESH and counts down to zero, and the longest request
ends and frees the next REFRESH within ``8n + T_RCD + T_WR + T_RP - 1`` cycles of its ACTIVATE. No interval
between two refreshes can therefore exceed ``REFRESH_LIMIT``, 770 cycles or 7.70 us, whatever the requests.
The limit sits 1.3% under the device's 7.8 us, which covers the frequency tolerance of the reference
oscillator. A 64-burst request (about 5.2 us) starts only while the last refresh is at most 252 cycles old, so
back-to-back 64-burst requests get a refresh between every two of them.

Port behaviour
--------------

The port follows the Unit Interfaces section. The cycle relations that verification needs are given in the
following table, counted in mem cycles.

====================  ====================================================================================
Signal                Behaviour
====================  ====================================================================================
``write_accept``      Combinational from ``write_request`` in an idle cycle, the cycle of the ACTIVATE
``write_data_take``   High in the 8n cycles that load write data into the pad registers, contiguous
``write_done``        One cycle, the cycle after the PRECHARGE that ends the write
``read_accept``       Combinational from ``read_request`` in an idle cycle in which no write waits
``read_data_valid``   High for 8n contiguous cycles, the first T_RCD + CL + 4 cycles after the accept
``read_done``         One cycle, with the last ``read_data_valid``
``ready``             Low from reset to the LOAD MODE of the power-up sequence, high from the next cycle
====================  ====================================================================================

Requests are served one at a time in the order they are accepted. When a write and a read wait in the same
cycle the write is accepted first, so a read of words that a waiting write covers returns the written words. A
read accepted before a write is raised returns the words as they were before that write.

The address and burst count are taken in the accept cycle. A request must have 1 to 64 bursts and must not
cross a row, and the controller checks neither. The column counter of a request wraps inside its row, a request
of more than 64 bursts never fits before a refresh and is never accepted, and one of 0 bursts would run 128.

Power-up and mem reset
----------------------

After the mem reset is released the controller holds the bus idle (CS# high, both DQM high) for
``POWERUP_CYCLES`` (20,000 cycles, 200 us), then issues PRECHARGE ALL, ``POWERUP_REFRESHES`` (8) refreshes
T_RFC apart and the LOAD MODE of burst length 8, sequential, CAS latency ``CAS_LATENCY``, burst writes.
``ready`` rises in the cycle after the LOAD MODE, 20,059 cycles after the release, and the first ACTIVATE can
follow T_MRD after the LOAD MODE. CKE is held high throughout and the clock runs
from configuration on, so the SDRAM never sees power-down or clock suspend.

A reset of the mem domain alone resets the controller asynchronously, and it behaves as follows.

* The pads go idle at once: CS# high, both DQM high and the data output enables off. A write burst in progress
  ends inside the SDRAM with its remaining words masked, so no column is written with undriven data. A read
  burst in progress ends on the bus with the controller not driving.
* A row left open stays open until the restart's PRECHARGE ALL.
* After the release the whole power-up sequence runs again, and no port accepts anything until ``ready``
  rises. A request held high from the first cycle after the release is accepted in the first idle cycle after
  ``ready``, one cycle after it rises.
* The SDRAM gets no refresh from the reset until the first refresh of the restart, about 200 us. The content of
  the ring stays in the device, because that gap adds at most 0.3% to the 64 ms retention time of a row, but
  the words of a write cut by the reset are partly old and partly new. Capture drops its record in progress at
  a mem reset in any case.

Device figures
--------------

The controller assumes a typical -7 part of 16M x 16 words in 4 banks of 8192 rows and 512 columns. Every figure
in the following table is assumed and must be checked against the data sheet of the part fitted. The cycle
counts are the parameters of the controller at 100 MHz, and the behavioural SDRAM checks the figures in
nanoseconds.

=====================  ================  ================  ====================  ==========
Figure                 Value             Cycles at 10 ns   Parameter             Status
=====================  ================  ================  ====================  ==========
tRCD                   20 ns             2                 ``T_RCD``             assumed
tRP                    20 ns             2                 ``T_RP``              assumed
tRAS, minimum          44 ns             5                 ``T_RAS``             assumed
tRC                    66 ns             7                 ``T_RC``              assumed
tRRD                   15 ns             2                 none                  assumed
tWR                    15 ns             2                 ``T_WR``              assumed
tRFC                   66 ns             7                 ``T_RFC``             assumed
tMRD                   2 tCK             2                 ``T_MRD``             assumed
Refresh                8192 in 64 ms     770 (7.70 us)     ``REFRESH_LIMIT``     assumed
Power-up wait          200 us            20,000            ``POWERUP_CYCLES``    assumed
tAC, CL2 / CL3         6.0 / 5.4 ns                                              assumed
tOH                    2.7 ns                                                    assumed
tDS, tIS               1.5 ns                                                    assumed
tDH, tIH               0.8 ns                                                    assumed
tLZ                    1.0 ns                                                    assumed
tHZ, CL2 / CL3         6.0 / 5.4 ns                                              assumed
=====================  ================  ================  ====================  ==========

tRRD has no parameter, because the controller never opens two banks at once.

Elaboration stops with an error for a ``CAS_LATENCY`` other than 2 or 3, a delay below one cycle, a T_RAS or
T_RC longer than the shortest request covers, a ``REFRESH_LIMIT`` that cannot hold a 64-burst request or does
not fit the 10-bit refresh counter, and a power-up wait or refresh count that does not fit its counter.

I/O timing at 100 MHz
---------------------

The budget is referred to the mem clock edge at the I/O cells of the top banks, time 0. The ECP5 figures of the
following table come from the Trellis timing data for speed grade 8 (External Interface Budgets, Device
figures), the others are assumed. The assumed ones must be replaced by the data sheet of the part fitted, the
board's trace report and the ECP5 and ECP5-5G Family Data Sheet before the board is released.

==============================================================  =================  ==========
Figure                                                          Value              Status
==============================================================  =================  ==========
Clock to pad, I/O-cell register, LVCMOS33                       2.837 to 3.211 ns  device
Clock to pad, ODDRX1F, LVCMOS33                                 2.558 to 2.936 ns  device
Input register setup / hold at the pad, DELAYG at 0             1.287 / -0.663 ns  device
Duty-cycle error of the mem clock at the ODDRX1F                +/- 0.3 ns         assumed
DELAYG step                                                     25 ps +/- 25%      assumed
Board flight, each way                                          0.2 to 0.6 ns      assumed
==============================================================  =================  ==========

The pad setup and hold are the IOLOGIC register's own (0.317 / 0.258 ns) moved to the pad by the input buffer
(0.921 to 0.970 ns). The timing data has one figure per I/O standard, so drive strength and slew rate do not
change them.

Forwarded clock
~~~~~~~~~~~~~~~

The ODDRX1F drives D0 = 0 in the high half of the mem clock and D1 = 1 in the low half, so the SDRAM clock is
the mem clock inverted. This rests on the ODDRX1F sending D0 after the rising edge of SCLK and D1 after the
falling edge, as its behavioural model does, and swapping D0 and D1 would restore the phase if the part
behaved otherwise. Its rising edge reaches the SDRAM at 5.0 +/- 0.3 ns plus clock-to-pad and flight, from
7.46 to 8.84 ns, in the middle of the cycle in which the pad registers present a command.

Commands, address, masks and write data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These leave the I/O-cell registers at time 0 and reach the SDRAM from 3.04 to 3.81 ns. The margins at the
SDRAM are derived in the following table.

=======================  =========================================  ============
Check                    Arithmetic                                 Margin
=======================  =========================================  ============
Setup, tIS and tDS       7.46 - 3.81 - 1.5                          2.15 ns
Hold, tIH and tDH        (10 + 3.04) - 8.84 - 0.8                   3.40 ns
=======================  =========================================  ============

The data output enables cannot be packed into the I/O cells by nextpnr, so their registers stay in the fabric
(one per pad) and are raised one cycle before the first write word, which leaves a whole cycle for their route
and the buffer's enable time. The routed image takes 3.75 ns from such a register to its pad.

Read capture
~~~~~~~~~~~~

A READ leaves its register at time 0 and is sampled at the SDRAM edge ``E`` from 7.46 to 8.84 ns. The word of
edge ``E + 10 CL`` is valid at the SDRAM from tAC after that edge to tOH after the next, and reaches the FPGA
pad after the flight. Each DQ input passes a DELAYG of ``DQ_DELAY_TAPS`` (45) steps, 1.125 ns nominal and 0.84
to 1.41 ns over its assumed spread, and is captured in its I/O-cell register on the rising mem edge CL + 2
cycles after the READ's register edge. The word is in that register in cycle ``R + CL + 3`` for a READ loaded in
cycle ``R``, and ``read_data`` follows one cycle later. The window and its margins are given in the following
table.

==============================  =====================================  ==========  ==========
Step                            Arithmetic                             CL2         CL3
==============================  =====================================  ==========  ==========
Window opens at the pad         10 CL + 8.84 + tAC + 0.6               35.44 ns    44.84 ns
Window closes at the pad        10 CL + 7.46 + 10 + tOH + 0.2          40.36 ns    50.36 ns
Opens at the register           + 0.97 buffer + 1.41 delay (longest)   37.81 ns    47.21 ns
Closes at the register          + 0.92 buffer + 0.84 delay (shortest)  42.12 ns    52.12 ns
Capture edge                    10 (CL + 2)                            40.0 ns     50.0 ns
Setup margin                    edge - opens - 0.317                   1.87 ns     2.47 ns
Hold margin                     closes - edge - 0.258                  1.87 ns     1.87 ns
==============================  =====================================  ==========  ==========

The delay is set to balance the CL2 window. A step moves the latest arrival 31.25 ps and the earliest 18.75 ps
later, so the two CL2 margins are equal at 45.1 steps. Without the delay the hold margin at CL2 would be
1.02 ns and the setup margin 3.28 ns, and with 100 steps 2.92 and 0.18 ns. The margins rest on the assumed
SDRAM figures, board flight and DELAYG step, and the delay is a parameter, so it can be set again once those
are known. ``tools/io_budget.py`` recomputes every margin of this section from ``flow/io_budget.csv``.

Bus turnaround
~~~~~~~~~~~~~~

The SDRAM drives the bus from tLZ after edge ``CL - 1`` of a READ to tHZ after edge ``CL + 7``. An output
enable register loaded in cycle ``c`` drives the pads from about the middle of the SDRAM's cycle ``c + 1``, so
the controller must not drive in cycles ``R + CL - 1`` to ``R + CL + 8`` of a READ in cycle ``R``. A counter
``read_tail`` is loaded with CL + 9 at every READ, and a write is accepted only when it has fallen below T_RCD,
so its early output enable comes at least CL + 10 cycles after the last READ. At CL3 this holds a write after a
read for one cycle. A read after a write is never near the bus, because the write's precharge, T_RP and the
read's T_RCD and latency lie between them.

Capture FIFO size
-----------------

The capture source raises a write when its FIFO holds 64 words and asks for every whole burst it holds, up to 64
and the row end. The longest wait before its first word is taken comes when a 64-burst read (1 KB, the longest
chunk the port allows) was accepted in the cycle before, and a refresh is then due:

* the read frees the SDRAM 516 cycles after its ACTIVATE (T_RCD + 8 x 64 + T_RP),
* the refresh takes T_RFC, 7 cycles,
* the write's ACTIVATE and T_RCD take 2 cycles before the first take,

which is 524 cycles or 5.24 us. Capture adds 32 words a step, one a cycle at the start of each 100-cycle step, so
any 524 cycles add at most six steps' words, 192. The FIFO therefore holds at most 64 + 192 = 256 words. While a
write runs, the FIFO loses a word every cycle and gains at most one, so it never rises above that peak. The
testbench's capture source holds 1,024 words, four times the derived peak.

This count is for a source that raises a write at 64 words, as the testbench's does. The capture unit instead
writes chunks of one to four steps, so its sample FIFO must also hold the open chunk. That sizing is done in the
FIFO Sizing section of the Capture chapter with the same device figures (352 words needed, 2,048 held).

Verification
------------

The testbench (``tb/sdram``) runs the controller in Verilator against the project's behavioural SDRAM
(``tb/common/sdram_model.cpp``). The SDRAM is clocked at the middle of every mem cycle with the pad values, and
the word it drives for an edge is returned to the capture register at the second rising edge after that edge,
as the read capture budget derives. The ODDRX1F and DELAYG have behavioural models in ``tb/common``, and the
DELAYG model adds no delay, because the testbench applies the budget's timing. The model keeps sparse storage
of the 32 MB and fails the run on any violation of tRCD, tRP, tRAS, tRC, tRRD, tWR, tRFC, tMRD or the refresh
interval, on a wrong mode register, on a command during the power-up wait or an access before the power-up
sequence, on a read or write to a closed bank, on a precharge that cuts a burst, on write data not driven and
on bus contention. It does not model CKE low, auto precharge, burst stop or interleaved bursts, and reports
each of them as a violation. The testbench also checks every port rule of the table above, the data of every
read word against a reference memory, write priority, and the inversion of the forwarded clock.

``tests/test_sdram.py`` runs the following, all in CI:

* lint at CL2 and CL3, the elaboration error at CL4, and synthesis with ``synth_ecp5``;
* every check of the model on a short bad sequence (21 cases, ``model_selftest``);
* 3,000 random requests at CL2 and CL3, two seeds each, with reads and writes meeting;
* four resets of the controller alone in mid-traffic at each latency, with a write and a read raised in the first
  cycle after each release;
* 5 ms of capture writes at 64 MB/s and readout at 30 MB/s in 256-byte chunks at CL2 and 1 KB chunks at CL3;
* planted faults that must fail: T_RCD of one cycle (``tRCD violated``), ``REFRESH_LIMIT`` of 900 cycles
  (refresh interval above 7.8 us), a CL3 controller against a CL2 device (mode register and data), a copy of
  the controller without the read-to-write wait at CL3 (bus contention), and a 128-word capture FIFO
  (overflow).

At commit 78ce4f7, ``python3 -m pytest -n 3 tests/test_sdram.py`` passed all 18 tests in 65 s from a clean
build folder, most of it the testbench builds, and in 12 to 16 s with the builds in place.

The full-length runs are ``make -C tb/sdram long``, outside CI, the pin-level place and route is
``make -C tb/sdram pins``, and ``make -C tb/sdram coverage`` gives the line coverage of the controller by a
random run with four resets and a 5 ms stream. Their figures are recorded with the commands and commit in the
SDRAM run record of the runs folder, and the OOC timing of the controller in the unit timing runs. The
board-level timing of the budget above has not been checked by any tool, because nextpnr does not time paths
to pads against an external device.
