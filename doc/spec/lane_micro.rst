.. ============================================================================
.. lane_micro.rst  Solver lane microarchitecture and cycle costs
.. ============================================================================

Lane Microarchitecture
======================

A lane is built from six quads of four row multipliers, one monitor unit, one interpolator and a sequencer.
Each quad owns its four coefficient memories, its descriptors and four 41-bit accumulators. The snapshot
memory holds the operand vectors of the step, and the topology table maps a switch vector to its set. The
monitor unit and the interpolator reach the row sums of any quad through one registered quad read port, and
they share its two rounding shifters. The interpolator places the states on the parabola of the curvature rows
and borrows the four multipliers of quad 0 whenever a pass is not using them. Every stage has a fixed cost, so
the bit-exact model reproduces the cycle count of a step, and with it every CYCLES cut.

Datapath
--------

The units of a lane are listed in the following table.

=================  ==========================================================================================
Unit               Function
=================  ==========================================================================================
Quad (6)           four 18 x 18 multipliers, each with its 1024 x 18 coefficient memory, the descriptor of the
                   current batch, and one accumulator per row
Operand former     turns the broadcast operand into its rounded, floor and low forms, one register stage
Quad read port     registered 6:1 selection of the four row sums, shifts and monitor index of one quad
Monitor unit       fresh-monitor combine, two rounding shifters, consistency and crossing judgement, one
                   radix-4 divider, candidate selection
Interpolator       ``sat36(base + round16(slope * f) - round16(curve * g))``, one item a cycle, on the four
                   multipliers of quad 0, with the parabola weight ``g`` formed on position 0 of quad 1
Sequencer          step control, switch update through the hints, table lookups, cycle count and budget check
Record buffer      32 entries of sample time, gate vector and shoot-through flag
=================  ==========================================================================================

Every rounding shift of the lane has the same form, ``sat36((X + 2**(s-1)) >> s)`` for ``s >= 1`` and ``X``
for ``s = 0``. A STATE, CURV, KROW, OUT or KOUT row is shifted with ``X = acc * 2**8`` and ``s = sh``, which
is the row arithmetic of the specification for both signs of ``8 - sh``. The fresh monitor value is shifted with
``X = floor(z / 2**8)`` and ``s = sh + 1``, which equals ``(z + 2**(8+sh)) >> (9+sh)``. The shifter forms
``floor(2X / 2**s)`` in its first stage and adds the round bit in its second.

Pass pipeline
-------------

A pass over one batch reads the descriptor word (column 31) in its first issue cycle and one column in each
of the next ``w`` cycles. The stages of column ``j`` are listed in the following table, counted from the
descriptor cycle ``k = 0``.

=============================  ===================  ================================================================
Stage                          Cycle                Action
=============================  ===================  ================================================================
Column read                    ``j + 1``            coefficient and snapshot addresses
Memory output                  ``j + 2``            coefficient and operand words registered, operand bypass
Multiplier operands            ``j + 3``            rounding increment, per-row operand form, registered
Product                        ``j + 4``            36-bit product registered in the DSP
Accumulate                     ``j + 5``            accumulator updated, cleared for column 0
Sums final                     ``w + 5``            every accumulator of the batch holds its row sum
=============================  ===================  ================================================================

The monitor unit then reads the monitor quads of the batch (position 0 with role KROW) one a cycle, lowest
quad first, from cycle ``w + 5``. A quad read in cycle ``Q`` is combined (``z``) and its KROW sum shifted in
``Q + 1``, its fresh value shifted in ``Q + 2`` and ``Q + 3``, compared in ``Q + 4`` and judged in ``Q + 5``.
With ``M`` monitor quads in the batch the flips are final in cycle ``w + M + 10``. When a monitor of the batch
crosses and no monitor of the pass so far is inconsistent, the divider then serves every crossing monitor in
turn, nine cycles each, and keeps the earliest candidate.

Interpolator
------------

