.. ============================================================================
.. alternatives.rst  Lane pipeline alternatives for the cycle budget
.. ============================================================================

Lane Alternatives
=================

The present lane (Lane Microarchitecture section) resolves two gate events on buck_dcm and one event on the other
test networks within the compute window of 80 solve cycles. Three events with one retry each need 185 to 248
cycles, and the event-time target of 99 % within one gate sample is met only on buck_dcm. Two further
microarchitectures were built as options of the bit-exact model and run on every test network. They exist in the
model only. No RTL, synthesis or place and route of either was made, so their resource and timing figures below
are estimates.

The options are ``--pipeline90`` (attempt 2) and ``--speculate`` (attempt 3) of the runner ``grassbird_model``
and of ``tools/accuracy.py``. Both options can be given together. Without them the model is the present lane,
bit and cycle exact against the lane RTL. Every option computes the same states, outputs and event times for
a step that is not cut, so only the cycle count and with it the cuts differ.

Lower bound
-----------

Any lane with one broadcast column a cycle needs ``w`` cycles to issue a pass, and the next pass can start only
when the decision that it depends on is made. For a retry, that decision is the flip vector, and its set comes
from the topology table. The stages between the address of the last column and the address of the first column
of the next pass are listed in the following table with the delays of the Project Trellis timing database for
speed grade 8 (slow corner) and about 1 ns for each routed net. One solve cycle is 11.1 ns.

===================  ======  ========================================================================
Stage                Cycles  Reason it cannot be removed
===================  ======  ========================================================================
Memory read          1       The 24 x 1024 x 18 coefficients need EBR. A DP16KD registers its address,
                             and its output follows the clock by 4.10 ns.
Multiply and         1       The MULT18X18D takes 3.05 ns from its input register to P, and a 41-bit
accumulate                   carry chain about 1.8 ns. With the 4.10 ns of the memory and two routed
                             nets they leave no margin in one cycle, so the coefficient is registered
                             at the multiplier.
Monitor compare      1       The fresh value combines three row sums (two 58-bit adds, 4.6 ns), and its
                             sign, the sign of ``y0 + dy`` and the band test follow. This cannot share
                             a cycle with the multiply and accumulate.
Decide               1       The flip vector or the winning candidate forms the new switch vector and
                             addresses the topology table (EBR). The table output drives the address of
                             the next pass directly, so the lookup ends in the next pass's first cycle.
===================  ======  ========================================================================

A pass therefore lasts at least ``w + 4`` cycles from its issue to the next issue. A diode event adds the
division and the rollback before the state columns of the next pass. A reciprocal by table and multiplier takes
at least two cycles, and the rollback (``g = round16(tau (65536 - tau))`` and then ``dx tau - ec g``) at least
two more. The ``m`` columns of ``du`` do not depend on ``tau`` and can be issued meanwhile, so an event adds at
least ``max(0, 4 - m)`` cycles. The outputs of the finish are linear in the row sums with the known remainder
``r = 65536 - t``, so they can be formed before the decision and publish one cycle after it. With every monitor
judged in parallel, three diode events with one retry each (seven passes) take at least

.. code-block:: text

   cycles >= 1 + 7 (w + 4) + 3 max(0, 4 - m) + 1

and with the monitor quads judged one a cycle, as in every lane of this section, ``7 (M - 1)`` more. The operand
width is ``w = n + 2m`` (Solver Lane section, operand vector). The bound for the test shapes is listed in the
following table.

=================  ===  ===  ===  ===  ======================  ======================  ===========
Shape              n    m    w    M    bound, monitors         bound, one quad         window
                                       in parallel             a cycle
=================  ===  ===  ===  ===  ======================  ======================  ===========
buck_dcm           2    1    4    1    67                      67                      80
bridge_rc          2    1    4    4    67                      88                      80
inverter_rl        2    4    10   4    100                     121                     80
=================  ===  ===  ===  ===  ======================  ======================  ===========

No single-issue pipeline meets three events with one retry each on inverter_rl at 90 MHz, because its seven passes
alone take 70 column cycles. A broadcast of one ``du`` column instead of four (``w = 7``) would give 79 with
parallel monitors, which is not the operand format of the lane. On bridge_rc the bound holds only with four
monitor units, about 5,000 LUTs more per lane than the shared one. Double-column issue needs two multipliers
per row and so at most 12 rows, and every test network has 16 to 24 rows, so it is not pursued.

