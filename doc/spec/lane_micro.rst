.. ============================================================================
.. lane_micro.rst  Solver lane microarchitecture and cycle costs
.. ============================================================================

Lane Microarchitecture
======================

Two lanes are described in this section. The present lane is the one that the RTL implements and that the
bit-exact model reproduces cycle for cycle. The lean lane is the design that replaces it, and its cycle schedule
exists in the schedule model (``model/lane_schedule.h``). Its largest blocks are written and synthesized alone
(``rtl/lean/``), and no lane top level, bit-exact model or lane RTL of it exists. The revised lane that came between them is withdrawn, and its figures are kept in the Lane Alternatives section.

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

A pass of ``w = 0`` (SHAPE at its reset value) issues the descriptor cycle alone. That cycle also clears the
accumulators, so every row sum of the pass is zero and final in cycle 5, and the stages that follow are those of
any other width.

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
has no curvature. A source item passes ``du * 2**8`` with shift 8 and ``u0`` with shift 0 through the shifters,
which leaves both unchanged, and multiplies by the segment time ``t``. The rows of a state or output item are taken
from the pair of its slot.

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
Cut before a pass               the pass would have issued in cycle ``c``, publish in ``c + n + 15``, also
                                for ``n = 0``
Cut for the retry limit         publish in ``D + w + n + 19``, which includes a reload of batch 0
==============================  ===========================================================================

A cut finish whose row sums are no longer in the accumulators reloads batch 0 of the last accepted segment
first, which adds ``w + 3`` cycles. This happens after a cut for the retry limit and after a cut before a pass
that follows an inconsistent pass. A consumed event (invalid vector or shoot-through record) costs the same as
an accepted one.

With ``B > 1`` batches every batch costs its own ``w + M + 11``, and batch 0 is reloaded before every event and
every finish, so an event issues its next pass in ``D + w + 5 + E`` and a finish publishes in
``D + w + n + 18``, where ``E`` is the event delay of the table (7, or ``max(9, n + m + 1)``). With ``n = 0``
the interpolator starts in DECIDE instead of one cycle earlier, so an event and a finish after the DECIDE of a
consistent pass each cost one cycle more.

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
TRELLIS_COMB        8,107       5,000     distributed RAM included
TRELLIS_FF          6,593       --        pipeline registers, sources, descriptors
DP16KD              27          27        24 coefficient, 2 topology, 1 snapshot
MULT18X18D          24          24        6 quads of 4, product registered in the block
==================  ==========  ========  ==============================================================

The lane meets the 120 MHz target out of context on five placer seeds at commit 8756952, as listed in the
following table (run record Lane area cut under ``runs/ooc``, seeds 3 and 4 on the same sources at commit
4afbcc5 with the read port of 8756952).

====  ========
Seed  Fmax MHz
====  ========
1     127.58
2     128.87
3     125.28
4     133.80
5     125.53
====  ========

Every pair of quads registers its own copy of the operand forms and shares one rounding increment, so the
increment and the operand select sit beside the multipliers they feed. The product register of every
multiplier is the DSP block's own output register. The operand registers stay in the fabric, because nextpnr
times a block with only some input registers as if it had none, and with both operands in the block the shared
rounding carry missed the target on two of five seeds. The counters and the read-back words of the register port
live in distributed memory. While the lane is halted, every coefficient memory except the one addressed loads
zero into its output register through the block RAM reset, so the coefficient readback is an OR of the 24 words.
The monitor judges the band on the magnitude of y0, which equals the signed test in the only case that reads it,
a fresh value of the forbidden sign. The fresh sum enters its shifter halved, with its low bit as the round bit of
a shift by zero, so neither shifter needs a shift of 32. The worst paths are control paths and mostly routing. The lane needs about 1.6 times
the LUT budget: six lanes take about 48,600 of the 83,640 TRELLIS_COMB of the device, which leaves about 35,000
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
event sets the counter's pending bit, and in the next cycle the lowest pending counter is read, its pending events
are added with saturation at ``2**32 - 1``, and it is written back. OVERFLOW comes last in that order and can be
raised in every cycle of a burst of dropped records, so in place of a pending bit it holds a count of up to 15
drops, and its update adds the held drops and the drop of the same cycle. COUNTER_CLEAR and a reset drop the
pending events and mark every counter cleared. A cleared counter reads word 15 in place of its own until its next
update, so the clear needs no pass over the memory.

A counter read takes the incrementer for its own counter in phase 2 and returns the result, so it includes every
event raised up to phase 1. The other counters wait one cycle for it. The pending bit of every counter but OVERFLOW
holds one event, so the next event of such a counter must not come before the pending one is written back. The
step control raises at most two counter events in a cycle, and the only counter it raises twice within a few cycles
is INVALID_VECTOR, at the boundary after a step and at the start of the next, at least two cycles apart. At most
STEPS and CUT_CYCLES are pending ahead of it then, so even with a counter read in between it is written back no
later than the cycle of its next event. The same events bound the wait of OVERFLOW. The publish, the boundary and
the next start, with a counter read among them, hold the incrementer for at most five cycles in a row, so at most
five drops are held. A Verilator simulation of the lane stops when an event meets the pending bit of its counter or
the held drops would pass 15.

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

Lean Lane
---------

The lean lane is the design that replaces the present lane. It keeps the 24 multipliers and 27 EBRs and pairs the
multipliers. Pair ``q`` holds multipliers ``2q`` and ``2q + 1``, each with its own 1024 x 18 coefficient memory,
and two buses broadcast an operand vector two columns a cycle, the even column to the even multiplier of every
pair and the odd column to the odd one. One such broadcast is a round, and the pair that takes a row in a round
is that row's slot. A row takes its even columns on one multiplier and its odd columns on the other, so a row of
``w`` columns costs ``ceil(w / 2)`` cycles whatever the other pairs do.

Every pass carries only the dense state increment rows and the monitor change rows. One judgement unit judges the
live monitors two a cycle, and one divider times the winning crossing. The rollback and the finish are linear,
``x + round16(f dx)``, and are formed in the pair accumulators, which the multiplier loads with ``x`` before it
adds ``f dx``. The outputs are formed once a step from the end state. Steps run back to back, and the sequencer
checks the budget exactly before every pass and before every further division round.

The lean lane's largest blocks exist as RTL (``rtl/lean/``, Area below), and no lane top level or bit-exact model
of it exists. The cycle of every stage comes from the schedule model
(``model/lane_schedule.h``, class ``LeanSchedule``), which places every round and every local product group of a
step on an issue table of the multiplier array and every row result on the row shifters. Its runner
``build/model/lane_capacity`` prints the schedule of a scripted step (``--step``), the costs and layout of a shape
(``--costs``), the capacity table (``--table``) and the deadline sweep (``--sweep``). The lean lane is its default,
and ``--lane revised`` selects the withdrawn revision of the Lane Alternatives section. All figures of this section
come from the model at commit 8bb5e79.

