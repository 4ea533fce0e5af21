.. ============================================================================
.. lane_micro.rst  Solver lane microarchitecture and cycle costs
.. ============================================================================

Lane Microarchitecture
======================

Two lanes are described in this section. The present lane is the one that the RTL implements and that the
bit-exact model reproduces cycle for cycle. The revised lane is the design that replaces it, and its cycle
schedule exists only in the schedule model (``model/lane_schedule.h``). No RTL of the revised lane has been
written.

Present Lane
------------

A lane is built from six quads of four row multipliers, one monitor unit, one interpolator and a sequencer.
Each quad owns its four coefficient memories, its descriptors and four 41-bit accumulators. The snapshot
memory holds the operand vectors of the step, and the topology table maps a switch vector to its set. The
monitor unit and the interpolator reach the row sums of any quad through one registered quad read port, and
they share its two rounding shifters. The interpolator places the states on the parabola of the curvature rows
and borrows the four multipliers of quad 0 whenever a pass is not using them. Every stage has a fixed cost, so
the bit-exact model reproduces the cycle count of a step, and with it every CYCLES cut.

Datapath
~~~~~~~~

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
~~~~~~~~~~~~~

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
~~~~~~~~~~~~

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
~~~~~~~~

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
~~~~~~~~~~~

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
~~~~~~~~~~~~~~~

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
~~~~~~~~~

The resources of one lane, from ``synth_ecp5 -nowidelut`` and ``nextpnr-ecp5 --out-of-context`` (LFE5U-85F,
CABGA381, speed 8, static placer) at a 120 MHz target, are listed in the following table against the lane
budget of the architecture.

==================  ==========  ========  ==============================================================
Resource            Lane        Budget    Use
==================  ==========  ========  ==============================================================
TRELLIS_COMB        8,519       5,000     distributed RAM included
TRELLIS_FF          6,368       --        pipeline registers, sources, descriptors
DP16KD              27          27        24 coefficient, 2 topology, 1 snapshot
MULT18X18D          24          24        6 quads of 4, product registered in the block
==================  ==========  ========  ==============================================================

The lane meets the 120 MHz target out of context on three placer seeds, as listed in the following table
(commit 5a1e208). Seeds 4 and 5 were not run at this commit.

====  ========  ========  ========================================================================
Seed  Fmax MHz  Slack ns  Worst path
====  ========  ========  ========================================================================
1     126.58    0.433     monitor inconsistent flag into the flip mask reset
2     135.63    0.960     retry count into the record overflow reset
3     133.42    0.838     register-port read select into the coefficient write
====  ========  ========  ========================================================================

Every pair of quads registers its own copy of the operand forms and shares one rounding increment, so the
increment and the operand select sit beside the multipliers they feed. The product register of every
multiplier is the DSP block's own output register. The operand registers stay in the fabric, because nextpnr
times a block with only some input registers as if it had none, and with both operands in the block the shared
rounding carry missed the target on two of five seeds. The counters and the read-back words of the register port
live in distributed memory. While the lane is halted, every coefficient memory except the one addressed loads
zero into its output register through the block RAM reset, so the coefficient readback is an OR of the 24 words.
The monitor judges the band on the magnitude of y0, which equals the signed test in the only case that reads it,
a fresh value of the forbidden sign. The fresh sum enters its shifter halved, with its low bit as the round bit of
a shift by zero, so neither shifter needs a shift of 32. The worst paths are control paths and mostly routing. The lane needs about 1.7 times
the LUT budget: six lanes take about 51,100 of the 83,640 TRELLIS_COMB of the device, which leaves about 32,500
for the other units of the architecture (about 17,600 planned), so the lane LUT count
is a known issue. The largest remaining parts are the sequencer (about 2,800 COMB: switch update through the
hints, source and interpolator selection, row search), the six quads (about 1,660, of which the 24 row
accumulators take 960), the monitor unit with its two shifters and the divider (about 1,800) and the quad read
port with the coefficient readback (about 700).

Register port
~~~~~~~~~~~~~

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
~~~~~~~~~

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

Revised Lane
------------

The revised lane keeps the 24 multipliers of the present lane and pairs them. Pair ``q`` holds multipliers
``2q`` and ``2q + 1``, each with its own 1024 x 18 coefficient memory. Two buses broadcast an operand vector two
columns a cycle, the even column to the even multiplier of every pair and the odd column to the odd one. One such
broadcast is a round, and the pair that takes one row in a round is its slot. A row on a pair takes its even
columns on one multiplier and its odd columns on the other, so a dense row of ``w`` columns costs ``ceil(w / 2)``
cycles whatever the other pairs do. Only the state increment is stored dense. Slope, monitor and output rows are
the sparse continuous-time rows of the network and ride on later rounds. Every live monitor is judged in
parallel, one division times the winning crossing, and the rollback and the finish run over all states at once on
the multipliers that the rounds leave free. A step starts when the previous one publishes.

The cycle of every stage follows from the schedule model (``model/lane_schedule.h``), which places every round
and every local product group of a step on an issue table of the multiplier array, one group a cycle. Its costs
are the fields of ``ScheduleCosts``, and all figures below come from it at commit 2b5d318. The runner
``build/model/lane_capacity`` prints the schedule of a scripted step (``--step``), the costs of a shape
(``--costs``), the capacity table (``--table``) and the deadline sweep (``--sweep``).

Datapath
~~~~~~~~

The units of the revised lane are listed in the following table.