Attempt 2, pipeline for the 90 MHz solve clock
----------------------------------------------

The present lane is registered for its out-of-context target of 120 MHz (8.3 ns), a third above the solve clock.
Attempt 2 keeps its units and its one shared monitor unit, and merges stages that fit in one 11.1 ns cycle. The
changes are listed in the following table, with the estimated path of each merged stage.

=========================  =======  ======  ==================================================================
Stage                      Present  90 MHz  Path of the merged stage
=========================  =======  ======  ==================================================================
Descriptor read            1        0       read on the second EBR port with column 0
Memory output and          2        1       EBR 4.10 + route 1.0 into the multiplier input register. The
operand form                                snapshot is read a cycle ahead, so the operand former works in
                                            parallel, and its register drives the role select (0.18) and
                                            the fanout (1.5), 5.2 ns
Product and accumulate     2        1       MULT18X18D 3.05 + route 1.0 + 41-bit add 1.8 + clear 0.2, 6.1 ns
Quad read and combine      2        1       6:1 select 1.6 + route 1.0 + two 58-bit adds 4.6, 7.6 ns
Rounding shift             2        1       three 4:1 levels 2.8 + 36-bit round 1.7 + saturation 0.4
                                            + route 1.5, 6.8 ns
Compare and judge          2        1       37-bit add 1.7 + band compare in parallel + two LUT levels
                                            + route 2.0, 5.7 ns
Table lookup to issue      3        2       EBR 4.10 + route 1.0 into the set register, 5.3 ns
Division                   9        5       two radix-4 steps per cycle, each three 38-bit subtracts 1.7
                                            + select 0.5 + route 0.8, 6.0 ns
Interpolator               9        4       find and read quad 3.5, select and shift 6.8, multiply and
                                            partial sums 6.1, rounded terms, difference and saturation 6.0 ns
=========================  =======  ======  ==================================================================

The slowest merged stage is estimated at 7.6 ns, which leaves 3.5 ns of the solve period for routing beyond the
estimate. The unit target of the lane must then drop from 120 MHz to about 100 MHz, so the margin that the other
units keep for the whole image is smaller for the lane. The model constants of attempt 2 are listed in the
following table against those of the present lane.

==================  =======  =========  ====================================================================
Constant            Present  Attempt 2  Change
==================  =======  =========  ====================================================================
pass_fixed          11       5          descriptor, three multiply stages and three monitor stages merged
divide              9        5          radix-16 division
retry_issue         3        2          table output not registered before the address
event_issue         7        3          interpolator 9 to 4 stages, first column read at issue
event_issue_wide    9        5          ``max(5, n + m - 3)``, four cycles shorter as the narrow case
finish              13       7          interpolator
cut_before_pass     15       9          interpolator
cut_retry           19       10         interpolator and reload
finish_multi        18       9          interpolator and reload
event_reload        5        2          reload of batch 0 three cycles shorter
reload              3        0          reload of batch 0 costs ``w``
==================  =======  =========  ====================================================================

Attempt 3, speculation on known times
-------------------------------------

Most events of the test networks happen at known times: a gate edge, whose sample time is in its record, and the
end of the step. Attempt 3 starts the work for such an event from the row sums, before the monitors of the pass
are judged, and keeps it when the judgement agrees. It can be built on either pipeline. The rules are as follows.

1. The ``du`` columns of a pass are broadcast first, then the states and then the sources. The ``du`` values
   are fixed for the window, so the pass after a diode event issues ``m`` cycles earlier, but never earlier
   than a retry pass (``max(retry_issue, E - m)`` after DECIDE).
2. When the set has one batch, fewer than three events have been accepted and a record is pending, the
   interpolator starts the rollback to the edge as soon as the state sums are final, and the pass of the new
   vector at the edge issues ``w + max(c0, S + L - c0 - m)`` cycles after the pass at ``t``. A pass issued in
   ``c`` reads its first column in ``c + c0`` and its final row sums in ``c + w + S``, and an interpolator item
   issued in ``I`` feeds the column read in ``I + L`` (``c0 = 1``, ``S = 5``, ``L = 9`` in the present pipeline,
   and ``0``, ``2``, ``4`` in attempt 2). Its budget is checked at its issue.