Datapath
~~~~~~~~

The units of the lean lane are listed in the following table.

======================  ===================================================================================
Unit                    Function
======================  ===================================================================================
Pair (12)               two 18 x 18 multipliers with their coefficient memories, one accumulator for the sum
                        of both products, a sum register that the last column of a round loads, operand
                        selects (coefficient word or fraction on one input, bus or the pair's own row register
                        on the other), row registers for ``dx`` and ``dy`` in two banks
Buses (2)               the operand vector of a round, two columns a cycle, with the rounded, floor and low
                        forms and the scaled form of ``dx`` made before the bus register
Row shifters (2)        the read port of the pair accumulators and the row shift, rounding and saturation, two
                        rows a cycle
Fresh combine           three pair sums of a fresh row or an extended STATE row added before the shift
Adder tree              row 12 of a 13-state set, summed from the twelve accumulators in four registered
                        stages (field update only)
Judgement unit          ``y1 = y0 + dy``, consistency and crossing of two monitors a cycle, and the signs of the
                        known-time test
Divider                 the radix-4 divider of the present lane with the winner select in front
Sequencer               round program of the set, issue table and budget check, hints, topology lookup,
                        record buffer and counters
======================  ===================================================================================

No unit is built once per monitor or once per state beyond the pairs. The rollback, the finish, the carry of a
monitor and the known-time test are local product groups. Each selects the fraction or the known time on one
multiplier input and the pair's own row register on the other, and each takes issue cycles of the array in which
no round can run, because it uses the pair accumulators.

The adder of a pair writes the accumulator and, in the last column of a round, the sum register as well, so the
accumulator is free for the next group at once and the sum register holds the row until the read port takes it.
Without the sum register a finish or a rollback issued one cycle after a round would overwrite sums that the read
port has not taken (six of the eight change sums of the full-size gate step). A later round on the same pair
must not load the sum register before that read. The schedule model holds every round to this rule
(``--no-sum-register-rule`` drops it). The rule delays the first fresh round of the bridge_rc pair event by one
cycle and leaves the capacity table without optional rows unchanged. With every optional row it moves the cycles
of some three-event steps by up to 10 either way and no event count.

At 13 states the thirteenth state row has no pair. In the extra cycle of the dense round every pair multiplies the
two operands it held by its words of row 12, and because the state rows are already in the sum registers by
then, the accumulators take these partial sums. The adder tree adds the twelve partial sums in four registered
stages, one 41-bit adder deep each, and row 12 enters the shifters from the tree three cycles after the read port
takes the first state rows, so ``dx`` is complete when it would be with a thirteenth pair.

Stage costs
~~~~~~~~~~~

Every latency is taken from the registered pipeline of the present lane, which meets its 120 MHz unit target, a
third above the solve clock, so the lean lane can be held to the same target. The window and the token follow
from the Step deadline of the I/O Timing section (Start of a step and the window below). The costs are listed in
the following table. A result that is usable in cycle ``k`` is in a register read in that cycle.

===================  =====  =================================================================================
Field                Value  Stage
===================  =====  =================================================================================
``row_latency``      8      a column addressed in cycle ``a`` has its words in the memory output registers in
                            ``a + 1``, its operands formed in ``a + 2``, its product in ``a + 3`` and the pair
                            sum in ``a + 4``. The read port takes the sum in ``a + 5`` and the two shifter
                            stages follow, so the row is usable in ``a + 8``.
``fresh_latency``    9      one cycle more for the fresh combine, as the present lane shifts a fresh value one
                            cycle after its KROW row
``shifters``         2      rows leave the shifters two a cycle, as the present lane's two rounding shifters
``operand_lead``     1      a value usable in cycle ``k`` can be broadcast in a column addressed in ``k - 1``,
                            through the operand bypass of the present lane
``local_latency``    6      a local product group issued in ``k`` takes the memory output stage in ``k + 1``,
                            operand form, product and accumulator, and leaves the accumulator with saturation
                            into its register, usable in ``k + 6``
``judge_rate``       2      monitors judged a cycle
``judge``            3      compare, judge and decide, as the present lane's compare, judge and DECIDE
``test_latency``     6      the known-time test is a local group whose accumulator is loaded with
                            ``-|y0| 2**16``, so its sign is usable as any local result
``pick``             1      lowest crossing monitor selected into the divider
``divide``           9      the present lane's divider, nine cycles from its load to its quotient
``lookup``           3      new vector through the hints in their per-transistor registers, then the topology
                            table with registered output, as the present lane's retry that issues in ``D + 3``
``weight_latency``   6      ``g = round16(f (65536 - f))`` of a curved rollback, a local product
``tree_stages``      4      row 12 of a 13-state set from the accumulators to the shifters, one registered
                            41-bit adder a stage
``window``           89     cycles from the step start to the latest publish, with the window pulse in phase 1
``token``            11     first cycle in which the first decision may be made
===================  =====  =================================================================================

The costs can be changed on the runner's command line (``--row-latency``, ``--divide``, ``--test-latency``,
``--local-latency``, ``--lookup``, ``--shifters``, ``--judge-rate``, ``--window``), and the shortenings of the
Limits section can be left out (``--no-finish-gap``, ``--no-weight-ahead``) or tried (``--fresh-slots``,
``--successor-ahead``).

Rounds and slots
~~~~~~~~~~~~~~~~

The rounds of a pass and the rows they carry are listed in the following table. ``w = n + 2m`` as in the Solver
Lane section. The rows marked optional are added by the generator only where the set leaves the cycles for them.

==========  =============================  =====================  ============================================
Round       Operand vector                 Cycles                 Rows
==========  =============================  =====================  ============================================
Dense       ``u(t)``, ``du``, ``x``        ``ceil(w / 2)``, and   every state increment row, the monitor change
                                           12 at 13 states        rows where ``n + d <= 12``, then extension
                                                                  words, fresh rows and slope rows on the slots
                                                                  left
Extension   ``u(t)``, ``du``, ``x``        ``ceil(w / 2)``        extension words that found no slot in the
                                                                  dense round (optional)
Change      ``du``, ``dx``                 ``ceil((n + m) / 2)``  sparse monitor change ``C dx + D du`` where
                                                                  ``n + d > 12``
Fresh       ``u(t)``, ``x``                ``ceil((n + m) / 2)``  fresh rows ``[C, D]`` of four monitors,
                                                                  three slots each
Slope       ``u(t)``, ``x``                ``ceil((n + m) / 2)``  slope rows ``h [A, B]`` that found no slot in
                                                                  the dense round (optional)
Output      ``u0 + du``, ``x`` at step     ``ceil((n + m) / 2)``  the four output rows, and two scrub rows on
            end                                                   the eight slots left