======================  ===================================================================================
Unit                    Function
======================  ===================================================================================
Pair (12)               two 18 x 18 multipliers with their coefficient memories, one accumulator for the
                        sum of both products, operand selects for the bus and for local values
Buses (2)               the operand vector of a round, two columns a cycle, with the rounded, floor and low
                        forms made before the bus register
Row shifters (4)        the row shift, rounding and saturation of every row result, four rows a cycle
Difference (4)          ``ec = dx - s`` behind the shifters, four rows a cycle as the slope rows leave them
Row registers           ``dx``, slope ``s``, ``ec``, ``dy`` and the monitor curvature of every row
Monitor units (12)      consistency, crossing, the tests against the known time and the winner's time,
                        and the carried value of one live monitor each
Fresh combine (4)       three pair sums into one fresh monitor value
Divider                 radix 16, two radix-4 steps a cycle, with the winner select in front
Rollback adders (12)    ``x + round16(dx f) - round16(ec g)`` of one state each, from its own pair, 13
                        after the field update
Sequencer               round program of the set, issue occupancy and budget check, hints, topology lookup,
                        row identities and refresh ages, record buffer and counters
======================  ===================================================================================

Rounds
~~~~~~

The rounds of a pass and the rows they carry are listed in the following table. ``w = n + 2m`` as in the Solver
Lane section. The thirteenth state needs one more cycle (13-state issue scheme below).

=============  ===============================  =====================  ======================================
Round          Operand vector                   Cycles                 Rows
=============  ===============================  =====================  ======================================
Dense          ``u(t)``, ``du``, ``x``          ``ceil(w / 2)``        state increment ``[Phi - I, G0, G1]``
                                                                       of every state, monitor change rows
                                                                       as dense rows ``C [Phi - I, G0, G1] +
                                                                       [0, 0, D]`` when ``n + d <= 12``,
                                                                       extension words, then slope and fresh
                                                                       rows on the slots left
Extension      ``u(t)``, ``du``, ``x``          ``ceil(w / 2)``        extension words that found no slot in
                                                                       the dense round, then slope and fresh
                                                                       rows
Slope          ``u(t)``, ``x``                  ``ceil((n + m) / 2)``  slope rows ``h [A, B]`` that found no
                                                                       slot before, then fresh rows
Fresh          ``u(t)``, ``x``                  ``ceil((n + m) / 2)``  fresh rows ``[C, D]`` of four monitors,
                                                                       three slots each
Change         ``du``, ``dx``                   ``ceil((n + m) / 2)``  sparse monitor change ``C dx + D du``
Bend           zero, ``ec``                     ``ceil((n + m) / 2)``  monitor curvature ``C ec`` on the words
                                                                       of the change rows
Output         ``u0 + du``, ``x`` at step end   ``ceil((n + m) / 2)``  output rows ``[Cout, Dout]``, and the
                                                                       scrub rows of the next step
=============  ===============================  =====================  ======================================

The source part of a dense row is taken from its own columns on ``u(t)`` and ``du``. The split form
``(G0 u0 + G1 du) + t (G0 du)`` was counted and not taken. It saves the ``m`` cycles of the ``du`` columns but
needs a round of ``ceil(3m / 2)`` cycles for the two source vectors of every new set, and for a diode event that
round falls between the lookup and the rollback, when the array is busiest. ``u(t)`` is ready three cycles after
the rollback starts, before the states, so the source columns go first.

A fresh monitor value needs the three partial products of the Solver Lane section, ``c`` on the floor form, ``c``
on the low form and the extension ``e`` on the floor form, so a fresh row takes three slots and a round holds
four. An extended STATE row takes a second slot for its extension words, so at 12 states, where the dense rows
fill every slot, the extension words take a round of their own on the same operand vector. ``dx`` is broadcast as
the rounded upper 18 bits of ``sat36(dx * 2**k)``, where the set's ``k`` is the largest gain for which the
generator finds no ``dx`` beyond full scale over the declared ranges, and the ``dx`` columns of the change rows
are scaled by ``2**-k`` to match.

Every row has a fixed slot and round, which the generator assigns. Dense rows take the first slots, then come the
dense monitor rows and extension words, the slope rows and the fresh rows of as many monitors as the last dense
round has room for. The slope rows that are left fill slope rounds, and the fresh rows that are left fill the
rest of the last slope round and then fresh rounds of four. The generator places monitors that change together
at an event in one fresh round, and a pass issues the dense and extension rounds, every slope round, the change
round and only those fresh rounds that hold a monitor whose row identity changed. The schedule model takes the
changed monitors of an event to fill the earliest fresh slots, which is the arrangement the generator aims for.

The output round carries the four output rows on four slots, so eight slots are free and take two fresh rows.
These are the scrub rows. Their operands, the end state and ``u0 + du``, are the state and sources of the next
step's start, so a scrubbed monitor enters the next step fresh without a round of its own.

The sparse rows reach their operands on the broadcast itself, where a row holds one word for each column of its
round. A sparse row may therefore have a term on every column of ``x`` and ``u``, up to ``n + m`` terms (16 at
full size, 17 at 13 states), at no cost in cycles or words. The generator refuses a row with more terms (Rows of
the revised lane in the Solver Lane section). The full_size network, whose slope rows need up to 11 terms, is
therefore accepted, and its 72 extended STATE rows and 8 live monitors in each of its six sets set its row of the
capacity table.