3. The pass is kept when the pass at ``t`` is consistent and the record wins. A crossing monitor is then tested
   for ``|y0| 65536 < tau_g |dy|`` on the interpolator, which is the exact condition for ``tau < tau_g``, and
   the divider runs only when a monitor crosses before the edge. Otherwise the pass is dropped at DECIDE, and the
   retry or diode event follows at its own time. A kept pass decides no earlier than one cycle after the pass
   it was issued from.
4. Without a pending record, or after three events, the interpolator forms the finish instead. A step with no
   candidate, or one cut for a fourth event, publishes in ``max(D + 1, c + w + S + n + finish + 1)`` for a pass
   issued in ``c`` that decides in ``D``. Crossings after the step end are cleared by the same test against
   ``r``, and after three events no division is made.
5. The budget check before a pass issued in ``c`` cuts the step when the publish of that pass with ``Q`` monitor
   quads, no division and this finish exceeds CYCLE_BUDGET.

The monitor unit and the interpolator both read row sums while a speculative pass accumulates, so attempt 3 needs
a register for every row sum (984 flip-flops) and a second quad read port for the interpolator. The sign test
needs the sum ``y0 2**16 + dy tau`` before rounding from the interpolator, which it forms already for a source
item. Cut steps and sets of more than one batch follow the rules of the pipeline beneath.

Events per step
---------------

A step with three gate events costs ``1 + 4P + 3E + F`` in the present lane, where the pass ``P`` and the event
``E`` dominate. The cycles of the test shapes against the window of 80 cycles are listed in the following tables
(``grassbird_model --events-table --case build/cases/<case>`` with the options of each attempt, and ``--n 2 --m 1
--live 2 --outputs 2`` for the bridge with two live monitors). The diode column counts three diode events, each
with one division and one retry. Gates and diodes give the events that the budget check lets through.

The present lane is listed in the following table.

=====================  ====  ========  ======  =======  ==============  =========  =====  ======
Shape                  pass  no event  1 gate  3 gate   3 diode, retry  shortfall  gates  diodes
=====================  ====  ========  ======  =======  ==============  =========  =====  ======
buck_dcm               16    32        55      101      185             105        2      0
bridge_rc, 2 live      17    33        57      105      192             112        1      0
bridge_rc, 4 live      19    35        61      113      206             126        1      0
inverter_rl            25    41        73      137      248             168        1      0
=====================  ====  ========  ======  =======  ==============  =========  =====  ======

Attempt 2 is listed in the following table.

=====================  ====  ========  ======  =======  ==============  =========  =====  ======
Shape                  pass  no event  1 gate  3 gate   3 diode, retry  shortfall  gates  diodes
=====================  ====  ========  ======  =======  ==============  =========  =====  ======
buck_dcm               10    20        33      59       110             30         4      2
bridge_rc, 2 live      11    21        35      63       117             37         4      1
bridge_rc, 4 live      13    23        39      71       131             51         3      1
inverter_rl            19    29        51      95       173             93         2      1
=====================  ====  ========  ======  =======  ==============  =========  =====  ======

Attempt 3 on the present pipeline is listed in the following table.

=====================  ====  ========  ======  =======  ==============  =========  =====  ======
Shape                  pass  no event  1 gate  3 gate   3 diode, retry  shortfall  gates  diodes
=====================  ====  ========  ======  =======  ==============  =========  =====  ======
buck_dcm               16    26        42      74       176             96         3      1
bridge_rc, 2 live      17    26        42      74       182             102        3      1
bridge_rc, 4 live      19    26        42      74       194             114        3      0
inverter_rl            25    32        51      89       227             147        2      0
=====================  ====  ========  ======  =======  ==============  =========  =====  ======

Attempt 3 on the pipeline of attempt 2 is listed in the following table.

=====================  ====  ========  ======  =======  ==============  =========  =====  ======
Shape                  pass  no event  1 gate  3 gate   3 diode, retry  shortfall  gates  diodes
=====================  ====  ========  ======  =======  ==============  =========  =====  ======
buck_dcm               10    17        26      44       104             24         7      2
bridge_rc, 2 live      11    17        26      44       110             30         7      2
bridge_rc, 4 live      13    17        26      44       122             42         7      1
inverter_rl            19    23        35      59       164             84         4      1
=====================  ====  ========  ======  =======  ==============  =========  =====  ======