==========  =============================  =====================  ============================================

The words of every round sit in the coefficient memories as the Coefficient memory section of the Solver Lane
chapter lays them out. The schedule needs only the slot and round of each row kind, which the generator fixes per
set. State row ``i`` takes slot ``i`` of the dense round. Dense monitor change rows take the next ``d`` slots.
Extension words, fresh rows of three slots each and slope rows follow in that order. The fresh rows that are left
take fresh rounds of four, and the slope rows that are left take slope rounds of twelve. A sparse change row takes
the slot of its monitor's index. The generator places the monitors that change together at an event in the
earliest fresh slots, so a pass issues only those fresh rounds that hold a changed monitor, and the model takes the
changed monitors of an event in that order.

The change round broadcasts the ``du`` columns first and then ``dx`` two columns a cycle, which is the rate at
which the two shifters deliver the state rows, so it can start before the last state row is shifted. Column
``j`` of ``dx`` is broadcast as ``dx[j] * 2**k[j]``, as the ``du`` columns are scaled by ``2**8``, and the words of
the change rows are scaled by ``2**-k[j]`` to match (Carried monitor drift below). A fresh row needs ``c`` on the
floor and the low form of the operand and the extension ``e`` on the floor form (Solver Lane section, row
arithmetic), so it takes three slots, and a round of twelve pairs holds four. The rows of a round
reach the shifters in the order state, dense change, fresh, slope. The sequencer issues as many fresh rounds ahead
of a sparse change round as gives the earliest decision, which the model finds by trying each.

Pass layout
~~~~~~~~~~~

The layout of a pass is listed in the following table for the test networks and for larger shapes. The columns
give the cycles of a dense and of a sparse round, whether the change rows are dense, the fresh rows that fit in
the dense round, the rounds a pass issues with ``c`` changed monitors, and the issue cycles of the rollback
without carried monitors. These are the values of ``lane_capacity --costs``.

============  ==  =  ==  =====  ======  ======  ======  ======  ======  ======  ========
Shape         n   m  d   Dense  Sparse  Change  Fresh   Rounds  Rounds  Rounds  Rollback
                                        dense   dense   c = 0   c = 1   c = d
============  ==  =  ==  =====  ======  ======  ======  ======  ======  ======  ========
buck_dcm      2   1  1   2      2       yes     1       1       1       1       1
bridge_rc     2   1  4   2      2       yes     2       1       1       2       1
inverter_rl   2   4  4   5      3       yes     2       1       1       2       1
n 4, d 4      4   2  4   4      3       yes     1       1       1       2       1
n 8, d 4      8   4  4   8      6       yes     0       1       2       2       1
n 8, d 8      8   4  8   8      6       no      1       2       2       4       1
full_size     12  4  8   10     8       no      0       2       3       4       2
twelve_mon    12  4  12  10     8       no      0       2       3       5       2
update        13  4  12  12     9       no      0       2       3       5       2
============  ==  =  ==  =====  ======  ======  ======  ======  ======  ======  ========

Judgement, test and division
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The judgement unit takes the live monitors two a cycle in the order in which their ``y0`` and ``dy`` arrive from
the shifters, so at full size it keeps pace with the rows. It applies the consistency and crossing rules of the
Solver Lane section. A crossing is compared with the known time ``T`` of the pass, the next gate record or the
step end less the segment start. A monitor crosses before ``T`` exactly when ``|y0| * 65536 < T * |dy|``, because
``floor(|y0| * 65536 / |dy|) < T`` for integer ``T``. The test is one issue cycle of the array once every
monitor's ``y0`` and ``dy`` are usable. Each pair that holds a change row loads its accumulator with
``-|y0| 2**16`` and adds ``T |dy|``, and the judgement unit reads the signs. The decision of a pass comes when both
the judgement and the test are done, and the first decision of a step waits for the window token.

The test waits for the array like any group. A round that is ready before it is issued first, and one that becomes
ready later waits for it, so a long output or dense round can delay a decision by up to its length.

The divider starts on the lowest crossing monitor as soon as the judgement flags it, beside the test, and its
quotient ``tau`` is usable ``pick + divide`` (10) cycles later. When the test places that monitor after ``T``, its
quotient is discarded and the lowest monitor before ``T`` is divided from the decision, so ``tau`` is usable
``pick + divide`` cycles after the decision. The decision shows which case applies, and the check at the decision
counts the division that the step will use. The schedule model writes the second case as event kind R, and on
the inverter_rl shape with a gate and then such a diode event (``--step G4,R4 --n 2 --m 4 --live 4``) the event
fits at a start offset of 8 with 81 of 81 cycles and is cut at 11. When the test shows a single monitor before ``T``,
that monitor is the winner, its diode is known at the decision, and the hints and the topology table give the new
set while the divider runs. When it shows more, every monitor is tested against ``tau`` (a monitor below the
winner's index against ``tau + 1``, so that the lowest index wins a tie). Those that cross at ``tau`` flip with the
winner, and one that crosses earlier is divided in turn. Each such round costs one test cycle, ``test_latency``,
``pick`` and ``divide``, and the budget check runs before it. The two diodes of a bridge pair that turn on together
cross at one time, so their event costs the division and one tie test, and the lookup starts when the tie test is
usable.

Rollback and finish
~~~~~~~~~~~~~~~~~~~

The rollback to an event time starts when ``dx`` and the fraction ``f`` are usable. Every state takes its own pair,
whose accumulator is loaded with ``x`` and adds both halves of ``f dx`` (the upper 18 bits and the low bits of
``dx``, as the present interpolator splits a slope). The sources take ``u(t) = sat36(u0 + round16(du t))`` on the
pairs with the least work, in the first issue cycle, because the dense round broadcasts them first. The thirteenth
state of the field update also takes a free pair. A rollback therefore takes one issue cycle where
``n + m <= 12`` and two at full size, and the new segment's sources and states are usable ``local_latency``
cycles after their issue cycle. A monitor that keeps its row identity is carried as ``y0 + round16(f dy)`` in the
pair that holds its change row, in the rollback's issue cycle when its change row is dense and in one more cycle
when it is sparse.

With slope rows the rollback of a segment that does not start at the step start is curved, and ``ec g`` follows
``dx f`` in the same accumulators, in a group that no round can enter. The weight ``g`` depends on the fraction
alone. For a gate event the fraction is the record time less the segment start, and for the finish it is
``65536 - t``, so both weights are formed in a free issue cycle from the segment start on and held in two 17-bit
registers. Only a diode rollback forms its weight after the division, so only it costs ``weight_latency`` cycles
more than a linear rollback (``--no-weight-ahead`` forms every weight when its rollback is ready).

The finish is the rollback to the step end, ``x + round16(r dx)`` with ``r = 65536 - t``, followed by the output
round on the end state and ``u0 + du``. The round program leaves the first issue cycle after the segment's ``dx`` is
usable to its finish, ahead of the fresh rounds that follow the change round, where this gives an earlier publish at
the same decision, and the model finds the choice by trying both, as it does for the order of the fresh rounds. In
the full-size gate step this issues the gate segment's finish in cycle 62, so its output round starts in cycle 71 and
the step publishes in cycle 87, against 70, 73 and 89 without the gap (``--no-finish-gap``). Its four rows are
usable, and the step publishes, ``row_latency`` cycles after the last issue cycle of that round plus one for the
second pair of rows. The output round has eight free slots, which take two fresh rows of the next step's start (the
scrub rows), and every monitor is carried to the step end in one more issue cycle for the start check of the next
step.