Operand path of the sparse rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The indexed operand file per pair was modelled (``--operand-file``) and not taken. With it, every pair holds the
operand vector in LUT RAM, written from the broadcast, and reads two operands of its own each cycle, so a row of 8
terms takes 4 cycles (``slot_cycles``) and a row holds at most 8 terms. The operand vector is produced all at once
by the rollback or the row shifters and can only be written two entries a cycle, so a round on the file ends no
earlier than ``ceil(n / 2) + 1`` cycles after the vector starts.

The LUTs of the file were estimated from ECP5 primitives. One read port of 32 entries of 36 bits needs two banks
of nine TRELLIS_DPR16X4, written two entries a cycle, and a 36-bit bank select. A DPR16X4 takes about six
TRELLIS_COMB (four RAM LUTs and two of the write slice), which nextpnr-ecp5 reported as 31 COMB for five of them
packed alone. Two read ports per pair then cost about 288 COMB, 3,456 for the lane. The broadcast needs no
operand storage, because a row word sits at the cycle of its column.

The two paths are compared in the following table (``lane_capacity --table`` with and without
``--operand-file``). The events are summed over the 24 shapes of the capacity table, six columns each.

=======================  ==========  =============  ===============  =====================================
Path                     Extra COMB  Events, total  No-event step,   Where it differs
                                                    full_size
=======================  ==========  =============  ===============  =====================================
Broadcast                0           83             59               more events at 2 to 6 states and
                                                                     on the test networks with a retry
Operand file             3,456       78             53               refuses full_size (8 terms a row)
=======================  ==========  =============  ===============  =====================================

Neither path resolves an event at 7 or more states with 12 live monitors, the file costs about half of the lane
budget and refuses full_size, and the broadcast does better on the test networks, so the broadcast is taken.

Stage costs
~~~~~~~~~~~

The costs of the stages are the fields of ``ScheduleCosts`` and are listed in the following table. A cycle
count ``k`` after a stage is the cycle in which its result can be used.

===================  =====  ======================================================================================
Field                Value  Stage
===================  =====  ======================================================================================
``row_latency``      6      a word issued in cycle ``k`` has its address registered in the memory in ``k``, is in
                            the multiplier operand register in ``k + 1``, in the DSP product register in ``k + 2``
                            and in the pair accumulator in ``k + 3``, and the shifter rounds it in ``k + 4`` and
                            ``k + 5``
``shifters``         4      rows leave the shifters four a cycle, in the order dense, monitor change, fresh, slope
``fresh_combine``    1      three pair sums of a fresh row or an extended STATE row added before the shift
``judge``            2      ``y1 = y0 + dy``, then consistency and crossing of every live monitor
``test_latency``     4      products ``T |dy|``, their sum and the compare with ``|y0| 2**16``
``pick``             1      lowest crossing monitor selected into the divider
``divide``           4      16 quotient bits, four a cycle
``lookup``           3      new vector through the hints, then the topology table with registered output
``rollback_weight``  2      ``g = round16(tau (65536 - tau))`` issued, rounded and back in the operand register
``rollback_tail``    4      ``ec g`` product, two partial sums, difference with saturation
``source_lead``      3      ``u(t) = sat36(u0 + round16(du t))`` from the rollback start
``carry_latency``    3      carried monitor value from its last product
``difference``       1      ``ec = dx - s``
``window``           89     cycles from the step start to the latest publish
``token``            11     first cycle in which the first decision may be made
===================  =====  ======================================================================================

A row result is therefore used ``6 + floor(r / 4)`` cycles after the last issue of its round, for the ``r``-th row
to leave the shifters. The local product groups are listed in the following table with their issue cycles.

============  =====================================  ==================================================
Group         Products                               Issue cycles
============  =====================================  ==================================================
Rollback      ``g``, ``u(t)``, ``dx f``, ``ec g``    3, and 4 at 13 states, state usable 6 (7) cycles
                                                     after the first
Carry         ``dy f`` and ``C ec g``, 4 a monitor   ``ceil(4 (d - c) / 24)``
Test          ``T |dy|``, 2 a monitor                1, and 1 for the tie test of a pair
Finish        as the rollback, ``f = 65536 - t``     3 (4), then the output round, the bend round and
                                                     the carry of every monitor to the step end
============  =====================================  ==================================================

Judgement, pick and division
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every live monitor is judged in parallel from ``y0`` and ``dy``, by the consistency and crossing rules of the
Solver Lane section. A crossing is compared with the known time ``T`` of the pass, which is the next gate record,
or the step end, less the segment start. A monitor crosses before ``T`` exactly when
``|y0| * 65536 < T * |dy|``, because ``floor(|y0| * 65536 / |dy|) < T`` for integer ``T``. The test costs two
products a monitor and one issue cycle, and decides without a division whether the speculated event stands.

The divider starts on the lowest crossing monitor in the cycle after the judgement, and its result ``tau`` can be
used ``pick + divide`` (5) cycles after the judgement. When the test shows a single monitor before ``T``, that
monitor is the winner and no further work is needed. When it shows more, every monitor is tested against the
winner's ``tau`` in a tie test, a monitor ``k`` below the winner's index against ``tau + 1`` so that the lowest
index wins a tie. Every monitor that crosses at ``tau`` flips together with the winner. When one crosses earlier,
it is divided in turn (a settle round of one test cycle, ``test_latency``, ``pick`` and ``divide``, 9 cycles), and
the result is exact, the ``tau`` and tie rule of the Solver Lane section. The two diodes of a bridge pair that
turn on together cross at one time, so their event costs the division and one tie test, and the lookup starts
``test_latency`` cycles after ``tau``. The rollback to ``tau`` does not wait for the tie test.