The interpolator runs states ``0`` to ``n - 1`` and then either the sources (rollback) or the four outputs
(finish). An item issued in cycle ``I`` finds its row by descriptor in ``I``, reads its quad in ``I + 1``,
selects its rows in ``I + 2``, is shifted in ``I + 3`` and ``I + 4``, multiplied in ``I + 5``, forms its
partial sums in ``I + 6``, its two rounded terms in ``I + 7`` and their difference with saturation in
``I + 8``, and is written in ``I + 9``. The fraction ``f`` is ``tau`` for a rollback and ``r`` for a finish,
and the weight ``g = round16(f * (65536 - f))`` is formed on position 0 of quad 1 in the cycle after ``f`` is
set, three cycles before the first item needs it. A slope splits into ``hi = slope[35:18]``,
``lo = slope[16:0]`` and ``slope[17]``, so every product fits a signed 18 x 18 multiplier and

.. code-block:: text

   round16(slope * f) = 4 * (hi * f) + ((lo * f + slope[17] * f * 2**17 + 2**15) >> 16)

and the curvature term is formed the same way with ``g``. A state item shifts its STATE row as the slope and
the CURV row in the next position as the curvature, and takes the state itself from the snapshot memory. An
output item shifts its KOUT row as the slope and the OUT row before it as the base, so it takes one slot, and
has no curvature. A source item passes ``du`` and ``u0`` of the window through the shifters with shift 0, which
leaves a 36-bit value unchanged, and multiplies by the segment time ``t``.

Memories
--------

The memories of a lane are listed in the following table.

==================  ===========  =====  ===================================================================
Memory              Size         EBR    Use
==================  ===========  =====  ===================================================================
Coefficients        24 x 1024    24     one per multiplier, written from the register port while halted
                    x 18
Topology table      4096 x 6     2      written from the register port while halted
Snapshot            512 x 36     1      operand vectors of the step, in two banks
Record buffer       32 x 25      --     distributed memory
Monitor entries     8 x 76       --     distributed memory, magnitudes of crossing monitors
==================  ===========  =====  ===================================================================

The snapshot memory holds the operand vectors as listed in the following table. Column ``j`` of a pass reads
``x`` and ``u`` from the bank of the segment and ``du`` from the change area.

=============  ===============================================================
Address        Contents
=============  ===============================================================
0 to 15        bank 0, state ``x[i]`` at ``i``
16 to 19       bank 0, source ``u[j]`` at the segment time
32 to 47       bank 1, states
48 to 51       bank 1, sources
64 to 67       scaled source change ``sat36(du[j] * 2**8)`` of the window
=============  ===============================================================

A rollback writes the state and sources of the new segment into the other bank, so the bank of the last
accepted segment holds its operand vector until the step ends. The finish writes the end state into the bank
after it, which is the bank of the next step. The STATE registers address the bank of the last boundary.

Cycle table
-----------

The step counts solve cycles from cycle 1, the cycle after the source answer, up to and including the publish
cycle, in which the outputs are registered (``output_valid`` follows in the next cycle). ``CYCLES_LAST`` is
the count of the publish cycle. The costs below hold for one batch and ``n >= 1``, and the changes for the
other cases follow the table. ``M`` is the number of monitor quads of a batch of the set, ``C`` the number of
its crossing monitors when the batch divides, and ``D`` the cycle of DECIDE, which follows the last batch.

==============================  ===========================================================================
Stage                           Cost
==============================  ===========================================================================
First pass                      issued in cycle 1
Pass, each batch                ``w + M + 11`` cycles from issue to the next issue or DECIDE, plus ``9 C``
                                when the batch divides
Retry                           next pass issued in ``D + 3``
Event, ``n + m <= 6``           next pass issued in ``D + 7``, the new states and sources reach the pass
                                through the operand bypass
Event, ``n + m > 6``            next pass issued in ``D + max(9, n + m + 1)``
Finish                          publish in ``D + n + 13``
Cut at an event                 publish in ``D + n + 13``, as the finish
Cut before a pass               the pass would have issued in cycle ``c``, publish in ``c + n + 15``
Cut for the retry limit         publish in ``D + w + n + 19``, which includes a reload of batch 0
==============================  ===========================================================================

A cut finish whose row sums are no longer in the accumulators reloads batch 0 of the last accepted segment
first, which adds ``w + 3`` cycles. This happens after a cut for the retry limit and after a cut before a pass
that follows an inconsistent pass. A consumed event (invalid vector or shoot-through record) costs the same as
an accepted one.