The finish of every segment is formed ahead, from the cycle in which its ``dx`` is usable, and is held until a
later segment is accepted. It serves three ways. It publishes when the pass shows no event, it publishes when an
event of the pass does not fit, and it is the fallback when a later pass is inconsistent and the step is cut. The
end state goes into the snapshot bank of the next step and the outputs into a holding register, so a cut after an
inconsistent pass publishes one cycle after its decision. The finish of a pass that is not yet decided is kept
beside the held one, in the other half of that bank and a second output register, and replaces it when the pass is
accepted. Without the held finish a pass must reserve its own fallback finish, about 17 cycles at full size, and
the full-size gate event no longer fits (``--no-hold-finish``).

Speculation
~~~~~~~~~~~

A gate record is a known time. When one is pending and fewer than three events are taken, its rollback starts
once ``dx`` is usable and the held finish has been issued, its vector is looked up from the record, and the pass
of the new set follows when its budget check lets it. The judgement of the segment runs behind them. At the decision
the speculation stands when the pass is consistent and the test shows no monitor before ``T``. When a monitor
crosses first, or the pass is inconsistent, the speculated groups give up their issue cycles from the decision on,
and the cycles they used before it are lost. A diode event has no known time and waits for its division.

A speculated pass writes its rows into the second bank of row registers, so a dropped speculation leaves the
current segment's ``dx`` and ``dy`` for its diode rollback. When the current pass is itself not yet accepted, the
other bank still holds the rows of the accepted segment, and the speculated pass overwrites them. The held finish
of the accepted segment has been formed by then, so nothing needs those rows again. Without a held finish the check
counts a reload of the accepted segment's dense round from its operands in the snapshot.

Start of a step and the window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Steps run back to back. The first pass of a step needs only the state, vector and set of the previous step and
the new sources, and the first decision waits for the window token, because a later record of the window could be
earlier than any crossing. The lane asks for the sources of the next window in its publish cycle, but not before
solve phase 84 and not before 86 cycles after its previous request, and cycle 1 of the next step is the cycle after
the answer. The source engine is ready within 90 cycles of a lane's previous request (Source generators of the I/O
Timing section), so such a request is answered within 5 cycles and is not counted in ``SOURCE_LATE``, while a
request made at a publish in cycle 42 would be answered up to 48 cycles late. A step therefore starts in solve
phase 85 at the earliest, and the start offset ``s`` counts the cycles by which it starts later.

The publish cycle must lie in solve phase 83 at the latest (Step deadline of the I/O Timing section). The
sequencer takes this deadline from the solve phase counter and counts the cycles left from it, not from the step
start. A step that starts in phase 85 has 89 cycles including its publish cycle (``window``) when its window pulse
arrives in phase 1. A pulse in phase 0 re-centres the counter to phase 2 in the next cycle, so phase 83 is then
cycle 88, and a pulse in phase 2 gives 90. The pulse arrives in cycle 6 to 8 of a step that starts in phase 85,
before the first check is made, so every check knows its deadline. The capacity tables are given for 89 cycles,
and the aims are judged at 88 as well (``--window 88``). The token, seen by phase 4 and taken in phase 5, is cycle
11 (``token``). A step that starts ``s`` cycles later has ``89 - s`` cycles. The publish phase is that of the
present lane, so the latency budget does not move.

Every pass checks every live monitor at its start. At a step start that check is made from the end-carried and
scrubbed values of the step before, which the judgement unit takes after its publish, so a flipped set is known
in cycle ``start_flip_ready`` of the next step (10 at full size with 8 live monitors, 12 with 12), and the first
pass is issued in it. The flip counts as an event at the step start and as a retry.

Budget check
~~~~~~~~~~~~

The check is exact, so no step that starts in time publishes after its deadline, solve phase 83, which is cycle
``window - s`` of the step. It is made over the issue table and the shifter slots as the step has them, not by a
constant per shape, so the RTL must count the occupied cycles as well. It runs at three points.

1. *Before a pass.* The sequencer counts forward the publish of the pass followed by its decision and its held
   finish, and the publish of the fallback after an inconsistent decision. The step is cut (cause CYCLES) when the
   later of the two passes the deadline. A retry pass is checked the same way, and a speculated gate pass that
   fails the check is not issued, so the gate event is cut at the decision and applies at the next boundary.
2. *At the decision of a diode event.* It counts the first division (from the decision when the divided monitor
   crosses after the known time), the tie test of a pair, the rollback and the check of the pass that the event
   would issue. When this does not fit, the event is not taken and the held finish of the current segment
   publishes.
3. *Before every further division round.* It counts the test, the next division and the held finish. A round that
   does not fit is not started, the step is finished from the current segment, and the later crossing is caught by
   the start check of the next step.

A cut gate event applies at the next boundary when its vector is listed, and the start check of the next step
settles its diodes, counted like any retry. Only an unlisted vector or the retry limit latches a lane fault. How
the changed monitors of that vector reach the start check is given under Boundary application below.

The architecture has the check before a pass reserve one division ahead of the finish. In the lean lane the
division never precedes a finish, because the held finish is formed before the decision and a diode event is
checked at its decision with its division counted, so the pass reserves none. Reserving it anyway
(``--reserve-division``) costs the full-size gate event and one gate event on every test network and adds
nothing to the exactness, which the sweep shows in both ways.

The first pass of a step is not checked, because nothing else can be published. A step whose first pass and held
finish do not fit started too late, publishes after its deadline and is counted in ``OUTPUT_LATE``. The no-event
step of the capacity table gives the largest start offset that still fits, ``89 - idle``, which is 47 cycles at
full size without optional rows and 16 with every optional row.

``lane_capacity --sweep`` runs 70,200 scripted steps over 13 state counts, three source counts, five monitor
counts, two extension counts and three start offsets (0, 7 and 24), with 18 fixed and 12 random scripts each (gate,
diode, pair and restarted diode events, up to four divisions, up to five retries), with and without a flip at the
step start. No step publishes after its deadline, and 1,920 start too late. The same holds with ``--optional``,
``--no-speculate``, ``--no-hold-finish``, ``--reserve-division``, ``--shifters 1`` and ``--window 88``. With
``--no-budget-check`` 56,930 steps publish late, which shows that the sweep fails when the check is missing.

