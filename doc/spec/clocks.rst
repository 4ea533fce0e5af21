.. ============================================================================
.. clocks.rst  Clock and reset plan
.. ============================================================================

Clocks and Resets
=================

Clocks
------

Every internal clock is made by two EHXPLLL from the 25 MHz oscillator, and the USB bridge supplies its own
clock, which a third EHXPLLL repeats with its clock tree compensated. The clocks that clock registers of the
image are listed in the following table.

=========  =========  ==================================  ============  ===========================================
Clock      Frequency  Source                              Cycles per    Users
                                                          1 us step
=========  =========  ==================================  ============  ===========================================
ref        25 MHz     ball P3, PLL input                  25            PLL A, PLL B
solve      90 MHz     PLL A, CLKOP                        90            lanes, scenario control, monitors, interlock
sample     150 MHz    PLL A, CLKOS                        150           gate samplers, window counter
mem        100 MHz    PLL B, CLKOP                        100           SDRAM, capture, DAC units, host decoder
usb        60 MHz     usb PLL, CLKOS                      unrelated     host bridge FIFO interface
=========  =========  ==================================  ============  ===========================================

Solve, sample and mem are frequency-locked to ref, so their step counters stay aligned as long as PLL A and PLL B
hold lock. The bridge's clock enters on ball A19 and stops when the cable is pulled. The usb PLL's output may
then run on at the VCO's own frequency until the bridge's clock returns, with or without LOCK.

The clocks that leave the device are made from the mem clock by output registers, not by PLL outputs. They are
listed in the following table.

==============  =========  ============================================================================
Pin             Frequency  Source
==============  =========  ============================================================================
``sdram_clk``   100 MHz    ODDRX1F on the mem clock with D0 low and D1 high, so the clock at the pin is
                           the mem clock inverted and the SDRAM samples in mid-cycle
``dac_sclk``    50 MHz     I/O-cell output register of each DAC unit on the mem clock, toggled by the
                           phase bit that shifts the data
flash clock     25 MHz     The mem clock divided by four in the flash access unit, out through
                           ``USRMCLK`` to the configuration clock pin
==============  =========  ============================================================================

The clock table of the Grassbird HIL Architecture (section Clocks, Step Timing and Resets) lists the DAC
serial clock as a PLL B output at divide 12. That output is not built, because a global 50 MHz clock would add
a mem-to-serial-clock crossing and the pin skew of two separate clock trees. Data and clock of a DAC group leave
the device from matching registers instead.

PLL settings
------------

The phase detector (PFD) runs at ``ref / CLKI_DIV``. The feedback output (FEEDBK_PATH) runs at the PFD frequency
times ``CLKFB_DIV``, and the VCO at that frequency times the feedback output's divider. The device ranges are
8 MHz to 400 MHz at the input, 10 MHz to 400 MHz at the PFD, 400 MHz to 800 MHz for the VCO and 3.125 MHz to
400 MHz at an output (ECP5 and ECP5-5G Family Data Sheet, sysCLOCK PLL Timing). The data sheet itself was not at
hand, and the PFD minimum is the figure that public PLL solvers quote from it. ``tests/test_pll_settings.py``
checks every EHXPLLL of the RTL against these ranges. The settings are given in the following table. The
CPHASE values are those of the Trellis ``ecppll`` calculator for zero phase, and FPHASE counts eighths of a
VCO cycle of lag. Every PLL has PLL_LOCK_MODE 0, ICP_CURRENT 12 and LPF_RESISTOR 8, and its RST input is tied
low.

======  ===========  ========  =========  ========  ========  ======  =======  ======  ======  ========
PLL     Site         CLKI_DIV  CLKFB_DIV  PFD       VCO       Output  Divider  CPHASE  FPHASE  Clock
======  ===========  ========  =========  ========  ========  ======  =======  ======  ======  ========
A       EHXPLL_LL    1         6          25 MHz    450 MHz   CLKOP   5        2       0       90 MHz
A                                                             CLKOS   3        2       0       150 MHz
B       EHXPLL_UL    1         4          25 MHz    600 MHz   CLKOP   6        2       0       100 MHz
USB     EHXPLL_UR    1         1          60 MHz    600 MHz   CLKOP   10       9       0       60 MHz
USB                                                           CLKOS   10       9       7       60 MHz
======  ===========  ========  =========  ========  ========  ======  =======  ======  ======  ========