Two other ways of finding the earliest crossing were counted and not taken. A cross-multiplied compare
``|y0_a| |dy_b| < |y0_b| |dy_a|`` is exact, but two 35 x 35-bit products take 8 multipliers and a 72-bit compare,
so a tournament over 12 monitors takes four rounds of about five cycles. A short reciprocal estimate needs every
monitor's ``|dy|`` normalized (a 37-bit leading-one detector and shifter, about 300 COMB each) and still a final
exact compare. The tie test reuses the test and the divider and costs nothing in the usual single crossing.

Rollback and finish
~~~~~~~~~~~~~~~~~~~

The rollback of all states to ``tau`` starts when ``tau`` and ``ec`` of the segment are ready. In its first issue
cycle one multiplier forms ``g`` and eight more form ``u(t)``, in the second every pair forms ``dx f`` (upper and
lower part), and in the third ``ec g``. Every state is usable six cycles after the first issue cycle. The finish
is the same group with ``f = 65536 - t``, followed by the output round on the end state and ``u0 + du``, whose four
rows publish six cycles after its last issue. A segment that starts at the step start and ends at the step end
has ``g = 0``, so its finish is ``x + dx`` and starts as soon as ``dx`` is ready, without waiting for ``ec``.

A carried monitor follows the parabola of the states, ``y(f) = y0 + round16(dy f) - round16(C ec g)``, because a
straight carry drops ``C ec g`` at every event, which is of the order of a quarter of the monitor's curvature over
a step and far beyond ``2**-21`` of full scale. ``C ec`` comes from the bend round, which broadcasts ``ec`` in the
place of ``dx`` on the words of the change rows. The bend is issued in the first free cycles after ``ec``, which
for a diode event are those the division leaves idle, and otherwise right after the rollback, ahead of the next
pass, because the judgement of that pass waits for the carried values. The carry group then forms four products a
monitor. A segment that starts at the step start and ends at the step end needs no bend.

Speculation
~~~~~~~~~~~

Before a pass is decided, the work for its known time is issued. With a gate record pending and fewer than three
events accepted, the rollback to the record time starts when ``ec`` is ready, the new vector is looked up from the
record, and the pass of the new set is issued as soon as its states are ready, when its budget check lets it.
Otherwise the finish is issued. At the decision the speculation stands when the pass is consistent and the test
shows no monitor before ``T``. When a monitor crosses first, or the pass is inconsistent, the speculative groups
give up their issue cycles from the decision on. The cycles they used before it are lost. A speculative pass is
never itself speculated on before the pass it came from is decided. A diode event whose own pass cannot fit even
after the first division is not taken at the decision, and a speculated finish then stands.

Start of a step
~~~~~~~~~~~~~~~

Every pass checks every live monitor at its start, and at a step start that check is made from the end values of
the step before. The finish carries every monitor to the step end, the output round forms the scrub rows, and the
monitor units judge those end values in the two cycles after the last of them, while the step publishes. A monitor
with the wrong sign flips there, the hints and the topology table give the new vector, and the first pass of the
next step is issued in the consistent set. The flip is counted as an event at the step start and as a retry, and
the flipped monitor is formed fresh in the first pass.

The end values of an idle step are judged two cycles after its last scrub row, which comes two cycles after the
publish at full size, and the lookup takes three more, so a flipped set is known in cycle 6 of the next step
(``start_flip_ready``) and the first pass starts 5 cycles later than without a flip. On the full-size shape with 12
live monitors and no extension the step with a flip then publishes in cycle 58 of 89. The model takes this figure
from an idle step of the same shape. A step with events can end its carry later, and its flip then starts later. A
second inconsistency is found by the first pass and needs a retry pass, which at full size does not fit and is cut
(CYCLES).

Monitor refresh and drift
~~~~~~~~~~~~~~~~~~~~~~~~~

Every monitor is formed fresh at RUN while the lane is still halted, so the first step after RUN needs no fresh
round. Within a run a carried value departs from ``C x + D u`` only by the arithmetic of its change rows. The
``dx`` operand is rounded to 18 bits at the gain ``2**k``, an error of ``2**-(18 + k)`` of the state's full scale,
and a row word is rounded to ``2**-18`` of the row's largest coefficient, so one segment moves a carried value by
at most

.. code-block:: text

   e = 1.25 * 2**-(17 + k) * sum over j of |a[j]| + 2**-34

with ``a`` the C coefficients of the row in scaled units. The factor 1.25 takes in the curvature term and
``2**-34`` the two roundings of ``round16``. The error can keep its sign from step to step, as the state rows'
words do on bridge_rc, so a monitor may be carried over ``N = floor(2**-21 / e)`` segments between fresh values.

The generator gives every live monitor of a set its refresh interval ``N``, capped at 63, and the sequencer counts
the age of every carried monitor in segments. A monitor with ``N = 0`` is never carried. It is formed fresh at
every event, where it counts as a changed monitor, and in every step. A monitor whose age reaches its ``N`` is
formed fresh at the next event as a changed monitor or by the scrub at the step end, whichever comes first, and the
scrub takes the oldest monitors first. The scrub rows of the output round take two monitors a step, so in steps
without events a set keeps within them when the sum of ``1 / max(N, 1)`` over its live monitors is at most 2. A
set that needs more puts its further scrub rows into the first pass, which costs a fresh round, and in steps with
events the monitors that reach their age add to the changed monitors of the event.