The check before a division round is seen at its exact boundary on the buck shape with two live monitors and four
divisions in one pass (``lane_capacity --step D1/0/4 --n 2 --m 1 --live 2``). At a start offset of 19 the third
settle round ends the step in its last cycle, and at 20 it is not started and the step publishes 14 cycles early.
At 14 the closing test of the winner fits exactly, and at 15 it is not started. Without the check both of the later
steps publish in cycle 100.

Boundary application
~~~~~~~~~~~~~~~~~~~~

A gate event cut by the check applies at the next boundary, and at full size it changes the row identity of every
live monitor, so no end-carried value of the new set exists. The cut step publishes from its held finish and, because
the next step starts in solve phase 85 at the earliest, the rest of its window is free. In it the step forms the
changed monitors of the new set on the end state and ``u0 + du``, which is the operand vector of its output round.
Two of them take the scrub slots of that round, and the others take fresh rounds of the same vector after it, which
do not move the publish. The judgement unit judges them, and a flipped vector is looked up, so the next step starts
from a start check like any other. The values are in time when the flipped set is known by the cycle after the
deadline, because cycle 1 of the next step comes two cycles after the deadline at the earliest. The schedule model
gives these stages for every cut gate event (``boundary fresh`` and ``boundary judged``).

At full size the two fresh rounds and the judgement end 27 cycles after the publish, so they are in time when the
cut step publishes by cycle 63 of 89. The full-size gate event that is cut at the decision of the first pass
publishes in cycle 42, and its new set is known in cycle 69, which is in time up to a start offset of 21. A gate
event cut after a first accepted event (``--step G8,G8`` at full size) publishes in cycle 87, and its values are
not formed in time. The next step then forms them in its first pass, decides in cycle 50 and cannot fit a retry, so
a wrong sign among them is cut (CYCLES) and caught by the start check of the step after, counted twice. This
remains a miss (row LR-4 of the Design Review Record).

Carried monitor drift
~~~~~~~~~~~~~~~~~~~~~

Where ``n + d > 12`` the monitor change is a sparse row ``C dx + D du`` of one slot with the plain row arithmetic.
With ``dx`` rounded to 18 bits its error is ``S * 2**-18`` of the monitor's full scale (Solver Lane section, error
bounds), which for a diode voltage of two unit terms is ``2**-17`` a step, sixteen times the ``2**-21`` that a
carried value must keep. The change round therefore broadcasts column ``j`` as ``dx[j] * 2**k[j]``, and the words of
column ``j`` are scaled by ``2**-k[j]``. The generator sets ``k[j]`` to the largest value from 0 to 8 for which the
largest increment of state ``j`` over one step, over every set and the declared source ranges, times ``2**k[j]``
stays below ``2**35 - 2**17``, and writes ``k`` into the set header. The operand rounding of the row is then
``sum of |a[j]| * 2**-(18 + k[j])``, and its bound replaces ``S * 2**-18`` in the drift rule of the Solver Lane
section, which gives every monitor its refresh interval ``N = floor(2**-21 / e)``. A monitor whose interval is 0 is
never carried and is formed fresh at every event and step. The scale is a 4-bit select on the ``dx`` path in the
operand-form stage of each bus, beside the rounded, floor and low forms, and it adds no cycle.

For a diode voltage of two unit terms the error falls from ``2**-17`` to ``2**-25`` a step when both states move
by less than ``2**-8`` of full scale a step, and to ``2**-20`` when one moves by up to an eighth (``k = 3``), as
buck_dcm's inductor does. At full size six of the eight monitors are carried into every step and two are scrubbed,
so a monitor waits up to four steps for its refresh, and its interval must be at least 4. With ``k = 8`` the drift
over four steps is ``2**-23``, within ``2**-21``.

Coefficient store
~~~~~~~~~~~~~~~~~