The feedback of PLL A is CLKOS (FEEDBK_PATH "CLKOS"), taken back from the sample clock's primary network. A
90 MHz feedback from CLKOP would need a 5 MHz PFD, below the device minimum. PLL B and the usb PLL take CLKOP
back from its primary network (FEEDBK_PATH "CLKOP"). nextpnr derives every output frequency from these
settings, which it cannot do for a USERCLOCK feedback, and the host tests check the derived 60 MHz of the usb
clock in the pack log.

PLL A is placed in the lower-left corner, whose dedicated input is ball P3, so the sample clock gets the
cleanest reference. PLL B takes the reference over the primary clock network. No PLL uses its reset, standby or
dynamic phase inputs. The LOCK outputs of PLL A and PLL B feed the domain resets and the system STATUS register,
and that of the usb PLL feeds the host bridge's clock monitor. Every LOCK output is asynchronous to the logic
that reads it, so each reader passes it through a synchronizer.

USB clock PLL
-------------

The usb PLL sits in the upper-right corner, whose dedicated input ``URC_GPLL1T_IN`` is ball A19, so the bridge's
clock reaches the phase detector without fabric routing. CLKOP is the feedback output. It is placed on a
primary clock network by a DCCA and taken back to CLKFB from that network, so the loop aligns CLKOP at the end
of a primary clock tree with the clock at the PLL input, and the tree's delay of about 2.0 to 3.5 ns drops out of
the I/O timing. CLKOP has no other load. The usb domain runs on CLKOS, whose FPHASE of 7 places it 7/8 of a
VCO cycle, 1.458 ns, behind CLKOP. With that lag the falling-edge input registers and the rising-edge output
registers of the FIFO pins have about equal setup margins (External Interface Budgets, USB FIFO). The residual
skew between the two trees and the PLL's phase error are assumed there.

When the bridge's clock stops, the device data at hand does not say whether LOCK falls or how the outputs
behave, so the design depends on neither. The bridge leaves its clock undriven when it is unpowered, and ball
A19 is pulled down so that the PLL input then rests low. The clock monitor of the host bridge samples the pad
itself in mem and takes the link down when it sees no change for 64 mem cycles, whatever the VCO and LOCK do. A
drop of ``usb_pll_lock`` or a stop of the usb clock also takes it down (Host Link, Cable pull). While the link
is down the usb domain and the usb halves of the crossing FIFOs are held in reset. Paths of the usb domain may
miss their timing while the VCO runs free, and that is harmless because every register of the domain except
the monitor's toggle flop and the reset synchronizers is held in reset, and those are read in mem only through
synchronizers.

Clock domains
-------------

Every register of the image belongs to one of the four domains, and the units in each are listed in the
following table. A unit named in two domains has one half in each, joined by the crossing blocks below.

======  =================================================================================================
Domain  Units
======  =================================================================================================
sample  Gate input registers, the six sampler lanes with their edge records, the window counter, the sample
        halves of the record FIFOs and of the window pulse crossings
solve   Six solver lanes, scenario control with the source generators and counters, the monitor unit with the
        interlock, the quantity snapshot, the solve halves of capture and of the output crossing, the solve
        step counter, the solve region decoder and the solve half of the register bridge
mem     Frame parser, request decoder, register bridge and system registers, the mem region decoder, capture
        registers, record and readout, the SDRAM controller, the DAC units, the flash access unit, the mem step
        counter and the mem half of the usb clock monitor
usb     USB FIFO pin interface and the usb halves of the request and reply FIFOs, the monitor's toggle flop
======  =================================================================================================

