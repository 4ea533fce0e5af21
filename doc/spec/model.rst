.. ============================================================================
.. model.rst  Bit-exact lane model, runner and cycle count
.. ============================================================================

Bit-Exact Model
===============

The bit-exact model is a C++17 library that computes every lane quantity as the Solver Lane section specifies
and counts the solve cycles of every step by the cycle table of the Lane Microarchitecture section. It holds the
lane registers and memories, so a coefficient image is loaded into it by the same register writes that the host
makes, and every descriptor, coefficient and table entry is decoded as the lane decodes it. The command-line
runner, the lane testbench and the top-level testbench use the same library. It is built with g++ at ``-O2``
without machine-specific options, and products wider than 64 bits are formed in 128-bit integers.

Computation
-----------

A step starts when the lane takes the window token. The model buffers the edge records of the window (16 at
most, later ones are counted in OVERFLOW), takes ``u0`` and ``du`` from the source generator, and runs the step
algorithm of the Solver Lane section. Each pass evaluates the STATE, CURV, KROW, OUT and KOUT rows on the rounded
operands and every fresh monitor from its three partial products, with ``du`` broadcast as ``sat36(du * 2**8)``.
The consistency check, the detection with its exact division and tie rules, the parabolic rollback, the switch
update through the gate map and hints, the table lookup, the three-event and retry limits, the invalid-vector
and shoot-through faults and the finish follow that section and the decisions of the Lane Microarchitecture
section. A gate record applies the masks of the transistors it switches, and a crossing diode applies its own
on mask when it turns on and its own off mask when it turns off. After a cut, the last kept record of the window
is applied at the boundary.

The source generator interpolates the quarter-wave table ``S[i]`` and gives ``u(k)`` for step ``k``, counted
from the first step after RUN. The DAC word of a channel is formed from the upper 18 bits of its output as the
Outputs section specifies. Gate waveforms are turned into edge records by the sampler rule, an edge at ``t_ps``
being first seen at sample ``ceil(3 t_ps / 20000)``. Changes within one sample form one record, a record is
written only when the sampled vector differs from the previous sample, and its shoot-through flag is set when
both gates of a leg are on.

Interfaces
----------

The library is declared in ``model/grassbird_model.h``. Its parts are listed in the following table.

==========================  ===================================================================================
Part                        Use
==========================  ===================================================================================
``Lane``                    ``write`` and ``read`` at lane register offsets return the register port status,
                            ``push`` takes one 18-bit FIFO word and returns the step result at a token, with
                            the start offset ``s`` of that step as an optional argument (0 by default)
``SourceGenerator``         registers of one lane's four sources, ``sample(k)`` gives ``u0`` and ``du``
``StepResult``              window, start offset, events, retries, cut cause, cycles, switch vector and set,
                            outputs, states and the switch changes of the step
``load_image``              applies an image file's writes to a lane and its sources, stops at a refused write
``sample_gates``            edge records of every window from a gate waveform and the legs
``dac_word``                DAC code of one output for a gain and offset
``CycleCosts``              the stage costs of the cycle table
``lane_costs``              the costs of the present lane or of an alternative of the Lane Alternatives section
``event_budget``            cycles of the first pass, events, retries and finish for a shape
``scripted_cycles``         cycle count of one step of one batch from a list of pass outcomes
==========================  ===================================================================================

The runner ``build/model/grassbird_model`` takes the options listed in the following table.

=========================  ===========================================================================
Option                     Meaning
=========================  ===========================================================================
``--case DIR``             case folder with ``image.txt``, ``meta.json`` and ``gates.txt``
``--windows N``            number of windows simulated from window 0
``--out DIR``              folder for ``events.txt``, ``steps.txt``, ``dac.txt`` and ``counters.txt``
``--lane L``               lane whose DAC channels carry the outputs, 0 by default
``--cycle-budget C``       overrides the CYCLE_BUDGET field of the image's SHAPE write
``--events-table``         prints the events-per-step table for ``--case``, for ``--n``, ``--m``,
                           ``--live`` and ``--outputs``, or for every shape
``--pipeline90``           costs of the pipeline for the 90 MHz solve clock (Lane Alternatives)
``--speculate``            speculation on known times (Lane Alternatives), with either pipeline
=========================  ===========================================================================