A set takes a word in every coefficient memory for every cycle of every round it issues, dense, change, fresh,
slope and output, and one header word for each of these rounds (the role and shift of the pair's row) and one for
the identities and refresh intervals of its monitors. The sets are packed one after another, and the sequencer
forms the base word of a set as its index times its words, so a lane holds ``floor(1024 / words)`` sets, at most
32. The words and sets of the main shapes are listed in the following table (``lane_capacity --costs``).

=================  ==  =  ==  =====  ======  ====
Shape              n   m  d   Words  Header  Sets
=================  ==  =  ==  =====  ======  ====
buck_dcm           2   1  1   7      3       32
bridge_rc          2   1  4   10     4       32
inverter_rl        2   4  4   15     4       32
n 8, d 4           8   4  4   24     4       32
n 10, d 4          10  4  4   35     5       29
n 12, m 2, d 4     12  2  4   34     5       30
n 8, d 8           8   4  8   38     6       26
n 12, d 4          12  4  4   39     5       26
full_size          12  4  8   48     6       21
twelve_mon         12  4  12  57     7       17
update             13  4  12  64     7       16
=================  ==  =  ==  =====  ======  ====

The 27 connections of a three-phase bridge are held by every test network and up to 12 states with two sources
and four live monitors, or 10 states with four sources and four live monitors. A full-size set holds 21, so a
three-phase bridge at full size does not fit, and a 13-state set holds 16. Optional rows add their rounds to these
words.

Rows of the test networks
~~~~~~~~~~~~~~~~~~~~~~~~~

The event-time target of 99 % within one gate sample needs the curvature of the rollback on buck_dcm, and the
extended STATE rows on bridge_rc (Solver Lane section, extended STATE rows). The float lane of the Event-time
accuracy run record, which runs the step algorithm in double precision on the exact rows, gives 75.05 % on
buck_dcm with a straight-line rollback and finish against 100.00 % with the parabola, 99.74 % against 100.00 % on
inverter_rl and 99.60 % against 99.60 % on inverter_rl_dt500. bridge_rc gives 85.00 % with either rollback, and its
misses come from the consistency band of the Solver Lane section, not from the rollback. The generator therefore
keeps the slope rows on buck_dcm and the extension words of the charging sets on bridge_rc, and leaves both out of
inverter_rl. The capacity of each network with the rows that it keeps is listed in the following table, in the
format of the capacity tables below.

=================  ===============  ========  ========  ========  ========  ========  ========
Network            Rows kept        G         D         GDG       G, r      D, r      GDG, r
=================  ===============  ========  ========  ========  ========  ========  ========
buck_dcm           slope rows       3 (84)    2 (119)   2 (96)    1 (141)   1 (176)   1 (153)
bridge_rc          extension words  3 (79)    1 (130)   2 (97)    1 (145)   1 (194)   1 (162)
inverter_rl        none             3 (80)    1 (125)   2 (96)    1 (158)   1 (201)   1 (173)
=================  ===============  ========  ========  ========  ========  ========  ========

With the weight of a known-time rollback formed ahead, buck_dcm keeps three gate events and two diode events with
its slope rows and loses one mixed event (GDG). These figures are from the schedule model. The event times of the
lean lane itself are not measured, because its bit-exact model does not exist.

Capacity
~~~~~~~~

The capacity tables are printed by ``build/model/lane_capacity --table``, without and with ``--optional``. Each
cell gives the events that a step of three scripted events resolves before its budget check cuts it, and in
parentheses the cycles that the same three events need without a deadline. An event is resolved when the first
consistent pass after it is accepted. ``G`` is three gate events, ``D`` three diode events and ``GDG`` gate, diode,
gate, without and with (``r``) one retry per event. ``d`` is the live monitors, ``c`` the monitors whose row
identity changes at each event, ``x`` the extended STATE rows and ``Idle`` the publish cycle of a step without
events, against a window of 89 cycles and a step that starts at the earliest cycle. The synthetic shapes take four
changed monitors an event and every STATE row extended. The test networks take the largest live, changed and
extended counts of one set or one event from the generator's rows (``tools/coefgen.py --sparse-dump``), and
bridge_rc's diode events are pairs. inverter_rl_dt500 runs the network of inverter_rl.

The capacity without the optional rows is listed in the following table.

=================  ==  =  ==  ==  ==  ====  ========  ========  ========  ========  ========  ========
Shape              n   m  d   c   x   Idle  G         D         GDG       G, r      D, r      GDG, r
=================  ==  =  ==  ==  ==  ====  ========  ========  ========  ========  ========  ========
states             2   4  12  4   2   31    2 (95)    1 (154)   1 (112)   1 (187)   0 (250)   1 (208)
states             3   4  12  4   3   33    2 (117)   1 (162)   1 (132)   0 (219)   0 (264)   0 (234)
states             4   4  12  4   4   33    2 (117)   1 (162)   1 (132)   0 (219)   0 (264)   0 (234)
states             5   4  12  4   5   35    1 (128)   1 (173)   1 (143)   0 (236)   0 (281)   0 (251)
states             6   4  12  4   6   35    1 (128)   1 (173)   1 (143)   0 (236)   0 (281)   0 (251)
states             7   4  12  4   7   37    1 (139)   1 (184)   1 (154)   0 (253)   0 (298)   0 (268)
states             8   4  12  4   8   37    1 (139)   1 (184)   1 (154)   0 (253)   0 (298)   0 (268)
states             9   4  12  4   9   39    1 (150)   0 (195)   1 (165)   0 (270)   0 (315)   0 (285)
states             10  4  12  4   10  39    1 (150)   0 (195)   1 (165)   0 (279)   0 (324)   0 (294)
states             11  4  12  4   11  42    1 (162)   0 (207)   1 (177)   0 (300)   0 (345)   0 (315)
states             12  4  12  4   12  42    1 (162)   0 (207)   1 (177)   0 (300)   0 (345)   0 (315)
update             13  4  12  4   13  47    0 (185)   0 (224)   0 (198)   0 (341)   0 (380)   0 (354)
full, m 1          12  1  12  4   12  41    1 (149)   0 (191)   1 (163)   0 (275)   0 (317)   0 (289)
full, d 4          12  4  4   4   12  42    1 (159)   0 (195)   1 (171)   0 (297)   0 (333)   0 (309)
full, d 8          12  4  8   4   12  42    1 (162)   0 (201)   1 (175)   0 (300)   0 (339)   0 (313)
full, c 1          12  4  12  1   12  42    1 (162)   0 (207)   1 (177)   0 (300)   0 (345)   0 (315)
full, c 12         12  4  12  12  12  42    0 (211)   0 (249)   0 (222)   0 (339)   0 (387)   0 (355)
n 8, d 8           8   4  8   4   8   36    1 (132)   1 (177)   1 (147)   0 (240)   0 (285)   0 (255)
n 4, d 4           4   2  4   2   4   27    3 (85)    1 (125)   2 (99)    1 (157)   1 (197)   1 (171)
buck_dcm           2   1  1   1   2   24    3 (72)    2 (107)   3 (84)    1 (129)   1 (164)   1 (141)
bridge_rc          2   1  4   4   2   24    3 (75)    1 (127)   2 (93)    1 (138)   1 (190)   1 (156)
inverter_rl        2   4  4   4   2   26    3 (80)    1 (125)   2 (96)    1 (158)   1 (201)   1 (173)
inverter_rl_dt500  2   4  4   4   2   26    3 (80)    1 (125)   2 (96)    1 (158)   1 (201)   1 (173)
full_size          12  4  8   8   12  42    1 (187)   0 (223)   1 (198)   0 (315)   0 (357)   0 (329)
twelve_monitors    12  4  12  12  12  42    0 (211)   0 (249)   0 (222)   0 (339)   0 (387)   0 (355)
=================  ==  =  ==  ==  ==  ====  ========  ========  ========  ========  ========  ========

The capacity with every optional row (extension words of the ``x`` extended rows, slope rows and a fresh row for
every live monitor at every event) is listed in the following table.

=================  ==  =  ==  ==  ==  ====  ========  ========  ========  ========  ========  ========
Shape              n   m  d   c   x   Idle  G         D         GDG       G, r      D, r      GDG, r
=================  ==  =  ==  ==  ==  ====  ========  ========  ========  ========  ========  ========
states             2   4  12  4   2   35    1 (124)   1 (178)   1 (142)   0 (234)   0 (286)   0 (252)
states             3   4  12  4   3   40    1 (183)   0 (206)   1 (189)   0 (303)   0 (326)   0 (309)
states             4   4  12  4   4   40    0 (186)   0 (210)   0 (192)   0 (309)   0 (333)   0 (315)
states             5   4  12  4   5   47    0 (214)   0 (231)   0 (218)   0 (349)   0 (366)   0 (353)
states             6   4  12  4   6   47    0 (217)   0 (234)   0 (221)   0 (352)   0 (369)   0 (356)
states             7   4  12  4   7   64    0 (274)   0 (288)   0 (278)   0 (445)   0 (459)   0 (449)
states             8   4  12  4   8   64    0 (277)   0 (291)   0 (281)   0 (448)   0 (462)   0 (452)
states             9   4  12  4   9   72    0 (312)   0 (316)   0 (312)   0 (501)   0 (505)   0 (501)
states             10  4  12  4   10  72    0 (309)   0 (319)   0 (312)   0 (498)   0 (508)   0 (501)
states             11  4  12  4   11  81    0 (345)   0 (346)   0 (345)   0 (552)   0 (553)   0 (552)
states             12  4  12  4   12  81    0 (348)   0 (349)   0 (348)   0 (555)   0 (556)   0 (555)
update             13  4  12  4   13  101   0 (416)   0 (416)   0 (416)   0 (677)   0 (677)   0 (677)
full, m 1          12  1  12  4   12  70    0 (292)   0 (311)   0 (298)   0 (469)   0 (488)   0 (475)
full, d 4          12  4  4   4   12  65    0 (284)   0 (284)   0 (284)   0 (443)   0 (443)   0 (443)
full, d 8          12  4  8   4   12  73    0 (316)   0 (317)   0 (316)   0 (499)   0 (500)   0 (499)
full, c 1          12  4  12  1   12  81    0 (348)   0 (349)   0 (348)   0 (555)   0 (556)   0 (555)
full, c 12         12  4  12  12  12  81    0 (348)   0 (349)   0 (348)   0 (555)   0 (556)   0 (555)
n 8, d 8           8   4  8   4   8   58    0 (253)   0 (267)   0 (257)   0 (406)   0 (420)   0 (410)
n 4, d 4           4   2  4   2   4   29    2 (110)   1 (146)   1 (121)   1 (185)   0 (221)   1 (196)
buck_dcm           2   1  1   1   2   25    3 (85)    2 (120)   2 (97)    1 (142)   1 (177)   1 (154)
bridge_rc          2   1  4   4   2   26    2 (98)    1 (142)   2 (111)   1 (167)   0 (211)   1 (180)
inverter_rl        2   4  4   4   2   27    2 (116)   1 (148)   1 (124)   1 (194)   0 (226)   1 (202)
inverter_rl_dt500  2   4  4   4   2   27    2 (116)   1 (148)   1 (124)   1 (194)   0 (226)   1 (202)
full_size          12  4  8   8   12  73    0 (316)   0 (317)   0 (316)   0 (499)   0 (500)   0 (499)
twelve_monitors    12  4  12  12  12  81    0 (348)   0 (349)   0 (348)   0 (555)   0 (556)   0 (555)
=================  ==  =  ==  ==  ==  ====  ========  ========  ========  ========  ========  ========

Without the optional rows the test networks resolve three gate events each, two diode events on buck_dcm and one on
bridge_rc and inverter_rl, and two or three of the mixed events. With one retry per event every test network
resolves one event. At full size the lane resolves one gate event (full_size) and no diode event, and
twelve_monitors, with twelve fresh rows at its gate event, resolves none. At 13 states no event fits. The optional
rows lower the capacity of most shapes, by one gate event on bridge_rc and inverter_rl and one mixed event on
buck_dcm, and make a 13-state step without events miss its window (101 cycles). The generator therefore keeps only
the rows that the event-time target needs (Rows of the test networks above).

The aims of the Grassbird HIL Architecture are met as listed in the following table. A step of 88 cycles is one
whose window pulse re-centres the counter.

=====================================  ===================================================  ========
Aim                                    Figure                                               State
=====================================  ===================================================  ========
Three events of the specification      three gate events on the test networks, two mixed    missed
per step, each with its retries        with the rows each keeps, none with a retry per
                                       event
Three events of any kind on the test   three gate events on each, diode events 2 on         missed
networks                               buck_dcm, 1 on bridge_rc and inverter_rl
One gate event every step at full      full_size in 87 cycles, so up to a start offset of   missed
size                                   2 (1 in a step of 88), none on twelve_monitors
                                       (95 cycles)
A diode event at full size where the   none, 101 cycles with eight fresh rows, 91 with      missed
chain can be shortened                 every monitor carried
=====================================  ===================================================  ========

Limits
~~~~~~

The schedule of one full-size gate event (``lane_capacity --step G8 --n 12 --m 4 --live 8``) is listed in the
following table, in the order of the first issue cycle. For the judgement the cycles are those of its compares.

=============  =======  =====  ====  ======
Stage          Segment  First  Last  Usable
=============  =======  =====  ====  ======
dense          0        1      10    18
change         0        15     22    33
finish         0        23     23    29
spec rollback  0        24     25    31
output         0        26     33    42
scrub          0        26     33    44
judge          0        30     33    36
test           0        34     34    40
end carry      0        35     35    41
dense          1        36     45    53
decision       0        40     40    40
fresh 1        1        46     53    63
change         1        54     61    72
finish         1        62     62    68
fresh 2        1        63     70    80
judge          1        69     80    83
output         1        71     78    87
scrub          1        71     78    89
test           1        79     79    85
end carry      1        80     80    86
decision       1        85     85    85
publish        1        87     87    87
=============  =======  =====  ====  ======

The array issues in 75 of the 79 cycles up to the last test. The first pass takes 18 cycles (dense and change
rounds), the held finish of the first segment 9, the event 36 (rollback 2, dense 10, two fresh rounds 16, change
8), the new segment's finish 9, and the tests and end carries 3 up to the last test. The array work is therefore
the limit of a full-size gate event, and its two fresh rounds are the largest part that the set decides. The test
of the first pass waits for the output round of the held finish (cycles 26 to 33). The finish of the gate segment
takes the cycle after the change round, so its output round follows the last fresh round at once, and the decision
(cycle 85) and the publish (87) are two cycles apart. A start offset of three cycles, or two in a step of 88,
leaves the step one cycle short. The estimate of 73 cycles for this event in the Grassbird HIL Architecture leaves
out the held finish of the first segment and the latencies between the rounds, the decision and the outputs.

A full-size diode event cannot start its rollback before its division ends, 10 cycles after the judgement of the
first pass (cycle 45 against 24 for the gate event), and the cycles in which a gate event runs its speculated pass
stay idle. The step then publishes in cycle 101 with eight changed monitors, and in cycle 91 when every monitor
keeps its row identity and is carried. Every diode event of the test networks pays the same chain of row latency,
judgement, division and local latency, 27 cycles on buck_dcm, which allows two diode events there. The tie test of
a pair on bridge_rc and the fresh rows of four changed monitors on inverter_rl add to it, which allows one.

The shortenings of the chain that were tried are listed below with what each gains. Two are taken into the note and
the model, and the others are kept out.

1. *Finish ahead of the last fresh round* (taken). The round program gives the finish the first cycle after
   ``dx``. The full-size gate event needs 87 cycles instead of 89 and fits up to a start offset of 2 instead of 0,
   and the full-size diode event needs 101 instead of 103. It adds no unit and no stage.
2. *Weight of a known-time rollback formed ahead* (taken). With slope rows buck_dcm keeps its third gate event,
   and every curved gate rollback or finish starts ``weight_latency`` cycles earlier. It adds two 17-bit registers.
3. *Fresh rows of two slots where the generator's bound allows* (``--fresh-slots 2``). A fresh row without its
   extension word keeps the full operand and an 18-bit coefficient, so its error is about ``t * 2**-(11 + sh)``,
   which meets ``2**-21`` only when ``sh >= 10 + log2(t)``, that is for rows whose scaled coefficients are all
   below about ``2**-7``. Six rows then share a round. The full-size gate event gains nothing, because its eight
   changed monitors still take two rounds, twelve_monitors gains its gate event (87 cycles), and no diode event
   is gained. The generator does not yet report which rows meet the bound, so the option is not the default.
4. *Fresh values of a speculated successor formed ahead* (``--successor-ahead``). The successor's fresh rows are
   formed on the segment's start operands before the rollback, and their values at the event need the successor's
   change rows on the old ``dx``, a further change round of 8 cycles at full size, and a carry. With every monitor
   carried the full-size gate event would need 78 cycles and the diode event 91, which bounds what forming the values
   ahead could save. The array is busy with the first pass and the held finish up to cycle 35, so the rounds formed
   ahead take cycles 36 to 59 and push the successor's dense round to cycle 70. The full-size gate event then needs
   111 cycles and twelve_monitors' 109, against 87 and 95, so it is not taken.
5. *Shorter divider and row path*. The divider of 5 cycles (radix 16) and the row path of 7 cycles (memory output
   straight into the operand register) are the estimates of attempt 2 in the Lane Alternatives section at the
   90 MHz solve clock. Neither was synthesized at the 120 MHz unit target, so they are not the model's costs.

The effect of shorter stages and of the shortenings is listed in the following table. The columns give the diode
events of the capacity table, the largest start offset at which the full_size gate event fits, and the publish
cycle of a full-size diode event without a deadline, with eight changed monitors and with none.

==========================  ========  =========  ===========  ============  =============  ============
Costs                       buck_dcm  bridge_rc  inverter_rl  full_size G,  full_size D,   full_size D,
                            D         D          D            offset        c = 8          c = 0
==========================  ========  =========  ===========  ============  =============  ============
present lane                2         1          1            2             101            91
divide 5                    2         2          2            2             97             87
row latency 7               2         2          2            4             98             87
divide 5, row latency 7     2         2          2            4             94             83
no finish gap               2         1          1            0             103            91
fresh rows of two slots     2         1          1            2             101            91
==========================  ========  =========  ===========  ============  =============  ============

Even with both estimates the test networks miss their third diode event and a full-size diode event fits only when
no monitor needs a fresh row, so the three-event requirement stays missed with this arithmetic.

Area
~~~~

The largest blocks of the lean lane were written as RTL (``rtl/lean/``) and synthesized and packed alone
(``make lean-blocks``, ``synth_ecp5 -nowidelut`` and ``nextpnr-ecp5 --pack-only``, commit 261d731, run record
Lean lane blocks under ``runs/ooc``). Their figures, with the row shifters at the two of this note, and the
estimates of the parts not built are listed in the following table. Rows marked *est.* are estimated from their
widths (a 2-input adder of ``b`` bits as ``b`` LUT4s of carry chain, a register bit as one flip-flop) or from the
present lane, and were not synthesized.

===============================================  =====  ==========  ==============  ==========  =====  ======
Block                                            Count  COMB each   COMB            FF          EBR    MULT18
===============================================  =====  ==========  ==============  ==========  =====  ======
Pair with operand selects and accumulator        12     388         4,656           3,192       24     24
Pair sum register, 41 bits                       12     0           0 est.          492 est.    --     --
Row shifter                                      2      658         1,316           498         --     --
Judgement unit                                   1      859         859             448         --     --
Divider, one radix-4 step a cycle                1      360         360             131         --     --
Buses                                            2      621         1,242           188         --     --
Scale of ``dx`` on a bus, 36 bits                2      110         220 est.        64 est.     --     --
Weight registers of known-time rollbacks         1      20          20 est.         34 est.     --     --
Source request hold counter                      1      15          15 est.         7 est.      --     --
Sequencer core with record buffer                1      1,900       1,900           537         2      --
Register port and readback                       1      600         600 est.        --          --     --
Judgement reads of ``y0`` and ``dy``             1      720         720 est.        --          --     --
Row identities, issue occupancy, glue            --     --          700 est.        --          1      --
Total at 12 states                                                  about 12,600    --          27     24
Adder tree of row 12, 13 states only             1      460         460 est.        514 est.    --     --
Budget                                                              7,000           --          27     24
===============================================  =====  ==========  ==============  ==========  =====  ======

The lean lane is therefore estimated at about 12,600 COMB, 1.8 times its budget and about 4,300 above the present
lane (8,301). The pairs take the largest share, because each pair carries the operand selects of the local
product groups (fraction or known time against its own row registers) and the row registers of both banks that
the present lane's quads do not have. The pair, judgement unit, row shifter and divider meet the 120 MHz unit
target out of context on seeds 1 to 3 (164.23, 202.18, 188.01 and 189.75 MHz at worst). A divider of two radix-4
steps a cycle reached only 96.02 MHz, so the divider is the one-step form that the stage costs assume.

The levers measured on copies of the blocks are one judgement stream in place of two (433 COMB, 12 cycles a
judgement in place of 6), no curvature register in the pair (432), the change gain taken out of the bus (322) and
fresh rows kept out of the dense round (288). All of them together leave about 11,100. The pair accumulator in
the DSP slice's ALU54B was packed by nextpnr in a trial design, but the static placer did not converge in 85
minutes, the heap placement did not route (a constant tie of the packer), no simulation model of the slice
exists here, and no ALU54B setting shifts one product by 18 or 2 bits as the local products need. The lean lane
as planned does not fit the lane's share of the image fill, so the image keeps the present lane until a lane
that fits is planned.

What was run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The schedule model, its runner and its tests were run (``tests/test_lane_schedule.py`` and
``tests/test_lane_schedule_lean_review.py``, which check steps worked by hand, the stage costs, the layout,
capacity, network-row, store and shorter-stage tables and the schedule above against the runner, each check seen
to fail on a changed cost or a changed cell, the sum-register rule, the restarted division, the boundary values
and the deadline sweep, also with ``--window 88``). The bit-exact model, the RTL, synthesis and timing of the lean
lane do not exist, so every cost is a design value taken from the present lane, the area table holds estimates
only, and the drift bound of the scaled ``dx`` is arithmetic that no long run has checked. The model takes records
as known at the step start, does not model record overflow, shoot-through records or invalid vectors, and counts a
consumed event like an accepted one. It takes the changed monitors of an event into the earliest fresh slots, the
start check from an idle step of the same shape, and the source engine as answering in the cycle after the request,
so the source request hold was not run against the engine. It holds every round to the sum-register rule against
the rounds scheduled before it, and does not model the extension round's words, which the read port takes with the
state rows. Its list scheduling gives the array to the group that is ready first and searches only the order of
the fresh rounds and the place of the finish, so a shorter stage can occasionally give a later publish.