Resets
------

Each of the four domains has its own reset. It is asserted asynchronously and released through two flops
clocked by the domain (``reset_sync``), so the release is always synchronous. The sources of each reset are
listed in the following table. Any one source asserts the reset.

=================  ========  ============================================================  =====================
Reset              Domain    Sources                                                       Synchronizer
=================  ========  ============================================================  =====================
``rst_solve_n``    solve     ``rst_n_ext`` low, PLL A not locked, DOMAIN_RESET bit 0       ``clocks.solve_reset``
``rst_sample_n``   sample    ``rst_n_ext`` low, PLL A not locked, DOMAIN_RESET bit 1       ``clocks.sample_reset``
``rst_mem_n``      mem       ``rst_n_ext`` low, PLL B not locked                           ``clocks.mem_reset``
``rst_usb_n``      usb       ``rst_n_ext`` low                                             ``clocks.usb_reset``
usb link reset     usb       ``rst_usb_n``, or the link down in the mem clock monitor      ``bridge.usb_link_reset``
lane reset copy    solve     ``rst_solve_n``                                               one flop per lane
=================  ========  ============================================================  =====================

``rst_n_ext`` is an optional board reset, pulled up at its pin. The DOMAIN_RESET bits are written by the host
into the system registers, and each feeds the asynchronous assertion straight from its flop, to avoid a glitch
resetting a domain. The host can reset only solve and sample, because the host bridge itself lives in mem and
usb. A reset of the mem domain alone comes from PLL B losing lock, and a reset of the usb domain alone is the usb
link reset. The usb PLL's lock does not reach ``rst_usb_n``. It takes the usb domain down through the usb link reset, which holds the pin interface
and the usb halves of both crossing FIFOs, and which the mem halves of those FIFOs see as well (Host Link, Cable
pull). Only the monitor's toggle flop runs on ``rst_usb_n`` alone.

Each lane takes the solve reset from a reset copy of its own, a flop in the lane's floorplan region that is
set asynchronously by ``rst_solve_n`` and cleared on the first solve edge after its release. The six copies are
equal and carry a ``keep`` attribute, because yosys would merge them into one flop that fans out to every lane.
The domain reset then drives six copies instead of every lane register, and its routed delay into the lanes is
one short hop. Inside the lane the copy acts as a synchronous reset.
A lane leaves reset one cycle after the rest of the solve domain. No lane port can see a transfer in that
cycle, because the request crossing and the record FIFOs stay closed for at least their hold counts after
the release, and a source answer only follows a request of the lane itself.

Reset release
-------------

After configuration every reset synchronizer starts at zero, so every domain starts in reset, and each lane's
reset copy starts at its set value. The domains then leave reset in the order given in the following table. The
times are counted from the event in the first column and are those of the RTL.

=================================  ==============================================================================
Event                              Release
=================================  ==============================================================================
PLL A locks                        Solve and sample leave reset on the second edge of their own clock. Each lane
                                   follows one solve cycle later.
PLL B locks                        Mem leaves reset on the second mem edge.
Usb clock runs                     ``rst_usb_n`` is released on the second usb edge, and the monitor's toggle
                                   flop starts.
Mem out of reset, usb PLL locked   The clock monitor counts 256 usb cycles of heartbeat (about 4.3 us), then
and the bridge clock seen at A19   raises ``link_up``. The usb link reset is released two usb edges later, and
                                   each crossing FIFO opens after both of its halves have run 8 cycles.
Solve out of reset, seen in mem    The bridge counts the solve domain as up 8 mem cycles after the synchronized
                                   release (two more), and only then passes a request to a solve region, once
                                   the request crossing has opened.
Sample out of reset                The window counter starts at sample 0, and the solve and mem step counters
                                   align to the pulse that closes the first window, 1 us after the release.
                                   Lane steps, DAC frames and load pulses start from that window.
=================================  ==============================================================================