On buck_dcm the inductor moves by up to (56 - 12) V / 22 uH x 1 us = 2 A a step, 0.1 of its 20 A full scale, so
the set's gain is ``k <= 3``, and the D1 row in current form (``x0`` with coefficient 1) has ``e = 1.25 * 2**-20``,
so ``N = 0``. Its one monitor is formed fresh at every event (``c = 1`` already) and scrubbed in every step on the
output round, which costs no cycle of the capacity table. Within a segment the judged end value ``y0 + dy`` still
carries one segment's error, which at the diode's slope of 12 V / 22 uH, 0.027 of full scale a step, moves its
crossing by about 44 ps. A row with ``sum |a| = 1`` and ``k = 7`` has ``e = 1.25 * 2**-24``, so ``N = 6``, and 12
such monitors need exactly the two scrub rows of the output round.

Back-to-back steps and the window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A step does not wait for its window token to start. The lane asks for the sources of the next window in its
publish cycle, or 86 cycles after its previous request if that is later, and cycle 1 of the next step is the cycle
after the answer. The source engine is ready within 90 cycles of a lane's previous request (Source generators of
the I/O Timing section), so a request made 86 cycles or more after the one before is answered within 5 cycles and
is never counted in ``SOURCE_LATE`` on a healthy lane. A step that publishes early therefore lets the next step
start at most a few cycles before the usual phase. The first pass needs only the state, vector and set of the
previous step and the new sources. The first decision waits for the window token, because a later record of the
window could be earlier than any crossing.

The publish cycle must lie in solve phase 83 at the latest (Step deadline of the I/O Timing section). The latest
publish of the previous step is phase 83, its answer comes in phase 84 and cycle 1 is phase 85, so a step has the
cycles of phases 85 to 89 and 0 to 83, 89 cycles including its publish cycle (``window``). The token is seen by
phase 4 and taken in phase 5, which is cycle 11 (``token``). A step that starts ``s`` cycles later than phase 85
has ``89 - s`` cycles. The publish phase is that of the present lane, so the latency budget does not change.

Budget check
~~~~~~~~~~~~

The check is exact, so no step that starts in time publishes after its deadline. It is made at three points,
each against the deadline ``window - s``.

1. *Before a pass.* The sequencer counts forward the cycle in which the pass would publish if it were followed by
   its decision and the finish from its own segment, starting no earlier than its decision. It cuts the step
   (cause CYCLES) when that cycle is later than the deadline. A retry pass is checked the same way, and a
   speculated gate pass that fails the check is not issued, so the finish is speculated in its place.
2. *At the decision of a diode event.* It counts the first division (and the tie test of a pair), the rollback to
   ``tau``, the pass of the new set and that pass's own check. When this does not fit, the event is not taken and
   the speculated finish of the current segment stands.
3. *When the test shows more than one monitor before the known time.* Before every settle round it counts the next
   test and division and a finish after them. When this does not fit, the step is finished from the current
   segment at once, or at the present ``tau``, which the point before had reserved.

The count is made over the issue occupancy of the array, as the model makes it, and not by a constant per shape.
Groups of the segment before (the bend and carry of its carried monitors, the cycles that a dropped speculation
used before its decision) can still hold cycles when a pass is checked, and a count from an empty table would then
be early, so the RTL must count the occupied cycles as well.

The first pass of a step is not checked, because nothing else can be published. A step whose first pass and
speculated finish do not fit its cycles started too late, publishes after its deadline and is counted in
``OUTPUT_LATE``. The no-event step of the capacity table gives the largest start offset that still fits,
``89 - idle``, which is 30 cycles on full_size and 13 at 13 states with every row extended.

``lane_capacity --sweep`` runs 67,860 scripted steps over 13 state counts, three source counts, five monitor
counts, two extension counts and three start offsets (0, 7 and 24), with 17 fixed and 12 random scripts each
(gate, diode and pair events), with and without a flip at the step start. No step publishes after its deadline,
and 232 start too late (a start offset of 24 with large shapes or an extension round). With
``--no-budget-check`` 52,363 publish late, which shows that the sweep fails when the check is missing.

Coefficient store
~~~~~~~~~~~~~~~~~

Every multiplier keeps its own DP16KD of 1024 words of 18 bits, 24 EBRs for the lane, and all of them are read
at one address. The generator emits every sparse row as a list of terms (coefficient, operand index, extension)
with one shift, every set with the identity and refresh interval of each monitor row, and every extended STATE row
with its extension words. The image packs them as follows.

1. A set takes ``H + D ceil(w / 2) + R ceil((n + m) / 2)`` words at the same base address in every memory, where
   ``H = 4`` header words, ``D`` counts the dense and extension rounds (one word more each at 13 states), and
   ``R`` counts the slope, fresh, change and output rounds of the set.
2. Word ``i`` of a round in memory ``2q + b`` holds the coefficient that the row on pair ``q`` applies to column
   ``2i + b`` of the round's operand vector, and zero when that row has no term there. The operand index of a term
   names ``x[j]`` as ``j`` and ``u[j]`` as ``16 + j``, and its column is ``m + j`` or ``j`` in the vectors of the
   Rounds table. A change row uses the same index with ``dx`` for ``x`` and ``du`` for ``u``.