With ``B > 1`` batches every batch costs its own ``w + M + 11``, and batch 0 is reloaded before every event and
every finish, so an event issues its next pass in ``D + w + 5 + E`` and a finish publishes in
``D + w + n + 18``, where ``E`` is the event delay of the table (7, or ``max(9, n + m + 1)``). With ``n = 0``
the interpolator starts in DECIDE instead of one cycle earlier, so an event and a finish each cost one cycle
more.

The budget check runs in the cycle before every pass issue except the first pass of the step and the
reloads, and in DECIDE for the pass that an event would issue. The step is cut (cause CYCLES) when the pass
issue cycle ``c`` satisfies

.. code-block:: text

   c + s + B (w + 11 + Q) + n + 13 > CYCLE_BUDGET           one batch, n >= 1
   c + s + B (w + 11 + Q) + n + 14 > CYCLE_BUDGET           one batch, n = 0
   c + s + B (w + 11 + Q) + w + n + 18 > CYCLE_BUDGET       B > 1

with ``Q`` the MONITOR_QUADS field of SHAPE and ``s`` the start offset of the step, the number of cycles by which
its cycle 1 comes after solve phase 4 (Step deadline of the I/O Timing section). The lane takes ``s`` from its
``start_delay`` port in the cycle of the source answer, and it does not change the cycle count of the step. The
left side is the publish cycle of that pass followed by the finish, with ``Q`` monitor quads in each batch and no
division, moved on by ``s``.

An event is checked in its DECIDE cycle ``D`` for the pass it would issue in ``c = D + E'``, with ``E'`` the event
cost above (``7``, ``max(9, n + m + 1)``, one more for ``n = 0``, or ``w + 5 + E`` for ``B > 1``). When that
pass would be cut, the event is not taken and the step is finished from the segment just accepted (cut at an
event). This costs no more than the finish that the check before that pass reserved, where a cut before the
pass would publish ``E' + 2`` cycles later. The check before a pass then cuts only retry passes, because the
pass after an event, consumed or not, was checked in its DECIDE. A step can end after ``CYCLE_BUDGET - s`` by nine cycles for each division of its
last pass, and by the retry and reload costs when it is cut after an inconsistent pass.

Events per step
---------------

A step with ``E`` events, ``R`` retries and ``X`` divided crossing monitors, one batch, costs

.. code-block:: text

   cycles = 1 + (1 + E + R)(w + M + 11) + E * De + 3 R + 9 X + n + 13

with ``De = 7`` for ``n + m <= 6``. The test shapes are listed in the following table against a compute window
of 80 cycles. Three events with one retry each are counted with a division for every event.

=====================  ===  ===  ===  ===  ========  =======  ========  ====================  =========
Shape                  n    m    w    M    no event  1 event  3 events  3 events, 3 retries   shortfall
=====================  ===  ===  ===  ===  ========  =======  ========  ====================  =========
buck_dcm               2    1    4    1    32        55       101       185                   105
bridge_rc, 2 live      2    1    4    2    33        57       105       192                   112
bridge_rc, 4 live      2    1    4    4    35        61       113       206                   126
n = 4, m = 2, 1 live   4    2    8    1    38        65       119       215                   135
n = 4, m = 2, 4 live   4    2    8    4    41        71       131       236                   156
=====================  ===  ===  ===  ===  ========  =======  ========  ====================  =========

Within 80 cycles a lane resolves two gate events on buck_dcm and one on the other shapes. One event with a
division and a retry needs 83 cycles on buck_dcm. The
requirement of three events per step is therefore not met by this pipeline at the 120 MHz out-of-context
target, and the shortfall column gives the missing cycles for three events with one retry each. The pass
overhead of ``M + 11`` cycles (five for the multiply pipeline, five for the monitor pipeline, one for DECIDE)
and the nine cycles of each division are the main terms. Every memory output is registered before it steers
logic, because the memory's clock-to-output alone takes about half of a 120 MHz cycle, and this adds one cycle
to every retry.

Resources
---------

The resources of one lane, from ``synth_ecp5 -nowidelut`` and ``nextpnr-ecp5 --out-of-context`` (LFE5U-85F,
CABGA381, speed 8, static placer) at a 120 MHz target, are listed in the following table against the lane
budget of the architecture.