PLL A and PLL B lock independently, so neither order of the first two rows is assumed. A crossing FIFO whose
other side is still in reset stays closed, and the bridge answers IN_RESET for a solve region until the solve
domain is up, so no order of release lets a transfer through to logic in reset. A request can therefore reach
the image only after mem is out of reset and the link is up.

Reset of one domain
-------------------

No port accepts a transfer while the logic behind it is in reset. Each half of a crossing block is reset by
its own domain only. A reset of the other side reaches it through a synchronizer in its own clock and closes
it on its own edge within three of its cycles, so the registers of a running domain change only on their own
clock edges. A word or pulse that the running half takes in those cycles is lost with the reset. Both halves
open again only after both clocks have run the hold count (section Crossing blocks). The host bridge answers a
register access to a solve region whose domain is in reset with IN_RESET. The effect of resetting one domain
alone, with every other domain running, is given in the following table, together with the causes that reset
more than one domain.

=============  ===================================================================================================
Reset          Effect
=============  ===================================================================================================
sample         The window counter restarts at zero and edge records in flight are dropped. The lanes and the
               load pulse are held until the first window token after the release, and the solve and mem step
               counters align to that token. The realignment is reported as a reset (TIMING_STATUS and
               DAC_STATUS bit 3), not as a lost lock. LEG_PAIRS and the lanes keep their settings.
solve          Every lane, scenario control and the monitors return to their reset state. Every lane is halted
               (CONTROL.RUN clear) and must be started again by the host. The coefficient and topology memories
               keep their contents. The fault latches and ``gates_off`` of the interlock keep
               their state, so a reset never releases a faulted lane's gates. The record FIFOs from the samplers
               and the capture FIFOs toward mem are emptied, so the samplers and capture see those FIFOs closed
               until the hold count has passed. The DAC units keep the last words they received while the domain
               is held in reset. From the first snapshot after the solve step counter is aligned again, the
               output crossing sends zero for every lane that has not published since the release, so each of
               its channels shows ``0x8000`` plus its OFFSET until the lane runs.
mem            The SDRAM controller, capture, the DAC units, the flash access unit, the system registers and the
               host decoder return to their reset state. The capture record in progress is lost, and the saved
               retry state of the decoder is cleared, so a request retried across the reset is executed again.
               DOMAIN_RESET returns to zero, which releases a solve or sample reset that the host held. Both usb
               crossing FIFOs and the capture FIFOs are emptied, and the link counts as down until the monitor has
               seen 256 usb cycles after the release. The solvers keep running.
usb link       The usb link reset alone follows a cable pull or a loss of the usb PLL's lock. Both usb crossing
               FIFOs are emptied and the decoder drops a partial request. The saved retry state is kept in mem, so
               a retried request gets its saved reply. CABLE_PULLS counts the loss. No other domain sees it.
PLL A unlock   Solve and sample together, with the effects of both rows. The mem step counter leaves alignment
               while the sample domain is down, so the DAC units send no frame and no load pulse until the
               counters align again.
PLL B unlock   Mem, as above, for as long as the lock is lost. The link goes down with the mem reset, so the
               loss is not counted in CABLE_PULLS.
board reset    Every domain, as at power-up, except that the memories without a reset (the lanes' coefficient,
               topology and state memories, the flash page buffer), the interlock's fault latches and
               ``gates_off`` keep their contents.
=============  ===================================================================================================

A mem reset sets the DAC pins to their idle levels at once, so a frame in progress is cut short and a load
pulse in progress ends early. A DAC can take the bits of a cut frame into its input register, and the load line
must never copy such a word to an output. Chip select and the load line therefore stay high from the reset until
the first frame after the release. That frame is whole, and its load pulse is the first after the reset, so every
input register has been rewritten before it is loaded. The frame carries the last step committed since the
release, or the reset word ``0x8000`` on every channel when there is none, and the outputs keep their last words
until its load pulse. A load pulse cut short copies the words of the whole frame before it, or nothing.