3. A fresh row on the pairs ``3p`` to ``3p + 2`` of its round places ``c`` in the memories of the first two pairs
   and the extension ``e`` in the memories of the third. The extension words of an extended STATE row sit on their
   own pair in the dense or extension round, at the columns of the row's main words.
4. The first two header words of memory ``2q`` hold the shifts of the rows on pair ``q``, three 5-bit fields a
   word, in the order dense, slope, fresh, change, output. The last header word of memories 0 to 3 holds monitors
   ``3j`` to ``3j + 2`` of the set (a live bit and the 5-bit row identity of the Solver Lane section, six bits
   each), that of memories 4 to 7 their refresh intervals ``N`` (six bits each), and that of memory 8 the set's
   gain ``k``.

A monitor is carried over an event only when it is live in both sets with the same identity, and it is formed
fresh otherwise. The generator's identities change wherever a row changes (on bridge_rc an off diode keeps its
voltage form but changes its row between sets 1 and 2), so two bits of live and form would not tell the rows
apart. The sets held by the 24 EBRs are ``min(32, floor(1024 / words))``, listed with the capacity table. A set of
12 states, 4 sources and 12 live monitors with every STATE row extended takes 72 words, so 14 sets fit, and the
full_size network (8 live monitors) takes 64 words and 16 sets. Without extension the same shapes take 62 and 54
words. The test networks take 8 to 15 words, so every one of their 32 sets fits. The topology table keeps its 2
EBRs and the state snapshots their one, 27 in all. The row identities, intervals and shifts live in the set
headers, so they need no EBR of their own.

13-state issue scheme
~~~~~~~~~~~~~~~~~~~~~

At 13 states the dense round has 21 columns, 11 cycles on the two buses, and the thirteenth row has no pair left.
Every pair keeps the two operands it multiplied in its own cycle of the round, and in one more cycle each pair
multiplies them by its words of row 12, whose products an adder tree sums. The dense round then takes 12 cycles,
as listed in the following table for ``m = 4``. An extension round repeats the scheme for the extension words.

======  ==================  ===================  ==========================================================
Cycle   Even bus            Odd bus              Products
======  ==================  ===================  ==========================================================
0       ``u(t)[0]``         ``u(t)[1]``          rows 0 to 11 on pairs 0 to 11, pair 0 keeps its operands
1       ``u(t)[2]``         ``u(t)[3]``          rows 0 to 11, pair 1 keeps its operands
2       ``du[0]``           ``du[1]``            rows 0 to 11, pair 2 keeps its operands
3       ``du[2]``           ``du[3]``            rows 0 to 11, pair 3 keeps its operands
4 to 9  ``x[0]`` to         ``x[1]`` to          rows 0 to 11, pairs 4 to 9 keep their operands
        ``x[10]``           ``x[11]``
10      ``x[12]``           none                 rows 0 to 11, pair 10 keeps its operand
11      none                none                 row 12 on pairs 0 to 10 from the kept operands
======  ==================  ===================  ==========================================================

The slope rows take two slope rounds (12 and 1), the rollback takes a fourth issue cycle for the 52 products of
``dx f`` and ``ec g`` and its states are usable a cycle later. A 13-state set takes 79 words (12 sets) without
extension and 91 words (11 sets) with every row extended, in the same 24 EBRs, and no multiplier is added. Its
no-event step takes 63 of 89 cycles without extension and 76 with it, and it resolves no event (capacity table,
row update).

Capacity
~~~~~~~~

The capacity table is printed by ``build/model/lane_capacity --table`` at commit 2b5d318. Each cell gives the
events that a step of three scripted events resolves before its budget check cuts it, and in parentheses the
cycles that the same three events need without a deadline. ``G`` is three gate events, ``D`` three diode events
and ``GDG`` gate, diode, gate, without and with (``r``) one retry per event. ``d`` is the live monitors, ``c`` the
monitors whose row identity changes at each event, ``x`` the extended STATE rows and ``Idle`` the publish cycle of
a step without events. The window is 89 cycles. The synthetic shapes take every STATE row extended, as the
generator does on full_size, and four changed monitors. The test networks take the largest live, changed and
extended counts of one set or one event from the generator's rows (``tools/coefgen.py --sparse-dump``), changed
counted between sets whose switch positions differ in at most two places, and bridge_rc's diode events are pairs.
The row twelve_mon is the twelve_monitors network of the Netlist section.