Attempt 3 on the pipeline of attempt 2 fits three gate events on every test shape, with 21 cycles to spare on
inverter_rl. Three diode events with one retry each fit on none. The speculation does not shorten a diode event,
whose time is known only after the division. buck_dcm still lacks 24 cycles, and its lower bound leaves only 13
cycles of the window, so every stage of a pass and of an event would have to reach its bound.

Event-time accuracy
-------------------

Each attempt was run over 100,000 windows (100 ms) of every test network with ``python3 tools/accuracy.py
--windows 100000 [--pipeline90] [--speculate]``. The share of reference transitions within one gate sample
(6.667 ns) against the reference with sampled edges is listed in the following table, with the misses after it.

=================  ================  ================  ================  ==================
Case               Present           Attempt 2         Attempt 3         Attempts 2 and 3
=================  ================  ================  ================  ==================
buck_dcm           99.293 % (282)    100.000 % (0)     99.388 % (244)    100.000 % (0)
inverter_rl        97.025 % (859)    99.934 % (19)     99.816 % (53)     99.948 % (15)
inverter_rl_dt500  73.782 % (7,566)  98.794 % (348)    98.773 % (354)    99.588 % (119)
bridge_rc          7.500 % (37)      17.500 % (33)     7.500 % (37)      17.500 % (33)
=================  ================  ================  ================  ==================

The misses by kind (B boundary application after a cut, D diode event) and the cut steps by cause are listed in
the following table. No run had a G miss or an unmatched transition except the present lane (4, 10 and 35
unmatched, 3 G on inverter_rl_dt500).

=================  ====================  ==================  ==================  ==================
Case               Present               Attempt 2           Attempt 3           Attempts 2 and 3
                   B / D, cuts           B / D, cuts         B / D, cuts         B / D, cuts
=================  ====================  ==================  ==================  ==================
buck_dcm           4 / 274, 3 C          0 / 0, none         2 / 242, 1 C        0 / 0, none
inverter_rl        781 / 68, 593 C       0 / 19, 8 C         15 / 38, 15 C       0 / 15, 4 C
inverter_rl_dt500  7,478 / 50, 4,909 C   285 / 63, 158 C     291 / 63, 164 C     58 / 61, 39 F
bridge_rc          0 / 37, 10 C          0 / 33, none        0 / 37, 10 C        0 / 33, none
=================  ====================  ==================  ==================  ==================

C counts CYCLES cuts and F counts FOURTH cuts.

Against the reference with exact edge times, buck_dcm reaches 93.602 % with attempt 2 and with both attempts,
because the converter amplifies the sample resolution of the gate inputs in its diode turn-off times. This is the
contradiction between the two figures of the specification that the present lane already records, and no solver
change affects it. The other cases are within 0.2 % of their sampled-edge figures.

Causes of the remaining misses
------------------------------

**Fourth event.** With both attempts every cut on inverter_rl_dt500 is a FOURTH cut. Its 39 windows hold four
gate records, when two legs commutate with 500 ns of dead time in one window, and the fourth record is applied at
the boundary (58 B misses) and moves 61 later zero-current turn-offs. The float lane without a budget gives the
same figure (99.595 %, 117 misses), so this is the requirement's own limit of three events and the case passes.

**Three events with a diode.** The 4 CYCLES cuts left on inverter_rl are steps with three events, the first a
zero-current diode turn-off, whose pass after the event the speculation cannot start early. The third event is
accepted at its lookup and its pass does not fit, which leaves 15 D misses.

**Fixed-point state of the bridge.** bridge_rc has no cut and no retry with attempt 2, and every diode of the
bridge still turns on or off 7 to 17 ns late (``13779.583937 us switch 2 -> 1 error +12.041 ns``). At window
13,779 the model's event falls at ``t16`` 39,058 and the float lane's at 38,269. The capacitor voltage of the
model ends each charging interval 0.5 to 0.9 mV (about ``2**-20`` of its 500 V full scale) above that of the float
lane, which runs the same algorithm in double precision on the exact rows (301.557869 V against 301.557335 V after
window 13,778). The diode voltage then moves by about 45 mV/us, so this error is 12 ns. It comes from the 18-bit
operands and coefficients of the state rows, not from the cycle budget, and no pipeline change removes it. With
only 40 transitions in 100 ms, bridge_rc meets 99 % only without a single miss. Its fix belongs to the row
arithmetic (for example the three-partial-product form of the fresh monitor rows for the STATE rows), which was
not tried.