The runner reads only the ``legs`` list of the metadata. An image line that does not parse, a refused write or
an unsorted gate waveform stops it with the file and line. Image contents that the lane would use in an
unexpected way (a monitor quad out of order, a row outside its quad kind, a duplicate row) are printed as
warnings, and the run goes on as the lane would. It runs 100,000 windows of a test network in about one second.

The output files carry one line per window or per switch change, as listed in the following table.

=================  ===================================================================================
File               Line
=================  ===================================================================================
``events.txt``     ``window t16 switch state kind``, one per switch bit changed by an accepted segment
``steps.txt``      ``window events retries cut cycles vector out0..out3 x0..x(n-1)``
``dac.txt``        ``window`` and the 24 DAC words in hex
``counters.txt``   ``name value`` for every lane counter, then FAULT and FAULT_CAUSE
=================  ===================================================================================

A switch change is listed when a segment is accepted, against the vector of the previous accepted segment, with
the kind of the event it belongs to (``G`` gate record, ``D`` diode crossing). Consistency flips carry the kind
of their event, and flips at the start of a step without an event are listed as ``D`` at ``t16 = 0``. A vector
applied at the boundary after a cut is listed as ``B`` at ``t16 = 0`` of the next window, when that step accepts
it. The vector of ``steps.txt`` is SWITCH_VECTOR after the step, so it includes a boundary application, and the
event count includes an event accepted at its lookup whose pass was then cut.

Cycle accounting
----------------

The model counts every step from cycle 1, the cycle after the source answer, to the publish cycle, which is the
value of CYCLES_LAST. The constants of ``CycleCosts`` are listed in the following table, with ``w`` the operand
width, ``n`` the states, ``m`` the sources, ``M`` the monitor quads of a batch, ``C`` its crossing monitors and
``D`` the DECIDE cycle of a pass.

========================  =====  ===========================================================================
Constant                  Value  Use
========================  =====  ===========================================================================
``pass_fixed``            11     each batch of a pass costs ``w + M + 11``
``divide``                9      per crossing monitor of a batch that divides
``retry_issue``           3      a retry pass is issued in ``D + 3``
``event_issue``           7      the pass after an event is issued in ``D + 7`` when ``n + m <= 6``
``event_issue_wide``      9      otherwise in ``D + max(9, n + m + 1)``
``event_narrow``          6      the largest ``n + m`` with the short event delay
``event_reload``          5      with more batches an event issues its pass ``w + 5`` cycles later
``finish``                13     publish in ``D + n + 13``, one batch
``finish_multi``          18     publish in ``D + w + n + 18``, more batches
``cut_before_pass``       15     publish ``n + 15`` after the cycle the cut pass would have issued in
``cut_retry``             19     publish in ``D + w + n + 19`` for the retry limit
``reload``                3      a reload of batch 0 adds ``w + 3``
``no_state``              1      added to every event and finish after the DECIDE of a consistent pass when
                                 ``n = 0`` with one batch
``event_wide_extra``      1      the wide event delay is ``max(event_issue_wide, n + m + event_wide_extra)``
``speculate``             false  speculation on known times, alternatives only
``column_start``          1      first column read after the issue cycle, used by speculation
``sum_offset``            5      final row sums read in ``c + w + sum_offset``, used by speculation
``interpolate_lead``      9      an interpolator item feeds the column read this many cycles after its issue
``sign_lead``             10     a sign test on the interpolator reaches DECIDE this many cycles after its issue
========================  =====  ===========================================================================

The first pass is issued in cycle 1. A batch divides when one of its monitors crosses and no monitor of the pass
up to that batch is inconsistent. A cut before a pass reloads batch 0 only when that pass follows an inconsistent
pass, because the accumulators still hold the last accepted segment after an event. The budget check before a
pass issued in cycle ``c`` cuts the step when
``c + s + B (w + 11 + Q) + F > CYCLE_BUDGET``, where ``s`` is the start offset of the step, ``Q`` is the
MONITOR_QUADS field of SHAPE and ``F`` is the finish term (``n + 13``, ``n + 14`` for ``n = 0``, or ``w + n + 18``
with more batches). The check is skipped for the first pass of a step. The pass that an event would issue is
checked in its DECIDE, and when it would be cut the event is not taken and the step is finished from the segment
just accepted (cut at an event of the cycle table). A step therefore ends after ``CYCLE_BUDGET - s`` by nine
cycles for each division of its last pass, and by the retry and reload when it is cut after an inconsistent
pass. The runner and the accuracy tools start every step with ``s = 0``.