==================  ==========  ========  ==============================================================
Resource            Lane        Budget    Use
==================  ==========  ========  ==============================================================
TRELLIS_COMB        8,661       5,000     distributed RAM included
TRELLIS_FF          6,283       --        pipeline registers, sources, descriptors
DP16KD              27          27        24 coefficient, 2 topology, 1 snapshot
MULT18X18D          24          24        6 quads of 4, product registered in the block
==================  ==========  ========  ==============================================================

The lane meets the 120 MHz target out of context on five placer seeds, as listed in the following table
(commit b5bd0e4).

====  ========  ========  ========================================================================
Seed  Fmax MHz  Slack ns  Worst path
====  ========  ========  ========================================================================
1     122.76    0.187     monitor inconsistent flag into the flip mask reset
2     132.05    0.760     monitor divide count into the batch reset
3     133.94    0.867     register-port read select into the hint write
4     129.05    0.584     held output into the band write
5     131.60    0.734     step state into the fault event
====  ========  ========  ========================================================================

Every pair of quads registers its own copy of the operand forms and shares one rounding increment, so the
increment and the operand select sit beside the multipliers they feed. The product register of every
multiplier is the DSP block's own output register. The operand registers stay in the fabric, because nextpnr
times a block with only some input registers as if it had none, and with both operands in the block the shared
rounding carry missed the target on two of five seeds. The counters and the read-back words of the register port
live in distributed memory. The worst paths are control paths and mostly routing. The lane needs about 1.7 times
the LUT budget: six lanes take about 52,000 of the 83,640 TRELLIS_COMB of the device, which leaves about 31,600
for the other units of the architecture (about 17,600 planned), so the lane LUT count
is a known issue. The largest remaining parts are the sequencer (about 2,800 COMB: switch update through the
hints, source and interpolator selection, row search), the monitor unit with its two shifters and the divider
(about 1,900), the six quads (about 1,660) and the quad read port with the coefficient readback (about 890).

Register port
-------------

Every register access is answered six cycles after ``reg_request`` (``reg_done`` is high in that cycle). Counting
the cycle after the request as phase 0, the address is decoded in phase 0, the status is decided in phase 1 and a
write is performed in phase 2. The read data is selected in phase 3 from the registers, the held snapshot,
coefficient and topology words and the two register memories below, and it leaves in phase 4. A write marked
halted in the register table, and a read of COEFF, TOPOLOGY or STATE, is refused with LANE_RUNNING while the lane
runs, because the memories' read ports belong to the sequencer then. A write of CONTROL with RUN set while the
lane is halted loads SWITCH_INIT, makes it the fallback vector with set 0, and selects the bank of the STATE
registers. Clearing RUN lets the step in progress finish, and ``lane_running`` stays high until it has.

The register port keeps two distributed memories of 16 words of 32 bits, which are listed in the following
table.

================  ======================================================  ===================================
Memory            Words                                                   Use
================  ======================================================  ===================================
Counters          the counter at offset ``0x80 + 4c`` at word ``c``,      the eleven event counters
                  word 15 always zero
Read-back copy    HINT[0] to HINT[11] at words 0 to 11, then BAND,        the value a read of these
                  SHAPE, GATE_MAP and DEVICE_KIND                         registers returns
================  ======================================================  ===================================

A write of a copied register also writes its word, with the bits that read as zero cleared. A word that has not
been written since the last reset reads as the register's reset value, because the memory itself is not reset.
CYCLES_LAST and CYCLES_MAX are registers. The other eleven counters share one saturating incrementer. A counter
event sets the counter's pending bit, and in the next cycle the lowest pending counter is read, incremented unless
it holds ``2**32 - 1``, and written back. COUNTER_CLEAR and a reset drop the pending events and mark every counter
cleared. A cleared counter reads word 15 in place of its own until its next update, so the clear needs no pass over
the memory.

A counter read takes the incrementer for its own counter in phase 2 and returns the result, so it includes every
event raised up to phase 1. The other counters wait one cycle for it. A pending bit holds one event, so the next
event of a counter must not come before the pending one is written back. The lane raises at most two counter events
in a cycle, and the only counter raised twice within a few cycles is INVALID_VECTOR, at the boundary after a step
and at the start of the next, at least two cycles apart. At most STEPS and CUT_CYCLES are pending ahead of it then
(OVERFLOW comes last in the order), so even with a counter read in between it is written back no later than the
cycle of its next event.