===========  ==  =  ==  ==  ==  ====  =======  =======  =======  =======  =======  =======  =====  ====
Shape        n   m  d   c   x   Idle  G        D        GDG      G, r     D, r     GDG, r   Words  Sets
===========  ==  =  ==  ==  ==  ====  =======  =======  =======  =======  =======  =======  =====  ====
states       2   4  12  4   2   25    2 (95)   1 (116)  2 (101)  1 (163)  1 (190)  1 (172)  24     32
states       3   4  12  4   3   32    2 (106)  1 (133)  1 (115)  1 (182)  1 (217)  1 (195)  30     32
states       4   4  12  4   4   32    2 (106)  1 (133)  1 (115)  1 (182)  1 (217)  1 (195)  30     32
states       5   4  12  4   5   39    1 (146)  1 (167)  1 (155)  1 (239)  1 (260)  1 (248)  41     24
states       6   4  12  4   6   39    1 (147)  1 (167)  1 (156)  1 (240)  1 (260)  1 (249)  41     24
states       7   4  12  4   7   46    0 (172)  0 (199)  0 (181)  0 (292)  0 (319)  0 (301)  50     20
states       8   4  12  4   8   46    0 (172)  0 (199)  0 (181)  0 (298)  0 (325)  0 (307)  50     20
states       9   4  12  4   9   54    0 (220)  0 (239)  0 (229)  0 (358)  0 (377)  0 (367)  64     16
states       10  4  12  4   10  54    0 (221)  0 (239)  0 (230)  0 (359)  0 (377)  0 (368)  64     16
states       11  4  12  4   11  59    0 (245)  0 (263)  0 (254)  0 (395)  0 (413)  0 (404)  72     14
states       12  4  12  4   12  59    0 (255)  0 (261)  0 (258)  0 (420)  0 (420)  0 (420)  72     14
update       13  4  12  4   13  76    0 (324)  0 (330)  0 (327)  0 (510)  0 (510)  0 (510)  91     11
full, x 0    12  4  12  4   0   48    0 (214)  0 (220)  0 (217)  0 (349)  0 (349)  0 (349)  62     16
full, d 4    12  4  4   4   12  59    0 (231)  0 (231)  0 (231)  0 (384)  0 (384)  0 (384)  56     18
full, c 1    12  4  12  1   12  59    0 (255)  0 (261)  0 (258)  0 (420)  0 (420)  0 (420)  72     14
full, c 12   12  4  12  12  12  59    0 (279)  0 (279)  0 (279)  0 (432)  0 (432)  0 (432)  72     14
full, m 1    12  1  12  4   12  54    0 (220)  0 (226)  0 (223)  0 (358)  0 (358)  0 (358)  60     17
n 8, d 8     8   4  8   4   8   45    0 (168)  0 (195)  0 (177)  0 (291)  0 (318)  0 (300)  44     23
n 4, d 4     4   2  4   2   4   25    2 (90)   2 (100)  2 (94)   1 (153)  1 (163)  1 (157)  17     32
buck_dcm     2   1  1   1   2   22    3 (65)   3 (82)   3 (71)   2 (110)  2 (127)  2 (116)  8      32
bridge_rc    2   1  4   4   2   23    3 (71)   2 (95)   3 (79)   2 (122)  1 (146)  2 (130)  10     32
inverter_rl  2   4  4   4   2   25    3 (79)   2 (97)   3 (85)   2 (142)  1 (160)  1 (148)  15     32
full_size    12  4  8   8   12  59    0 (255)  0 (255)  0 (255)  0 (408)  0 (408)  0 (408)  64     16
twelve_mon   12  4  12  12  12  59    0 (279)  0 (279)  0 (279)  0 (432)  0 (432)  0 (432)  72     14
===========  ==  =  ==  ==  ==  ====  =======  =======  =======  =======  =======  =======  =====  ====

The test networks resolve three gate events each, three diode events on buck_dcm and two on bridge_rc and
inverter_rl, and with a retry per event two or one. With 12 live monitors, four of them changed at each event, a
shape resolves two gate events at 2 to 4 states, one event of any kind at 5 and 6 states, and none from 7 states
on. The full_size and twelve_monitors networks resolve no event within a step. Measured against the
specification's three events per step, the revised lane meets it without retries on buck_dcm, meets it for gate
events and misses one diode event on bridge_rc and inverter_rl, and misses all three at full size and at 13 states.

Array alternatives
~~~~~~~~~~~~~~~~~~

Three arrangements of the same 24 multipliers and 27 EBRs were modelled against the two-column broadcast with one
row a slot. With packing (``--packing 2``) two sparse rows of disjoint columns share a slot, which needs a second
accumulator per pair and a column mask a round in the header. A four-column broadcast (``--columns 4``) splits
every row over two pairs, or equally over the multipliers as six groups of four, so a round takes half the cycles
and holds six rows. Both can be combined. The model takes every sparse row to find a disjoint partner, which is
the best case for packing. The figures are listed in the following table. Idle and the cycles an event adds to it
come from ``lane_capacity --step`` with ``--window 1000`` on the shapes of the capacity table (``G8`` and ``D8`` on
full_size, ``P4`` on bridge_rc), and the events from ``lane_capacity --table`` with the same options, summed over
its 24 shapes.

=========================  ==========  =====  ===========  ============  ====================  =======  ======
Array                      Extra COMB  Idle   full_size,   twelve_mon,   buck, bridge,         Events,  Taken
                                              gate, diode  gate, diode   inverter, diode       total
=========================  ==========  =====  ===========  ============  ====================  =======  ======
Two columns                0           59     70, 70       78, 78        20, 24, 24            83       yes
Two columns, packed        1,900       59     57, 57       58, 58        20, 25, 25            82       no
Four columns               2,200       57     69, 69       77, 77        21, 24, 23            88       no
Four columns, packed       4,100       46     49, 59       53, 63        21, 23, 25            115      no
=========================  ==========  =====  ===========  ============  ====================  =======  ======

Packing puts eight fresh rows in a round, which saves a fresh round an event at full size, but the dense, extension,
slope and change rounds are untouched. The four-column broadcast issues the same products per event, so it only
shortens the partly filled rounds. Combined they add 32 events over the table, mostly one event of each kind at 7 to
9 states and at full size without extension words (row full, x 0), and one diode event with a retry on bridge_rc,
but none on full_size or twelve_monitors, whose STATE rows are all extended. Packing alone loses one mixed event on
inverter_rl and the four-column broadcast two, because their rounds fall differently against the known times. The
extra logic is about 1,900 COMB for packing (a second 42-bit accumulator and a mask select per pair), about 2,200
for the four-column broadcast (two more buses, the adders that join two pair sums, and fresh combines over six
pairs), and about 4,100 for both. None of them resolves an event on the full-size networks or adds one on buck_dcm
or inverter_rl, and each takes the lane further from its 7,000 COMB budget, so the two-column broadcast stays.