Cost
----

The resource changes per lane are estimated in the following table. They are not synthesized. Each COMB counts
six times in the image, which routes at the present size only with router1 and in about three hours.

==============================  ===================  ===========  ==========  ===========================
Change                          COMB                 FF           MULT18      Clock
==============================  ===================  ===========  ==========  ===========================
Attempt 2, radix-16 divider     about +300           --           0           unit target about 100 MHz
Attempt 2, merged stages        about +50            about -300   0           worst stage 7.6 ns estimated
Attempt 3, quad read port       about +450           about +170   0           as the pipeline beneath
Attempt 3, row-sum registers    --                   +984         0
Attempt 3, sequencer            about +250           about +60    0
==============================  ===================  ===========  ==========  ===========================

Both attempts together add about 1,050 COMB to a lane of 10,385, about 6,300 in the image, and no multiplier or
EBR.

Conclusion
----------

Attempt 3 on the pipeline of attempt 2 is the best of the three attempts. It meets 99 % within one gate sample on
buck_dcm (100.000 %), inverter_rl (99.948 %) and inverter_rl_dt500 (99.588 %) against the reference with sampled
edges, and fails on bridge_rc (17.500 %), where the misses come from the fixed-point state and not from the cycle
budget. No attempt meets three events with one retry each within 80 cycles on any test network. The best figures
are 104 cycles on buck_dcm, 122 on bridge_rc and 164 on inverter_rl, against lower bounds of 67, 88 and 121 with
one monitor quad judged a cycle. On inverter_rl the target is out of reach for any single-issue pipeline at 90 MHz
(at least 100 cycles). The three-events target therefore stays a known issue with these figures and causes. Both
attempts exist only in the bit-exact model, and the lane RTL implements the present lane.

Revised lane
------------

The revised lane was the second plan for the solver lane. It kept the 24 multipliers in 12 pairs on the two-column
broadcast, stored only the state increment dense and took slope, monitor and output rows as sparse
continuous-time rows on later rounds. Every live monitor had its own judgement unit, every state its own rollback
adder, and the rollback followed the parabola of the slope rows at every event. It was designed and reviewed in the
schedule model only and was withdrawn for the lean lane (Lean Lane section), because it resolved no event at full
size and its logic did not fit the lane's share of the device. Its schedule stays in the model
(``build/model/lane_capacity --lane revised``), and the figures below are reproduced by it.

Revised lane capacity
~~~~~~~~~~~~~~~~~~~~~

The capacity of the revised lane is listed in the following table, printed by ``lane_capacity --lane revised
--table`` (schedule of commit 2b5d318, unchanged since). Each cell gives the events that a step of three scripted
events resolves before its budget check cuts it, and in parentheses the cycles that the same three events need
without a deadline. ``G`` is three gate events, ``D`` three diode events and ``GDG`` gate, diode, gate, without and
with (``r``) one retry per event. ``d`` is the live monitors, ``c`` the monitors whose row identity changes at each
event, ``x`` the extended STATE rows and ``Idle`` the publish cycle of a step without events, against a window of
89 cycles. The revised lane counted an event when it was taken.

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

The test networks resolved three gate events each, three diode events on buck_dcm and two on bridge_rc and
inverter_rl, and the full_size and twelve_monitors networks resolved no event. A full-size diode event issued the
dense round (10 cycles), the extension round (10), the change round (8), the slope round (8), two fresh rounds (16)
and the rollback (3), 55 issue cycles before any latency. With 36 issue cycles for the first pass and 11 for the
finish, a step with one such event issued ``36 + 55 + 11 = 102`` cycles against 89.

Revised lane arrays
~~~~~~~~~~~~~~~~~~~

Packed sparse rows (``--packing 2``) and a four-column broadcast (``--columns 4``) were modelled on the same
multipliers and EBRs. The figures are listed in the following table. Idle and the cycles an event adds to it come
from ``lane_capacity --lane revised --step`` with ``--window 1000`` (``G8`` and ``D8`` on full_size, ``P4`` on
bridge_rc), and the events from ``lane_capacity --lane revised --table`` with the same options, summed over its 24
shapes.

=========================  ==========  =====  ===========  ============  ====================  =======  ======
Array                      Extra COMB  Idle   full_size,   twelve_mon,   buck, bridge,         Events,  Taken
                                              gate, diode  gate, diode   inverter, diode       total