The options ``--pipeline90`` and ``--speculate`` replace these constants and rules by those of the Lane
Alternatives section. They change only the cycle count of a step and the cuts that follow from it, and the lane
RTL implements neither. Without them the runner, the testbenches and ``tools/accuracy.py`` use the present costs.
With ``--speculate`` the events table follows the step rules through ``scripted_cycles`` for sets of one batch,
and the unit tests check that ``scripted_cycles`` gives the closed form of the table for the present lane and for
``--pipeline90`` on every shape of one batch.

Events per step
---------------

The events that fit a step follow from the cycle table and the budget check. The following table gives, for
four outputs and a budget of 80 cycles, the cycles of a step without events, with one and three gate events, and
with three diode events that each need one retry and one division, and the number of gate events and of diode
events with a retry that the budget check lets through. ``Q`` is taken as the largest monitor-quad count of a
batch of the shape, as the generator writes it. The figures are printed by ``grassbird_model --events-table``.

====  ====  ====  ====  ===  ========  =======  =======  ==============  =========  ============
n     m     d     w     B    no event  1 gate   3 gate   3 diode, retry  gates, 80  diodes, 80
====  ====  ====  ====  ===  ========  =======  =======  ==============  =========  ============
2     1     1     4     1    32        55       101      185             2          0
2     1     4     4     2    59        109      209      347             0          0
2     4     1     10    1    38        67       125      227             1          0
2     4     4     10    2    77        145      281      455             0          0
4     1     1     6     1    36        61       111      201             1          0
4     1     4     6     2    67        123      235      385             0          0
4     4     1     12    1    42        75       141      249             1          0
4     4     4     12    2    85        161      313      499             0          0
8     1     1     10    2    80        148      284      449             0          0
8     4     4     16    2    101       193      377      587             0          0
12    1     1     14    2    96        180      348      537             0          0
12    4     12    20    4    187       365      721      1165            0          0
====  ====  ====  ====  ===  ========  =======  =======  ==============  =========  ============

The test networks, with their own output counts and the MONITOR_QUADS of their images, are listed in the
following table. The two other inverter cases share the shape of inverter_rl.

===============  ====  ====  ====  =======  ===  ========  =======  =======  ==============  =========  ==========
Network          n     m     d     outputs  B    no event  1 gate   3 gate   3 diode, retry  gates, 80  diodes, 80
===============  ====  ====  ====  =======  ===  ========  =======  =======  ==============  =========  ==========
buck_dcm         2     1     1     4        1    32        55       101      185             2          0
bridge_rc        2     1     4     2        1    35        61       113      206             1          0
inverter_rl      2     4     4     2        1    41        73       137      248             1          0
full_size        12    4     8     4        4    183       357      705      1137            0          0
===============  ====  ====  ====  =======  ===  ========  =======  =======  ==============  =========  ==========

No shape completes a diode event whose new segment needs a retry within 80 cycles. On buck_dcm the retry pass
would be issued in cycle 52, and 52 plus the check term ``(w + 11 + Q) + n + 13 = 31`` is 83. On the bridge the
two diodes of a pair turn on within one step. The pass after the first of them divides twice, so the second
diode's event is accepted at its lookup, the pass after it would issue in cycle 80 and is cut, and the step
publishes in cycle 97. The second diode is then switched on by the consistency check at the start of the next
step. In 100,000 windows the model counts 30 diode events, 10 retries and 10 CYCLES cuts on bridge_rc, against
30 retries and 20 cuts with the diode hints cleared.

Decisions
---------

The model fixes the following points, which the Solver Lane and Lane Microarchitecture sections leave open or
state for the earlier row layout.

1. STATE, CURV, OUT and KOUT rows are found by role and index in any batch and quad of the set, the lowest batch
   and position first. A monitor quad is a quad whose position 0 has role KROW, in any batch. The lane reads
   these rows from batch 0 only, so the model and the lane differ on an image whose state or output rows spill
   into batch 1, such as full_size.
2. The source index of a step counts steps from RUN, so it keeps counting when the 16-bit window number wraps.
   ``du`` is ``sat36(u(k + 1) - u(k))``.