Decisions
---------

The lane algorithm leaves the following points open. The lane and the bit-exact model implement them as stated.

1. The step starts with the table entry of the current vector, read before cycle 1. An invalid entry makes
   the lane use the fallback vector and set (the last accepted segment of the previous step), count
   INVALID_VECTOR and latch fault 1. After RUN the fallback is SWITCH_INIT with set 0.
2. ``u(0) = u0``, and every segment that starts at ``t`` reads ``u(t) = sat36(u0 + round16(du * t))``.
3. A monitor is live when position 0 of its quad has role KROW. Its index is that descriptor's index, and its
   fresh value is formed from positions 1, 2 and 3 with the shift of position 1. The floor form of the operand
   feeds position 1 with role CHI and position 3 with role CEXT, the low form feeds position 2 with role CLO,
   and every other row takes the rounded form.
4. ``dx[i]`` is the STATE row with index ``i`` at the lowest position of batch 0, and ``ec[i]`` is the row in
   the odd position of the same pair (the CURV row of the state quad layout). ``out0[o]`` is the OUT row with
   index ``o`` at the lowest even position of batch 0, and ``dout[o]`` is the row in the position after it. A
   state without a row keeps its value, and an output without a row is 0. State, CURV, OUT and KOUT rows in
   batches after the first are not read, so an image whose state or output rows spill into batch 1 (the full-size
   network) is outside what this lane implements.
5. ``y1 = y0 + dy`` is exact (37 bits). A crossing needs ``|dy| > |y0|``, so ``tau`` never reaches 65,536.
6. The edge fraction is ``max(0, t_g - t)``.
7. A gate record drives transistor ``GATE_MAP[g]`` from gate input ``g`` when it is below 12, and a later gate
   input wins when two name the same transistor. The diodes in the on masks of the transistors that turn off
   (own diode absent, index 12 or more, or off in the old vector) are set, then the diodes in the off masks of
   the transistors that turn on are cleared. A crossing diode that turns on sets its on mask, and one that turns
   off clears its off mask, after its own flip. Consistency flips apply no hints. DEVICE_KIND is stored and
   read back only.
8. RETRIES counts every inconsistent check, including the one that exceeds RETRY_LIMIT. The retry count
   restarts at every event. Every RETRY cut latches fault 2.
9. When the flipped vector of a consistency check is invalid, the lane counts INVALID_VECTOR, latches fault 1
   and continues with the vector and set of the last accepted segment of the step (the fallback when there is
   none). The next pass is a retry pass and is budget checked.
10. An invalid vector or a shoot-through record after an event keeps the rollback and the new time, keeps the
    vector and set, and does not count toward the three events.
11. A cut step is finished from its last accepted segment, with that segment's start state, row sums and
    ``r = 65536 - t``. When no segment of the step was accepted, the step is finished from the step-start
    state at ``t = 0`` in the fallback vector and set, without a consistency check.
12. After a cut the window's last kept record, unless it carries the shoot-through flag, is applied to the
    vector of the last accepted segment through the hints. A valid result becomes the vector of the next step,
    an invalid one is counted as INVALID_VECTOR with fault 1 and the vector stays. A shoot-through last record
    is neither applied nor counted again. This costs no step cycles. Boundary applications are not events.
13. At most 16 records of a window are kept. Later ones are counted in OVERFLOW and dropped, and the last kept
    record is the window's last record. A sample index above 149 gives an undefined time.
14. STATUS bits 31:16 hold the window of the last finished step, and OUTPUT holds its outputs.
15. A FOURTH cut is counted in CUT_FOURTH and latches no fault. Each cut step counts one cut, by the cause that
    ended it, and the counters are updated in the cycle the cause is found (CUT_CYCLES in the publish cycle).
16. An event that is cut at its DECIDE is not counted in EVENTS and its vector is not looked up. When its winner
    is a shoot-through record, SHOOT_THROUGH is counted and fault 3 latched in DECIDE, because the record is
    otherwise reported only when it is applied. A fourth event is cut by FOURTH first.