Limit at full size
~~~~~~~~~~~~~~~~~~

A full-size diode event on the two-column broadcast issues the dense round (10 cycles), the extension round (10),
the change round (8), the slope round (8), two fresh rounds for the eight changed monitors of full_size (16) and the
rollback (3), 55 issue cycles before any latency. The first pass issues 36 of them and the finish 11 more, so a
step with one event already issues ``36 + 55 + 11 = 102`` cycles against 89, and three events need 212. On the
four-column packed array the dense and extension rounds take 20 cycles, the change, slope and fresh rounds 4, 4 and
8, and the rollback 3, which is 39 an event, and the first pass and finish take 35, so one event issues in 74
cycles, which the latencies of the stage table then push past 89, and three events need 152. The issue count alone
therefore rules out three events at full size on every arrangement of 24 multipliers that was modelled. The
extension round is the largest single term (10 cycles an event), followed by the fresh rounds of the changed
monitors. A full-size shape without extension words (row full, x 0) idles in 48 cycles and still resolves no event
on the two-column broadcast, and the four-column packed array resolves one event there.

Resources
~~~~~~~~~

The resources of the revised lane were estimated stage by stage from ECP5 primitives. An adder or compare costs one
TRELLIS_COMB a bit (a CCU2C holds two bits), a ``k``-input select ``k - 1`` LUT4 a bit with ``-nowidelut``, and a
DPR16X4 six. Some blocks were written for the estimate and run alone through yosys 0.69 ``synth_ecp5 -nowidelut``.
The row shifter (407 COMB) and the radix-16 divider step (552) are taken from those runs, and a 41-bit accumulator
with clear (83) agrees with the count. A monitor judgement block came out at 227 COMB against the 110 counted for
it, so the monitor units may be larger than listed. The blocks are not in the repository, and no part of the revised
lane was synthesized. The estimate is listed in the following table against the lane budget.

===============================================  =====  ==========  ==========  =====  ======
Stage                                            Count  COMB each   COMB        EBR    MULT18
===============================================  =====  ==========  ==========  =====  ======
Multipliers and coefficient memories             24     --          --          24     24
Operand selects (5 and 4 inputs, 18 bits)        24     126         3,024       --     --
Pair accumulators (three inputs, 42 bits)        12     126         1,512       --     --
Row shifters                                     4      407         1,628       --     --
``ec = dx - s`` behind the shifters              4      37          148         --     --
Rollback and finish adders                       12     154         1,848       --     --
Monitor units (judgement, tests, carry)          12     360         4,320       --     --
Fresh combine                                    4      116         464         --     --
Winner select and divider                        1      1,344       1,344       --     --
Buses (rotating vectors, select, forms)          2      750         1,500       --     --
Source values ``u(t)``                           4      36          144         --     --
Sequencer, occupancy and budget check, hints,    1      2,000       2,000       2      --
topology table, records
Row identities, refresh ages, request hold-off   1      100         100         --     --
Register port and counters                       1      700         700         --     --
State snapshots                                  1      --          --          1      --
Total                                                               18,732      27     24
Budget                                                              7,000       27     24
===============================================  =====  ==========  ==========  =====  ======

The lane keeps its 24 multipliers and 27 EBRs, but its logic is about 2.7 times the budget, and six lanes would
need about 112,000 COMB of the 83,640 of the device. The largest parts are the twelve monitor units (4,320), the
operand selects (3,024), the sequencer (2,000) and the rollback adders (1,848), which are the parallel parts that
the architecture asks for (every monitor judged at once, every state rolled back at once, every multiplier able
to take a local operand). Sharing a monitor unit among three monitors and a rollback adder among two states would
save about 3,800 COMB and cost about two cycles a judgement and one a rollback, which the model can count
(``judge``, ``rollback_tail``) but which has not been run, and the lane would still be about twice the budget.
The 13-state update adds a rollback adder, a row register, the kept operands with their selects and the adder tree
of row 12, about 1,000 COMB (5 %), and no EBR or multiplier.

What was run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The schedule model, its runner and its tests were run (``tests/test_lane_schedule.py``, which builds the runner and
checks hand-computed steps, every check seen to fail on a wrong value, the deadline sweep, and that the capacity
table above is the one the runner prints). The revised bit-exact model, the RTL, synthesis and timing of the
revised lane do not exist, so the latencies of the stage table are design values, the resource figures are
estimates, and the drift bound is derived and not measured. The generator does not yet report the gain ``k``, the
drift ``e`` or the refresh interval of a monitor, so only the buck_dcm figures above were worked by hand. The
model takes records as known at the step start and a gate record as a known time for speculation, does not model
record overflow, shoot-through records or invalid vectors, and counts a consumed event like an accepted one. It
takes every changed monitor into the earliest fresh slots and, with packing, every sparse row to a disjoint
partner. It takes the start judgement of the step before from an idle step of the same shape. The source engine is
assumed to answer in the cycle after the request, and the hold-off of a request that follows the one before by
fewer than 86 cycles was not run against the engine.