3. Meta ``legs`` is a list of pairs of lane gate inputs. A pair whose two inputs are equal is unused.
4. A cut step is finished from its last accepted segment, with that segment's start state, row sums and time,
   as the Solver Lane section states. When no segment of the step was accepted, the step is finished from the
   step-start state at ``t = 0`` in the fallback vector and set, and no pass is checked for it. The lane does the
   same.
5. The step-start lookup falls back to the vector and set of the last accepted segment of the previous step
   (SWITCH_INIT with set 0 after RUN). The boundary application after a cut is looked up after the publish cycle
   and costs no step cycles. A shoot-through last record is not applied at the boundary and not counted there.

Verification
------------

The unit tests (``build/model/test_model``, run by ``tests/test_model.py``) check the row arithmetic at its
corners, the division and tie rules, the consistency band, the parabola, the sine table against the
double-precision sine within ``2**-24`` of the amplitude, the sampler rule, the DAC words, the register port, the
hints of gate records and of diode crossings, the directed steps with their cycle counts, and a two-state network
against a double-precision computation. With ``--perturb`` every check is judged against a wrong expectation and must fail.

The lane testbench (``tb/lane``, run by ``tests/test_lane.py``) loads an image into ``solver_lane`` through its
register port and into the model, feeds the records and tokens of each window through a first-word-fall-through
FIFO with random gaps between words, answers ``source_request`` after 1 to 8 cycles from the model's source
generator with a start offset on ``start_delay`` (random ``start_delay`` values in every other cycle), and
compares ``output_window``, ``output_value`` and the cycle count of every step. The network cases draw the offset
of every step: 0 in half of the steps, 1 to 7 (the latest start of the I/O timing) in four in ten, and 8 to 127
in the rest. The directed cases start on time unless they name an offset. The cycle count is
the number of cycles from the source answer to ``output_valid``, less one, which must equal the model's
CYCLES_LAST. Every commit of the quantity stream is matched with the published step of the same order. Words
33, 34 and 32 must come one, two and three cycles after the cycle of ``output_valid`` and the commit four cycles
after it, and every word of the step, the flags of the step record included, must equal the model's. In the first
64 windows, every
hundredth window and the last, it also reads OUTPUT, STATE, SWITCH_VECTOR, STATUS and every counter and compares
status and data. It stops at the first mismatch and names the window, the quantity, the expected value and the
value read. Directed cases cover three events with a retry in one step, a fourth event, a vector without a table
entry, the retry limit at an event and at the step start, an invalid SWITCH_INIT, shoot-through records inside a
window and at its end, the boundary application after a cut, a cut by cycles, diode hints in both directions,
an image of two batches, a network without states, RUN at a token, writes refused with LANE_RUNNING, record overflow and counter clearing.
``boundary_no_entry`` cuts a step by CYCLES after zero and after one event with a last record whose vector has
no table entry, so bit 7 must be set in the next step's record. ``empty_shape_steps`` and ``empty_shape_halt`` run
a lane with SHAPE at its reset value, which must publish a step of 26 cycles in every window and halt when RUN is
cleared. ``overflow_bursts`` sends 17 to 24 records at consecutive samples in each of 30 windows at their sample
times, with the burst four samples later in each window, and OVERFLOW must count every record dropped while the
lane's counter assertion stays quiet.
Three more pin the budget check. ``late_start`` runs the same windows at offsets 0, 1, 7, 40 and 127.
``budget_boundary`` finds on the model the smallest ``CYCLE_BUDGET`` whose first check lets the step go on (87 on
the ramp network) and runs the lane at that budget and one below and above it, on time and with offset 7 at a
budget seven higher, so a compare of ``>=`` in place of ``>`` or an offset taken one cycle off fails it.
``tests/test_lane.py`` builds a lane with each of the two compares (before a pass and at an event) planted that
way and requires this case to fail. ``cut_at_shoot_through`` cuts a step at a shoot-through record.

The top-level testbench gives the model the start offset that each step had in the design. It records the solve
phase of the step counter in the source-answer cycle of every step and derives ``s`` by the rule of the Step
deadline section, so the design's own ``start_delay`` is checked through the cuts it causes. A step without a
recorded answer fails the check ``step_starts`` of its case. The network cases run
2,000 windows each, and full_size is listed as an expected failure because the lane does not read rows outside
batch 0.