=========================  ==========  =====  ===========  ============  ====================  =======  ======
Two columns                0           59     70, 70       78, 78        20, 24, 24            83       yes
Two columns, packed        1,900       59     57, 57       58, 58        20, 25, 25            82       no
Four columns               2,200       57     69, 69       77, 77        21, 24, 23            88       no
Four columns, packed       4,100       46     49, 59       53, 63        21, 23, 25            115      no
=========================  ==========  =====  ===========  ============  ====================  =======  ======

None of them resolved an event on the full-size networks, and each added logic, so the two-column broadcast was
kept.

Revised lane area
~~~~~~~~~~~~~~~~~

The revised lane was estimated stage by stage from ECP5 primitives at about 18,700 COMB a lane (18,732), with 27
EBRs and 24 multipliers, against a share of 7,000 COMB. Six lanes would have needed about 112,000 COMB of the
83,640 of the device. The largest parts were the twelve monitor units (4,320), the operand selects (3,024), the
sequencer (2,000) and the rollback adders (1,848), which are the units built once per monitor or once per state.
Only the row shifter (407 COMB) and a radix-16 divider step (552) were synthesized alone, with yosys
``synth_ecp5 -nowidelut``, and no part of the revised lane was built.

Extended state rows
-------------------

The misses of bridge_rc that attempts 2 and 3 leave come from the 18-bit words of the STATE rows, and no
generator change removes them. STATE rows in the three-product form of the fresh monitor rows do, and they were
built as an option of the generator and of the bit-exact model (``--state-rows extended`` and
``--extended-state``). No RTL, synthesis or place and route of them was made, so their cost below is an estimate.

Cause
~~~~~

The float lane takes each part of the lane's fixed-point arithmetic alone with ``--fixed`` (Network Description
and Coefficient Generator section, floating-point lane). Its runs over 100,000 windows of bridge_rc against the
reference with sampled edges are listed in the following table. With every part taken it gives the events of the
bit-exact model with ``--pipeline90`` digit for digit, because that run has no cut.

=========================================  ==========  ===================  ===================
Parts taken in fixed point                 Within      Turn-on error (ns)   Turn-off error (ns)
=========================================  ==========  ===================  ===================
none                                       40 of 40    -0.05 to +0.06       -0.07 to +0.01
STATE and CURV words                       4 of 40     -1.27 to +12.21      +5.93 to +15.46
STATE and CURV operands, 18 bits           40 of 40    -1.97 to +1.34       -2.55 to +5.41
monitor rows                               40 of 40    -0.21 to +0.03       -0.08 to +0.07
output rows                                40 of 40    -0.05 to +0.06       -0.07 to +0.01
storage, rollback and finish rounding      40 of 40    -0.05 to +0.04       -0.07 to 0.00
times in ``2**-16`` of a step              40 of 40    -0.05 to +0.04       -0.07 to -0.01
sources of the scenario generator          40 of 40    -0.03 to +0.06       -0.07 to +0.02
all but the STATE and CURV words           40 of 40    -1.93 to +1.19       -2.40 to +5.47
all                                        7 of 40     -1.29 to +12.04      +6.63 to +16.97
=========================================  ==========  ===================  ===================

The words alone leave a bias. The capacitor voltage ends every charging interval 0.64 to 0.87 mV above that of
the float lane, with the same sign in all ten half-cycles, and the error of the inductor current grows through an
interval (-0.05 mA at window 14,000, -0.46 mA at 15,000 and -0.58 mA at 16,000, between the turn-on at window
13,779 and the turn-off at 16,223). The 18-bit operands alone give a random walk. Their capacitor error at the
turn-offs lies between -0.12 and +0.08 mV with both signs, and their current error changes sign within an
interval (+0.08 mA at window 14,500, -0.20 mA at 16,000). A diode turns off at zero current while the current
falls by about 37 mA/us, so 0.2 mA moves it by 5.4 ns, and it turns on near the peak while its voltage rises by
about 45 mV/us.

A diagnosis script over the float lane (not in the repository) took the words of single rows and columns alone.
Only the STATE rows of the two charging sets (d1 and d4 on, or d2 and d3) matter. Their words alone place 4 of 40
events within one sample. The words of the set with every diode off alone place all 40, with the turn-ons 1.3 to
3.5 ns early, and the CURV rows alone move no event by more than 0.01 ns. The STATE rows of the set with d1 and d4
on are listed in the following table in scaled units, with the written word, its rounding error in LSBs of the row
and the events within one sample when that column of both charging sets alone is taken in fixed point.