The outcome of a host request during and right after each reset is given in the Grassbird HIL Interface
Reference, section Resets.

Crossing blocks
---------------

Every clock crossing uses one of four shared blocks. Their rules are listed below, and a crossing built any
other way is not allowed.

``reset_sync``
   Asserts its output as soon as its asynchronous input falls and releases it on the second rising clock edge
   after the input rises.

``sync_bit``
   Two flops per bit, with an asynchronous reset value. Only independent levels, or a gray-coded value that
   changes by one bit at a time, may share one instance. The output follows the input two or three clock edges
   later.

``pulse_sync``
   Carries single-cycle pulses by toggling a level. ``src_busy`` is high from a pulse until the destination has
   seen it and the acknowledge has come back, and also while the crossing is closed. A pulse issued while
   ``src_busy`` is high can be lost, so a source must wait for it to fall. A pulse in flight at a reset is lost.
   The destination follows the toggle without a pulse while it is closed, and ``dst_pulse`` is masked by the
   open state after its edge register, so the toggle's reset on one side is never seen as a pulse. The hold
   count is 6 cycles.

``async_fifo``
   Dual-clock FIFO with gray-coded pointers and a ready and valid handshake on both sides. It holds
   ``2**DEPTH_LOG2 + 1`` words, the extra one in its output register. A half that is closed clears its pointers,
   and ``wr_ready`` and ``rd_valid`` are masked by the open state in the cycle the half closes, because the
   pointer of a side in reset can reach the other half one cycle before its up flag does. The hold count is
   ``HOLD_CYCLES`` (default 8). A word is visible to the reader three to four read cycles after it is written.
   With ``REGISTERED_FULL`` set (the samplers' record FIFOs, written at the sample clock) the full flag is a
   register that compares the next write pointer with the read pointer of the cycle before, so ``wr_ready`` can
   stay low for one write cycle more after a word is read from a full FIFO, and the pointer compare stays out of
   the storage's write enable.
   The storage is inferred as distributed RAM for small sizes and as block RAM (one DP16KD for 512 x 18) for
   large ones.

Both blocks open and close through ``crossing_gate``, whose two halves each take only their own domain's reset.
A half raises its up flag after its reset or a close and is open while it also sees the other half's up flag
through a ``sync_bit`` in its own clock. It closes on its own edge when that flag falls, and its own up flag
then falls as well. Before it counts the hold and raises its up flag again, it must see through a second
``sync_bit`` that the other half has seen it down. That echo starts high after a reset, so only a sample taken
after the reset counts. Either reset therefore closes both halves, and a half whose clock is stopped holds the
whole block closed, in reset or not, because the other half waits for its echo. Every half waits at least the
hold count of its own clock after the release of both resets. The gate adds eight flops to the two up flags
and their synchronizers, and it replaces the two ``reset_sync`` chains that each block had, so every reset
input of a block must already be released in its own clock, as every domain reset is. The hold count must also
cover three cycles of the other clock, because the echo and a pointer or toggle of the other side can resolve
one cycle apart and the other side can still be open for up to three of its cycles after this half's reset.
The largest period ratio of two clocks joined by a block is 1.67 (solve and sample), which needs 5 cycles, so the
counts of 8 and 6 hold.

The ports of ``async_fifo`` are listed in the following table. A word moves on a rising edge where valid and
ready are both high.

==============  ==========  =====================================================================
Port            Direction   Meaning
==============  ==========  =====================================================================
``wr_rst_n``    in          Write-side domain reset, asynchronous
``wr_valid``    in          Write request
``wr_ready``    out         Space available and both halves up
``wr_data``     in          Word to write, ``WIDTH`` bits
``wr_active``   out         Both halves up, seen from the write side
``rd_rst_n``    in          Read-side domain reset, asynchronous
``rd_valid``    out         Word available on ``rd_data``
``rd_ready``    in          Reader takes the word
``rd_data``     out         Oldest word, ``WIDTH`` bits
``rd_active``   out         Both halves up, seen from the read side
==============  ==========  =====================================================================

The out-of-context results of the crossing blocks at 150 MHz, placed and routed alone with seed 1, are given
in the following table. The rows of ``pulse_sync`` and ``async_fifo`` come from ``flow/ooc.sh`` on the RTL of
commit e27e58d, and those of ``reset_sync`` and ``sync_bit`` from the run of commit 8af625f.

=========================  ========  ========  ======  =====  ===========================
Block                      Clock     Fmax      LUT4    FF     Largest crossing delay
=========================  ========  ========  ======  =====  ===========================
``reset_sync``             clk       1418 MHz  3       2      --
``sync_bit``               clk       1412 MHz  2       2      --
``pulse_sync``             src_clk   516 MHz   26      27     1.14 ns
``async_fifo`` 16 x 8      rd_clk    297 MHz   93      69     1.00 ns
``async_fifo`` 512 x 18    rd_clk    225 MHz   120     101    1.15 ns, one DP16KD
=========================  ========  ========  ======  =====  ===========================

Clock crossings
---------------

The crossings of the image are listed in the following table. It is printed by ``tools/crossing_report.py
--table`` from the crossing list of the flow (``flow/crossings.csv``), which also gives the instance name of
each synchronizer, and a test keeps the table and the list equal. A source ``pin`` is an input pad, ``pll`` a PLL
LOCK output, and ``any`` every source of a domain reset. A ``held`` crossing is a register of one domain that the
other domain reads only while a pulse or an epoch, itself crossing through one of the four blocks, shows the
register stable. The source registers of a held crossing have no reset (the register bridge's request fields
and response words, the sampler's window drop counts and the output snapshot), so a reset of their own domain
cannot change them while the other domain copies them. Each is loaded before its pulse is sent. The capture
trigger source is the exception, because it is a host register that a mem reset must clear. A mem reset can
change it, and the capture epoch, while solve records a step, and such a record is written only into the
capture FIFOs, which the same reset closes and empties. An ``interface`` line names the pads that registers of their own synchronous interface read.
Those are no crossings, and I/O Timing budgets them, but listing them lets the check find any other pad that
reaches a flop without a synchronizer. A count per lane is multiplied by the ``LANES`` parameter of the top level
that was built.

================  ====================================================  ================  ============  ===========
From, to          Signals                                               Block             Count         Bound
================  ====================================================  ================  ============  ===========
pin, sample       gate_in                                               ``io_register``   8 per lane    not timed
pin, solve        interlock_n                                           ``io_register``   1             not timed
pin, mem          flash_miso                                            ``interface``     1             not timed
pin, mem          sdram_dq                                              ``interface``     16            not timed
pin, usb          usb_data, usb_rxf_n, usb_txe_n                        ``io_register``   10            not timed
pll, mem          pll_a_lock, pll_b_lock                                ``sync_bit``      1             10.000 ns
pll, mem          usb_pll_lock                                          ``sync_bit``      1             10.000 ns
pin, mem          usb_clk at its pad                                    ``sync_bit``      1             10.000 ns
sample, solve     edge records and window token                         ``async_fifo``    1 per lane    6.666 ns
sample, solve     window pulse                                          ``pulse_sync``    1             6.666 ns
sample, mem       window pulse                                          ``pulse_sync``    1             6.666 ns
sample, solve     window counter live                                   ``sync_bit``      1             6.666 ns
sample, mem       window counter live                                   ``sync_bit``      1             6.666 ns
sample, solve     window drop counts under the window pulse             ``held``          1             6.666 ns
sample, mem       sample reset status register                          ``sync_bit``      1             6.666 ns
solve, sample     LEG_PAIRS                                             ``sync_bit``      1 per lane    6.666 ns
solve, mem        lane outputs to the DAC units                         ``held``          4             10.000 ns
solve, mem        snapshot strobe                                       ``pulse_sync``    1             10.000 ns
solve, mem        capture samples                                       ``async_fifo``    1             10.000 ns
solve, mem        capture step slots                                    ``async_fifo``    1             10.000 ns
solve, mem        capture step records                                  ``block_ram``     1             not timed
solve, mem        register response                                     ``pulse_sync``    1             10.000 ns
solve, mem        register read data and status under the response      ``held``          1             10.000 ns
solve, mem        solve reset status                                    ``sync_bit``      1             10.000 ns
solve, mem        solve reset status register                           ``sync_bit``      1             10.000 ns
mem, solve        capture settings epoch (8-bit Gray)                   ``sync_bit``      1             10.000 ns
mem, solve        capture channel table                                 ``block_ram``     1             not timed
mem, solve        capture trigger source under the epoch                ``held``          1             10.000 ns
mem, usb          reply bytes                                           ``async_fifo``    1             10.000 ns
mem, solve        register request                                      ``pulse_sync``    1             10.000 ns
mem, solve        register address and write data under the request     ``held``          1             10.000 ns
usb, mem          request bytes                                         ``async_fifo``    1             10.000 ns
usb, mem          usb clock heartbeat                                   ``sync_bit``      1             10.000 ns
any, solve        reset release                                         ``reset_sync``    1             10.000 ns
any, sample       reset release                                         ``reset_sync``    1             6.666 ns
any, mem          reset release                                         ``reset_sync``    1             10.000 ns
any, usb          reset release                                         ``reset_sync``    1             10.000 ns
any, usb          usb link reset release                                ``reset_sync``    1             10.000 ns
================  ====================================================  ================  ============  ===========

Routed check
------------

Every crossing is checked in the routed image, where its largest delay must not exceed the shorter period of its
two clocks. The bound of a pad or a PLL output is the period of the destination clock, and that of a reset
release the shorter of the destination and mem periods, because the reset requests come from mem registers.
nextpnr ignores false-path constraints and times a crossing as an ordinary path, and its report holds only the
worst path of each clock pair.

After every route (the ``timing`` and ``route-once`` targets of the flow, and so ``make pnr``, ``make seeds``,
``make route-once`` and ``make route-standin``) the flow loads the routed design into nextpnr again and writes its
delays as an SDF file (``routed.sdf``). The SDF file is used because it carries every cell and routing delay of
nextpnr's timer, where its report keeps one path of each clock pair and its Python interface gives routing delays
only. ``tools/crossing_report.py`` builds the timing graph from it, finds every timed flop input whose data starts
at a register, pad or PLL output of another domain, and writes ``crossings.txt`` beside the route. The delay of a
path is the clock-to-output time of its source, the logic and routing on the way and the setup time of the first
flop, each at the largest of nextpnr's three values, as nextpnr composes its own critical paths. Each cross-clock
path of nextpnr's report must come out of the graph with the same delay to within 2 ps. The names of a flop are
taken from the synthesized netlist, including those of every instance whose equal flops yosys merged into it.
A ``reset_sync`` flop that synthesis left with none of its RTL names, which happens where its output is inverted
into a LUT, is known by its RTL line alone and counts for the one reset line of its domain. Where a domain has
two reset lines, as usb has, such a flop stays unlisted and fails the check.
An ``async_fifo`` therefore counts as found only with its two pointer synchronizers and the four synchronizers
of its gate, and a ``pulse_sync`` only with its toggle synchronizer and the four of its gate, all of which each
instance keeps. Its acknowledge synchronizer is removed by synthesis where ``src_busy`` is not used. A line of
either block bounds the gate's synchronizers with the rest.

The check fails in the cases given in the following table.

=====================================================================================  ====
Case                                                                                   Exit
=====================================================================================  ====
A flop takes data from another domain or a pad and matches no line of the list         1
A line finds more or fewer synchronizer instances than its count                       1
An ``async_fifo`` lacks one of its two pointer or four gate synchronizers              1
A ``pulse_sync`` lacks its toggle synchronizer or one of its four gate synchronizers   1
A timed crossing of a line is slower than its bound, or a line without bound is timed  1
A cross-clock path of nextpnr's report is measured differently                         1
The SDF file holds a line of unknown form, ends inside a statement or is missing       2
The list, the netlist or the report cannot be read, or a timed cell has no clock       2
=====================================================================================  ====

Three kinds of crossing are found and counted but have no routed delay. The storage of an ``async_fifo`` and a
block RAM with a port in each domain have no timing arc from the write clock to the read data in nextpnr, so
they rest on the FIFO's pointer synchronizers and on the capture epoch. The gate inputs and the usb FIFO inputs
are captured in I/O cell registers, whose pad input is not timed.

When a routed design is loaded again, nextpnr does not restore the timing class of its carry cells, so the arcs
from a carry input can differ by a few tens of picoseconds from those the router used. A crossing path through a
carry chain would differ by as much, and the comparison with nextpnr's report shows any such difference on the
worst path of each clock pair.

Reset assertion check
---------------------

A reset of one domain must not change a register of another, running domain between two edges of that domain's
clock, because the registers of the running domain that read it would then see a change that no synchronizer or
timed path has resolved. ``tools/reset_crossing.py`` checks this on the elaborated image, and
``tests/test_crossings.py`` runs it in CI. The image is elaborated by ``flow/reset_crossing.tcl`` (read_slang,
proc and flatten, about 10 s), so every register keeps its RTL name. The domains are those of the Clock domains
table, each identified by its clock net, and their own resets are those of the Resets table. Both are listed in
``flow/domains.csv``, which a test keeps equal to the Resets table. A second test checks the clock source of
each domain and the sources of each reset, as the check finds them in the image, against the Clocks and Resets
tables. The registers of the domain reset synchronizers are the resets themselves and are not judged.

The asynchronous reset or set of every register is followed back through logic, and through the asynchronous
resets of the registers that drive it, to the reset synchronizers of the Resets table. A register is cleared by
another domain when its asynchronous input can be asserted by a reset other than its domain's own, or by a
register of another domain. The own resets of a domain also include a register of another domain that feeds its
reset synchronizer, and every reset that clears that register to a value asserting the domain's reset. The mem
reset therefore counts as a usb reset, because it clears ``link_up`` and so asserts the usb link reset. A second
register is listed where it belongs to the same domain, reads a cleared register within one cycle, and is not
cleared by the same reset. It can read it through its data, enable or synchronous reset input, or through the
address, data or enable of a memory write port. A ``sync_bit`` stage clocked by the reader's domain ends the
path.

A path is exempt where a ``reset_assert`` line of the crossing list covers it, with the domain of the reset as
source, the register's domain as destination, a pattern of register names as instance and a bound. The routed
check does not measure such lines and rejects them, so the list holds none.

The check fails in the cases given in the following table.

=======================================================================================================  ====
Case                                                                                                     Exit
=======================================================================================================  ====
A register of a running domain is cleared by another domain and no ``reset_assert`` line covers it       1
A register reads such a register within one cycle without a synchronizer, the same reset or a line       1
The netlist is missing, cannot be read, or holds no top module or no register of a domain                2
A register is clocked by a net that is no domain's clock                                                 2
An asynchronous reset comes from a pin, a PLL output or a memory outside the domain reset synchronizers  2
A cell type is not modelled, such as a latch or a collected memory, or a cell lacks a port               2
The domain list or the crossing list is malformed                                                        2
=======================================================================================================  ====

The planted design ``tests/cases/reset_crossing/two_resets.sv`` holds a flag in one domain behind a reset that
the other domain's reset asserts, and a register of the first domain that reads it. With the joint reset the
check fails on both registers, and with the other domain's reset passed through a ``sync_bit`` first it passes.

The check reads the structure of the RTL, not the mapped netlist, and measures no delay. A cleared register that
reaches a pin without a register between them is not reported. Logic values are evaluated only at the inputs of
the reset synchronizers, so a reader whose path from a cleared register is always blocked is still listed.