==========  ======  ================  =========  ===========  ==========
Row         Column  Coefficient       Word       Error (LSB)  Within
==========  ======  ================  =========  ===========  ==========
iL, sh 14   iL      -1.510264e-4      -2,534     -0.197       36 of 40
iL, sh 14   vC      -4.997072e-3      -83,837    -0.050       40 of 40
iL, sh 14   vs      +4.999623e-3      +83,880    +0.240       20 of 40
iL, sh 14   du      +9.765135e-6      +164       +0.168       40 of 40
vC, sh 18   iL      +4.252827e-4      +114,161   +0.047       40 of 40
vC, sh 18   vC      -2.232844e-5      -5,994     -0.256       38 of 40
vC, sh 18   vs      +1.063237e-6      +285       -0.411       20 of 40
vC, sh 18   du      +1.384443e-9      0          -0.372       40 of 40
==========  ======  ================  =========  ===========  ==========

In the inductor row the source and the capacitor voltage nearly cancel, because the inductor sees a few volts of
300 V. Their words err by 0.19 LSB together, which at 300 V and 10 A makes the row 0.58 uA a step too large
(200 LSBs, a unit test of the generator). Over the 2,700 steps of a charging interval that is about 1.6 mA before
the capacitor feeds it back. In the capacitor row the inductor current sets the shift, so the capacitor and source
columns keep 13 and 9 significant bits. Diagnosis runs with wider words show what the rows need. Two more bits put
every event within one sample, but with 18-bit operands events still move by up to 5.5 ns. Four more bits with
35-bit operands leave 0.45 ns, and the 27-bit words and 35-bit operands of the fresh monitor form leave 0.06 ns.

Generator changes
~~~~~~~~~~~~~~~~~

The changes that need no RTL were judged as listed in the following table. The full scales were run with every part
of the fixed-point arithmetic taken, and the other figures come from the diagnosis script with the words alone.

================================  ===================================================================================
Change                            Result
================================  ===================================================================================
Full scales of iL and vC          50, 100 and 200 A with 400, 500 and 1,000 V place at best 24 of 40 (100 A,
                                  1,000 V), and 25 A saturates the inductor current (28.75 A in the first
                                  interval). Scaling moves the bias but does not remove it.
Rounding                          Every word is already rounded to nearest. The two cancelling words of the inductor
                                  row sum to 43 against 42.81, the nearest integer, so no choice of floor and
                                  ceiling helps there, and that row alone places 22 of 40.
Splitting a dominant term         Only a source can be split, onto a second source at ``2**-8`` of its amplitude,
                                  for two more columns a pass. Exact source columns with 18-bit state columns place
                                  26 of 40.
Shift                             The generator takes the largest shift already, and the dominant column sets it.
State order                       bridge_rc removes no state, and the order does not change which columns share a
                                  row.
================================  ===================================================================================

Extended form
~~~~~~~~~~~~~

An extended STATE row is formed as a fresh monitor value (Solver Lane section, row arithmetic), from its main words
on the floor form of the operand, the same words on its low form and 9-bit extensions on the floor form. The
generator writes the main words in columns 0 to ``w - 1`` of the STATE memory and again in columns 16 to
``15 + w``, the extensions in columns 16 to ``15 + w`` of the CURV memory beside it, and sets bit 4 of the STATE
descriptor. Every other word of the image stays as it was. After the ``w`` columns of a pass the sequencer
broadcasts ``w`` more columns at addresses ``16 + j``, in which the STATE multiplier takes the low form and the
CURV multiplier the floor form, each into a shadow accumulator of its own. One adder then combines the three sums
of each state into a slope register, a state a cycle, as the monitor unit combines a fresh value, and the
interpolator takes the slope of a state from that register. No quad, multiplier or EBR is added, and every set
keeps its batches. The form needs ``w <= 15``, which every test network but full_size (``w = 20``) meets, and the
generator refuses it otherwise. The present lane ignores bit 4 and runs an extended image with the main words on
the rounded operand.

The slopes are ready ``w + n`` cycles after the row sums. The model lets the interpolator wait when they come
after DECIDE, which is ``max(0, w + n - M - 6)`` cycles in the present pipeline and ``max(0, w + n - M - 3)`` in
that of attempt 2. That is none on bridge_rc, none and 2 cycles on buck_dcm and 2 and 5 cycles on inverter_rl.
With speculation the interpolator starts ``w + n`` cycles later. A retry pass issues no earlier than the end of
the second group of columns, which no test shape reaches. The events table of the runner leaves these costs out.

Two earlier forms were run and not kept. Each state in a quad of its own (STATE, low, extension and CURV) gives
bridge_rc and inverter_rl seven quads and two batches, and with attempts 2 and 3 bridge_rc then placed 2 of 40
events within one sample. Combining the sums in an interpolator stage of its own cost a cycle at every event and
finish, and on the present pipeline bridge_rc fell from 3 to 2 of 40.

Results
~~~~~~~

Each configuration was run over 100,000 windows with ``python3 tools/accuracy.py --windows 100000`` and the options
named, with extended rows on bridge_rc alone (``--extended-state bridge_rc``) or on every network that fits
(``--extended-state all``). The share of reference transitions within one gate sample against the reference with
sampled edges is listed in the following table, with the misses after it.

=================  ================  ================  ================  ================  ================
Case               Present           Present,          Attempts 2 and 3  Attempts 2 and    Attempts 2 and
                                     extended                            3, extended       3, extended
                                     bridge_rc                           bridge_rc         all
=================  ================  ================  ================  ================  ================
buck_dcm           99.293 % (282)    99.293 % (282)    100.000 % (0)     100.000 % (0)     100.000 % (0)
inverter_rl        97.025 % (859)    97.025 % (859)    99.948 % (15)     99.948 % (15)     99.952 % (14)
inverter_rl_dt500  73.782 % (7,566)  73.782 % (7,566)  99.588 % (119)    99.588 % (119)    98.794 % (348)
bridge_rc          7.500 % (37)      75.000 % (10)     17.500 % (33)     100.000 % (0)     100.000 % (0)
inverter_rl_start  95.667 % (1,237)  95.667 % (1,237)  99.264 % (210)    99.264 % (210)    99.282 % (205)
full_size          0.187 % (12,828)  0.187 % (12,828)  0.187 % (12,828)  0.187 % (12,828)  0.187 % (12,828)
=================  ================  ================  ================  ================  ================

With attempts 2 and 3 and extended rows on bridge_rc every event of the bridge falls within 0.24 ns of the
reference, and all four networks of the requirement meet 99 % against sampled edges. Against exact edges only
buck_dcm misses (93.602 %), which is the recorded contradiction between the two figures of the specification. On
the present pipeline the bridge keeps its 10 CYCLES cuts after each pair turn-on, and their 10 misses remain.
Extended rows on the inverters cost cycles on the pipeline of attempt 2, where their slopes come 5 cycles after
DECIDE, and inverter_rl_dt500 then loses 158 steps to CYCLES cuts (98.794 %). Extended rows therefore belong only
to the images that need them, which the generator decides per image. Without a cycle budget
(``--cycle-budget 255 --extended-state all``) every network but full_size comes within 0.04 % of the float lane's
figures, and bridge_rc gives 100.000 % against 17.500 % with its plain rows. full_size has no extended image and is unchanged.

Cost
~~~~

The resource changes per lane are estimated in the following table for extended rows on state quads 0 and 1 (up
to four states). They are not synthesized. Each further state quad adds about 170 COMB and 280 FF.

=========================================  ============  ============  ==========  ==========
Change                                     COMB          FF            MULT18      EBR
=========================================  ============  ============  ==========  ==========
Eight shadow accumulators (39 and 31 bit)  about +290    +280          0           0
Combine adder and four 58-bit slopes       about +120    +232          0           0
Interpolator slope select                  about +60     --            0           0
Second column group, operand form select   about +60     about +10     0           0
=========================================  ============  ============  ==========  ==========

That is about 530 COMB and 520 FF per lane, about 3,200 COMB in the image, which routes at the present size only
with router1 and in about three hours. The shadow accumulators repeat the path of the main ones, and the combine adder works on registered sums
with a whole cycle, so no new critical path is expected.

With extended rows on bridge_rc and attempts 2 and 3, the event-time target is met on all four networks of the
requirement against sampled edges, at about 1,580 COMB per lane for the three changes together. None of them
exists in RTL, and the lane RTL implements the present lane.
