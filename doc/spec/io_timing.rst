.. ============================================================================
.. io_timing.rst  Sampler, step alignment, sources and DAC frame timing
.. ============================================================================

I/O Timing
==========

The sample domain stamps every gate edge and closes each window with a token. The solve domain computes the
step and takes its sources from scenario control, and the mem domain scales the outputs and loads all 24
DACs at a fixed phase of its own step. This section gives the cycle timing of those units and derives the
delay from a gate edge to the load pulse.

Gate sampler
------------

Each gate input is captured by an IOLOGIC flip-flop (``gate_input_regs``, attribute ``syn_useioff``), then by
a second flop in the fabric. Each lane compares its vector in the second flop with its value one sample earlier
and computes the shoot-through flag there, by the gate banks, from a copy of ``LEG_PAIRS`` held in the sample
domain. The results, the vector and the window counter values (``sample_index`` 0 to 149, the 16-bit
``window_number`` and the window end) then pass through a transport stage of the lane's own, and every
transport bit goes straight into a flop of the record former. The record formers sit next to the lanes they
feed, up to half the die from the gate banks, so the route across the die gets a whole sample period however
the placer draws the stage. The counter copies are kept by a ``keep`` attribute, because yosys would otherwise
merge the six equal registers into one that fans out across the die, and so is the previous vector, which has
the same input as the transport vector, and the primed flag that keeps the first sample from making a record.
The floorplan places the previous vector and the held pairs of each lane in columns 2 to 13, from four rows
above that lane's gate pins to four rows below them.

After the sample-domain reset is released, the first cycle is sample 0 of window 0. Its vector is the initial
vector and makes no record. If ``rst_sample_n`` rises at clock edge ``R``, sample ``c`` is the I/O-register
capture at edge ``R - 1 + c`` and its record is queued at edge ``R + 3 + c``. The token of a window is queued
at the same edge as the record of its sample 149, behind it, and the window pulse toward step timing is sent on
that edge. This edge is called edge 153 of the window, counting the capture of sample 0 as edge 0.

Records and tokens have the 18-bit format of the gate sampler section. The shoot-through flag is set when the
record's gate vector has both gates of any used pair of ``LEG_PAIRS`` on, whether or not the record changed
those gates, so a shorted leg is flagged in every record while it lasts. A pair whose two gate numbers are
equal is unused.

Every lane has a four-word staging queue in front of its record FIFO, because a token and a record can arrive
in one cycle. One word per cycle leaves the queue, and its head is offered to the FIFO directly. A word that the
FIFO refuses is kept in a one-word skid register and offered again, and the queue does not pop while the skid
register is full. The queue therefore never waits on the FIFO's ``wr_ready``, and a record still reaches the
FIFO in the cycle after it is queued. Free slots are counted
without the pop of the same cycle. When only one slot is free and both arrive, the token is kept and the record
dropped. The record FIFO is an ``async_fifo`` of 64 words with its read side in the solve domain, which holds two
windows of 16 records and their tokens with room to spare. Together with the FIFO output register, the skid
register and the queue, a lane whose reader stops can hold 70 words before it drops one.

Words that cannot be queued while the FIFO is open are counted per window. The drops of a cycle are added to
the count one cycle later, so the words dropped in the cycle that queues a token are counted in the next
window. The count of a window is held from its edge 153 to the next one, and scenario control copies it when
the window pulse arrives (see Held-data crossings). Words offered while the FIFO is closed by either reset are
discarded and not counted.

``LEG_PAIRS`` is kept in scenario control (region ``0x18``) and reaches the sample domain through a 32-bit
``sync_bit`` and the held copy by the gate banks. It can be written only while its lane is halted, and a halted
lane discards every record, so the bits are settled four sample cycles after the write and long before a later
RUN can take effect. The
registers of scenario control and of the DAC channels are listed in the Grassbird HIL Interface Reference.

Step counters
-------------

The window pulse crosses into the solve and mem domains through one ``pulse_sync`` each, and arrives two to
four destination cycles after edge 153. Each domain keeps a step counter of 90 or 100 cycles that is loaded at
the first pulse after its own reset or after a sample-domain reset. The cycle in which the pulse arrives is
solve phase 1 and mem phase 0.

The pulse crosses from PLL A to the mem domain on PLL B, and its arrival moves by one cycle from step to step
when it lands near a destination clock edge. Every later pulse must therefore arrive within one cycle of its
phase, and a pulse within that tolerance loads the counter again (re-centring) without any report. A step in
which the counter is re-centred is one cycle shorter or longer. Solve phase 1 or mem phase 0 is then skipped,
or solve phase 2 or mem phase 1 repeated, and none of those phases starts a snapshot, frame or step. A pulse outside the tolerance, or no pulse within the
period plus one cycle, is a mismatch. Mismatches are counted and set a sticky status bit in both domains. The
counters are never realigned on a mismatch, because the clocks are frequency-locked and a mismatch means a lost
lock or a fault.

The top-level group ``phase_drift`` moves every edge of PLL B 0.2 ns later per step, with 0.15 ns of jitter of
alternating sign, up to 25 ns (two and a half mem periods) and back, while a lane runs a switch image against the
bit-exact model with a gate edge in sample 0 of every fourth window. Its results at commit d33157a are listed in
the following table, against the same group with the step timing of commit 0175069, which never re-centred.

==========================================  =========================  =========================
Check                                       Re-centring (d33157a)      No re-centring (0175069)
==========================================  =========================  =========================
Load pulses, one per step                   254 in 255 us              254 in 255 us
Load intervals moved by one mem cycle       6                          0
Gate edge to load pulse, 62 edges           2,476.9 to 2,486.5 ns      2,486.9 to 2,511.3 ns
Mem STEP_MISMATCH, DAC_STATUS bit 2         0, clear                   149, set
Solve STEP_MISMATCH, TIMING_STATUS bit 2    0, clear                   0, clear
Jump of 25 ns in one step                   reported                   reported
==========================================  =========================  =========================

A level ``live`` in the sample domain is cleared by the sample reset and set at sample 74 of window 0. Its
``sync_bit`` copies in the solve and mem domains clear the alignment while it is low, so the next pulse after
the release realigns both counters. The step counter outputs used by the other units are listed in the
following table.

=====================  ======  ====================================================================
Signal                 Domain  Meaning
=====================  ======  ====================================================================
``solve_phase``        solve   0 to 89, the window pulse arrives in phase 1
``solve_aligned``      solve   Counter loaded since the last reset of either domain
``mem_phase``          mem     0 to 99, the window pulse arrives in phase 0
``mem_aligned``        mem     Counter loaded since the last reset of either domain, enables frames
``*_mismatch``         both    One-cycle pulse for each early, late or missing window pulse
``*_realigned``        both    One-cycle pulse when the counter is loaded
``*_sample_down``      both    ``live`` seen low, the sample domain is in reset or in window 0
=====================  ======  ====================================================================

Source generators
-----------------

Scenario control computes the sources of the source formula of the Solver Lane section with one engine for all
six lanes. The engine has two 18 x 18 multipliers. The quarter-wave table is stored packed, four entries to a
72-bit word, in four DP16KD of 1024 x 18, of which the engine reads one port. Word ``j`` holds the fields in the
following table, and entry ``4j + m`` is rebuilt exactly as ``base + m * delta + e[m]`` with ``e[0] = e[1] =
0``. One read therefore gives both ``S[i]`` and ``S[i + 1]``, entry 4096 (``2**27``) included, so the table
values are those of the formula and nothing is approximated. Entry 4096 read as ``S[i]`` (phase exactly a
quarter turn) is substituted with a zero difference.

=======  ======  ===============================================  ================
Bits     Field   Value                                            Range in table
=======  ======  ===============================================  ================
26:0     base    ``S[4j]``, unsigned                              0 to 134,217,718
42:27    delta   ``S[4j + 1] - S[4j]``, unsigned                  69 to 51,472
51:43    e2      ``S[4j + 2] - S[4j] - 2 * delta``, signed        -21 to 0
60:52    e3      ``S[4j + 3] - S[4j] - 3 * delta``, signed        -62 to 1
71:61    e4      ``S[4j + 4] - S[4j] - 4 * delta``, signed        -122 to 0
=======  ======  ===============================================  ================

The table file is written by its generator script in the scenario folder, which refuses a field that does not
fit, and is checked against it. The source engine testbench rebuilds all 4097 entries from the file and
compares them with the formula. The word is read at offset 2 of a sample. The difference
``S[i + 1] - S[i] = delta + e[m + 1] - e[m]`` goes to a multiplier at offset 4, and ``S[i]`` is added up over
offsets 4 and 5. The amplitude product ``AMPL * s`` is formed from four signed 18 x 18 products, because the
unsigned low halves are fed as signed numbers and their top bits are made good in a correction term. Every term
of the sum except the lowest product is a multiple of ``2**18``, so the sum is kept in units of ``2**18`` and the
lowest product enters shifted right by 18, which loses no carry.

The engine starts one sample every three cycles, and every stage register is written once per sample. A sample
takes 15 cycles from its start to its write-back. The multiplier schedule repeats every three cycles and is
given in the following table, with the offset of the sample whose operands are loaded.

======  ===============================  ===============================
Slot    First multiplier                 Second multiplier
======  ===============================  ===============================
1       difference x fraction (4)        AMPL low x sine low (7)
2       AMPL low x sine high (8)         AMPL high x sine low (8)
0       idle                             AMPL high x sine high (9)
======  ===============================  ===============================

For each source the engine keeps ``u(k)`` and ``du(k) = sat36(u(k + 1) - u(k))`` in
registers wired to the lane ports, and its other values in the memories of the following table. The phase
memory holds the phase of ``u(k + 1)``, so a shift adds ``FREQUENCY`` to it once and a restart loads
``PHASE``.

=====================================  ==============  =================================================
Values of each source                  Memory          Read
=====================================  ==============  =================================================
MODE, OFFSET_HI, AMPL_HI, phase        LUT RAM         offset 0, host on cycles that start no sample
OFFSET_LO, AMPL_LO                     low DP16KD      AMPL_LO at offset 5 (slot 2), OFFSET_LO at
                                                       offset 10 (slot 1), host in slot 0
``u(k + 1)``, PHASE, FREQUENCY         step DP16KD     ``u(k + 1)`` at offset 12 (slot 0), PHASE or
                                                       FREQUENCY in slot 1 for the next start, host in
                                                       slot 2
=====================================  ==============  =================================================

The two DP16KD are not cleared after a reset. A word of OFFSET_LO, AMPL_LO, PHASE or FREQUENCY that has not
been written since the reset reads as zero, because a written bit per word in LUT RAM drives the synchronous
reset of the RAM output register. ``u(k + 1)`` is written by the first half of every restart before a shift
reads it. A host write of PHASE or FREQUENCY that meets the write-back of ``u(k + 1)`` is held for one cycle.

When a lane pulses ``source_request``, the registers are valid and ``source_valid`` is high in the next cycle
with ``source_start = u(k)`` and ``source_change = du(k)``. The values stay in place for at least 15 cycles, but
only the ``source_valid`` cycle is guaranteed. The engine then moves the lane's four sources on by one window,
four samples in 12 cycles. Shift jobs go before restarts, and one follows another without a gap. A job is picked
only in slot 0, so the PHASE or FREQUENCY word of its first sample is fetched in slot 1 and registered once more
before the sample starts, because the output of a DP16KD comes too late to feed an adder. The jobs of one step
run back to back from the first pick, at most 3 cycles after the first request, so every lane is ready again
within 90 cycles of its own request, one step. The last sample starts at most 75 cycles after the first request
and is written back 15 cycles later. A lane asks again 86 to 94 cycles after its last request, because it takes
its token in solve phase 1 to 5 (see Step deadline). When it asks before it is ready, the answer comes in the
cycle after the ready cycle, at most 5 cycles after the request, and so in the same step phase as the answer
before. That step starts up to four cycles late, and its budget check takes them off ``CYCLE_BUDGET``. A restart
job of a halted lane that has started when the others ask delays their jobs by up to 24 cycles, and their answers
can then come later than this. A request that finds its lane not ready waits, and one answered more than 8 cycles
after it was made is counted in ``SOURCE_LATE``.

A source restarts at ``PHASE`` whenever its lane is halted: after reset, when ``lane_running`` falls, and after
any write to the lane's source registers. A restart loads ``u(0)`` and then ``u(1)``, eight samples or about 40
cycles when no running lane is being served, or about 170 cycles after a reset, when the LUT RAM is cleared
first and all six lanes restart. The first request after RUN gets window 0. ``source_window`` is not used, so a
source advances one window per answered request. A read of ``PHASE`` returns the phase memory minus
``FREQUENCY``, the phase of the window that the next request will get. While a restart runs it can return
``PHASE - FREQUENCY`` for about 12 cycles.

After a solve reset the engine clears its LUT RAM for 24 cycles. Source register requests that
arrive meanwhile are answered when the clear is done, within 30 cycles of the release. The other registers of
the region do not wait, and a counter read is answered within 24 cycles.

Event counters
--------------

The 20 counters of the region (``GATE_OVERFLOW``, ``OUTPUT_LATE`` and ``SOURCE_LATE`` of every lane,
``STEP_MISMATCH`` and ``REALIGNMENTS``) are 32-bit saturating words in one LUT RAM with a single adder. A scan
visits one counter per cycle, so every counter is updated once in 20 cycles. It reads the counter, adds what
is pending and writes the sum back on the next cycle. An event counter keeps up to three pending events, and a
drop counter keeps the copy of its window's count. Every source gives at most one event per counter in 20
cycles (one per step for the timing and output events, one per answer at least 36 cycles apart for
``SOURCE_LATE``, one count per window for the drops), so nothing is lost. A clear marks every counter, which
then restarts from zero at its next scan, and events in the clear cycle are dropped. A host read waits for the
scan to reach its counter and returns the value just written, so it is answered within 22 cycles.

Output crossing
---------------

The crossing keeps the upper 18 bits of every lane output from its ``output_valid`` pulse. In solve phase 85 it
copies all 24 into a snapshot register and toggles a ``pulse_sync`` toward mem. The pulse output register of the
synchronizer is ``crossed_strobe``, and the DAC units read the snapshot itself while they scale, without a
synchronizer and without a mem copy (see Held-data crossings). The snapshot has no reset, so a solve reset during those reads leaves it unchanged, and
``window_drops`` has none for the same reason. A lane that
published in the previous step, is still running and has not published by the end of phase 84 is counted in
``OUTPUT_LATE``, and its previous outputs go into the snapshot. A halted lane keeps its last outputs.

The phases are parameters (``SNAPSHOT_PHASE`` of the output crossing, 85, and ``FRAME_PHASE`` of the DAC
units, 8). The frame phase leaves no spare mem cycle in the latency budget, so a later snapshot cannot be
served.

Step deadline
-------------

The snapshot of phase 85 takes a lane's outputs when ``output_valid`` is high by phase 84, so the publish cycle
of every step must lie in phase 83 at the latest. Cycle 1 of a step, the cycle after its source answer, comes in
a solve phase that varies from step to step. The budget check therefore counts the cycles by which a step starts
after the earliest start, and every step gets the same deadline in solve phases.

The phases of a step start are listed in the following table for a counter aligned on a window pulse whose
synchronizer took its toggle at the first solve edge.

===============================  =======  ==========================================================================
Event                            Phase    Spread
===============================  =======  ==========================================================================
Window pulse arrives             1        the alignment defines it, later pulses arrive in phase 0 to 2 and
                                          re-centre the counter to phase 2 in the next cycle
Token seen (``record_valid``)    1 to 4   the pulse toggles on sample edge 153 and the token is written on edge
                                          154, or 155 behind a record of sample 149, so its write pointer crosses
                                          at the pulse's solve edge or up to two edges later, and one edge later
                                          still when its synchronizer resolves late
Token taken, ``source_request``  2 to 5   the cycle after the token is seen
Source answer                    3 to 10  1 to 5 cycles after the request
Cycle 1                          4 to 11  the cycle after the answer
===============================  =======  ==========================================================================

The earliest start is phase 4. A pulse that arrives in phase 0 re-centres the counter to phase 2 in the next
cycle, so a token seen with it is taken in phase 2 and cycle 1 again comes in phase 4 at the earliest. The start
offset of a step whose cycle 1 is in phase ``p`` is

.. code-block:: text

   s = p - 4     for p from 5 to 89 while solve_aligned is high
   s = 0         otherwise

``grassbird_top`` forms ``s`` for the next cycle from ``solve_phase`` (port ``start_delay`` of every lane), and
the lane keeps the value of its source-answer cycle for the step. The budget check of the Lane
Microarchitecture section cuts before a pass issued in cycle ``c`` when ``c + s`` plus the cost of the pass and
the finish exceeds ``CYCLE_BUDGET``. A pass that is let through and its finish then publish by cycle
``CYCLE_BUDGET - s``, which lies in phase ``CYCLE_BUDGET + 3`` or earlier, so ``CYCLE_BUDGET`` must be at most 80.
At 80 such a step raises ``output_valid`` by phase 84 however late it starts. The table gives ``s`` up to 7. A
source answer held back by a restart job, or a lane still busy with an overrunning step, gives a larger offset,
and the step is cut that much sooner. A cycle 1 in phase 0 to 2 would belong to a lane more than 85 cycles
behind its window, which is late in any case, and it gets no offset.

The check reserves one pass without division and the finish after it. An event whose pass would not fit is
not taken, and the step is finished at once from the segment in which it was found, as the check before had
reserved.
A division in the last pass, and the retry and reload of a cut after an inconsistent pass, are not reserved, so
such a step can still publish after phase 83 and is then counted in ``OUTPUT_LATE``.

DAC frame
---------

The mem side of the crossing strobes the 24 values into the DAC units. Each unit scales its six channels in
turn on one multiplier, channel 0 in the strobe cycle and channel 5 five cycles later, with the DAC word rule of
the outputs section. One issue counter and one frame control serve the four units. The source and offset of a
channel are held in LUT RAM and its gain in the unit's block RAM (port A for the scaling, port B for the
register port and the reset sweep). They are read in the cycle before the channel's turn, and those of channel 0
are read on every idle cycle, so the strobe cycle already has them. The source is read as a one-hot select of
the 24 snapshot values. A channel passes three registers: the selected value, the product and the clamped word.
The sum is ``(p >> 18) + p[17] + OFFSET`` for the product ``p``, which equals the rounding of the outputs section
and needs one 19-bit adder.

The clamped words wait in work registers, and all six enter the frame registers together, seven cycles after
the strobe, so a frame never mixes two steps. The word of channel 5 is taken from the input of the word stage in
the cycle in which its work register is written. A commit that meets a running frame, or the cycle in which one
starts, waits for the end of that frame, which sends the previous words. The strobe comes in mem phase 95 to 100
of the step that the window pulse started (phase 100 is phase 0 of the next, see Latency budget), so the words
are committed by the end of phase 7. The settings read port is shared with the register port, which is served only while no
unit scales. For six cycles after a mem reset the reset values are written into the settings, and a strobe in
those cycles is ignored.

The frame starts in mem phase 8 of every step while ``mem_aligned`` is high. All four units run the same frame,
and unit 0 drives ``dac_cs_n`` and ``dac_ldac_n``. Every pin is driven by an I/O-cell output register, so the
table gives the pin values after the mem clock edge that ends frame cycle ``c`` (cycle 0 is mem phase 8).

============  ============  ===============  ================  ==============
Cycle ``c``   ``dac_cs_n``  ``dac_sclk``     ``dac_data``      ``dac_ldac_n``
============  ============  ===============  ================  ==============
0             0             0                bit 15            1
1 to 31 odd   0             1 (rising edge)  unchanged         1
2 to 30 even  0             0                bit ``15 - c/2``  1
32            1             0                bit 0             1
33, 34        1             0                bit 0             0
35            1             0                bit 0             1
after         1             0                0                 1
============  ============  ===============  ================  ==============

The DAC takes bit ``15 - k`` on the rising serial-clock edge at the end of cycle ``2k + 1``. Data changes
10 ns before and 10 ns after each rising edge, chip select falls 10 ns before the first rising edge and rises
10 ns after the last, and the load line falls 10 ns after chip select rises and stays low for 20 ns. These
margins are assumed to cover the DAC's setup, hold, chip-select and load timing, which must be checked against
the DAC part and the board skew. The load instant is the falling edge of ``dac_ldac_n`` at the end of frame
cycle 33, mem phase 41, which is the start of mem phase 42. The frame words stay in their registers, and a
one-hot bit select walks from bit 15 to bit 0, so a frame that finds no new commit sends the same words again.

The first frame after an alignment repeats the words already committed, because no snapshot has arrived yet,
and is counted in ``STALE_FRAMES``. So is every frame that starts without a new commit. The solve counter stays
aligned through a mem reset, so a snapshot can be committed between the release and the first frame, which then
carries that step and is not stale. Otherwise it carries the reset word ``0x8000``, as after power-up. The pins
during a mem reset follow the rule of the Clocks and Resets section.

Latency budget
--------------

The worst case is an edge just before the capture of sample 0 of window ``k``, and the delay runs to the load
pulse that loads the outputs of step ``k``. The load instant is fixed relative to the mem step counter, so the
delay is set by the load path in the following table. Times count from the gate edge.

==============================================  ======  ======  ========  ==========
Load path                                       Clock   Cycles  ns        Ends at ns
==============================================  ======  ======  ========  ==========
Gate edge to the capture of sample 0            sample  1       6.7       6.7
Samples 1 to 149 of window ``k``                sample  149     993.3     1,000.0
Second flop, edge detect, transport, token      sample  4       26.7      1,026.7
queued (153)
Window pulse into mem, start of mem phase 0     mem     2 to 4  40.0      1,066.7
Mem phase 0 to phase 42 of the next step        mem     142     1,420.0   2,486.7
==============================================  ======  ======  ========  ==========

The worst-case delay from a gate edge in sample 0 to the load pulse is therefore 2,486.7 ns between the
registers, 13.3 ns inside the requirement of 2.5 us, and the best case is 2,460.0 ns. At the pins the input
buffer, the input register setup, the output register and the output buffer add 4.5 ns (External Interface
Budgets). An edge seen in sample ``j`` is loaded ``j * 6.67`` ns sooner, so the plant delay runs from about
1.49 us to 2.49 us over the window, and is the same in every window. A re-centring of the mem counter puts
phase 0 at the cycle in which the pulse actually arrives, which the table already bounds at four cycles, so it
moves the load pulse by one mem cycle within the budget and never past the worst case.

The solve path must commit the words before the frame starts in mem phase 8. Its steps are given in the
following table, with times counted from sample edge 153 of window ``k``.

==============================================  ======  ======  ==============================
Solve path                                      Clock   Cycles  Ends after edge 153
==============================================  ======  ======  ==============================
Window pulse into solve, start of phase 1       solve   2 to 4  22.2 to 44.4 ns
Cycle 1 of the step, phase 4 plus ``s``         solve   3
Lane compute to the publish cycle, phase 83     solve   79
``output_valid``, phase 84                      solve   1
Snapshot and toggle, end of phase 85            solve   2       966.7 to 988.9 ns
Toggle taken by a mem edge, one more if late    mem     1 to 2
Strobe, ``crossed_strobe``                      mem     2
Scaling, commit edge after the strobe starts    mem     8
==============================================  ======  ======  ==============================

The frame starts on the grid of the next window pulse, whose mem phase 0 starts 20.0 to 40.0 ns after edge 153
of window ``k + 1``, so at least 1,020.0 ns after edge 153 of window ``k``. The toggle comes at most 988.9 ns
after edge 153, more than 31.1 ns before that phase 0, so the first mem edge after it comes three cycles before
phase 0 at the latest, or two cycles before it when the synchronizer resolves late. The strobe then starts in
phase 0 at the latest, and the commit edge ends phase 7, just before the frame starts. The toggle has 1.1 ns to
spare (``latency_commit_before_frame`` of the External Interface Budgets). The bound is taken against the next
window pulse itself, so a re-centring of the mem counter is already covered. Counted from phase 0 of its own step, which starts 20.0 to 40.0 ns after edge
153, the toggle comes 926.7 to 968.9 ns later, so the strobe comes in mem phase 95 to 100.

The start phases of the Step deadline section assume that the lane takes the token as soon as it arrives. A lane
takes one word of its record FIFO every cycle. The sample time of a record comes from two 16-entry tables in one
cycle, and a record still being written when its window's token is taken is kept in that window, so records
never delay a token.

The chain testbench (sampler, step counters, stub lanes publishing 80 cycles after the pop and one lane
raising ``output_valid`` in phase 84, output crossing and DAC units) measures edges driven 3.3 ns before the capture of
sample 0, with the mem clock started 0, 3, 5 and 7.5 ns after the others. Simulation resolves every synchronizer
at the first destination edge, so the window pulse reaches mem in at most three cycles, and the testbench bounds
every edge at 2,476.8 ns, the budget less that mem cycle. It also asserts that every strobe comes in mem phase
95 to 100. The top-level testbench measures from the capture of sample 149 of the window before, which is the
worst case, against 2,477.2 ns, the same bound with 0.5 ns for the mem periods that the phase drift group
stretches. The results are given in the following table, against those of the frame in phase 9 with a registered
strobe and the commit from the word stage (chain testbench at commit 9dc8685, top level at commit d33157a).

==========================================  =========================  =========================
Run                                         Frame in phase 8           Frame in phase 9
==========================================  =========================  =========================
Chain testbench, four mem clock phases      2,463.9 to 2,472.9 ns      2,473.8 to 2,482.6 ns
Top level, latency group, six edges         2,476.7 ns                 2,486.7 ns
Top level, after a sample reset             2,470.0 ns                 2,480.0 ns
Top level, phase drift group                2,466.9 to 2,476.5 ns      2,476.9 to 2,486.5 ns
==========================================  =========================  =========================

Sample-domain reset alone
-------------------------

A reset of the sample domain alone restarts the window counter and the window numbers at zero and closes
every record FIFO, which drops the records and tokens in flight. The solve and mem step counters lose their
alignment once ``live`` is seen low, two to three cycles after the reset is asserted. While they are not aligned
no snapshot is taken and no frame or load pulse is sent, although a frame already started is completed. The
lanes see no token until window 0 of the restarted sampler closes, so they compute no step. At the first window
pulse after the release both counters are loaded again, which counts a realignment and sets the sticky
``realigned`` status bit in ``TIMING_STATUS`` and ``DAC_STATUS``, so the event is reported as a reset and not as a
mismatch. The first load pulse after the release comes at the start of mem phase 42 of the step that the first
window pulse starts, 0.44 to 0.46 us after edge 153 of window 0 (1.45 to 1.47 us after the release), and it
repeats the last words (counted stale). The outputs of window 0 are loaded by the next one, with the latency
above. A running lane continues from its state, with window numbers restarting at zero.

Clock crossings of these units
------------------------------

The crossings added by the sampler, the step counters, scenario control and the DAC units are listed in the
following table.

=================  ===========================================  =================================  =====
From, to           Signals                                      Method                             Count
=================  ===========================================  =================================  =====
pin, sample        ``gate_in``                                  I/O register and second flop       48
sample, solve      edge records and window tokens               ``async_fifo``, 64 words           6
sample, solve      window pulse                                 ``pulse_sync``                     1
sample, mem        window pulse                                 ``pulse_sync``                     1
sample, solve      ``live``                                     ``sync_bit``                       1
sample, mem        ``live``                                     ``sync_bit``                       1
sample, solve      per-window drop counts, 9 bits per lane      held a whole window, read on the   6
                                                                solve window pulse
solve, sample      ``LEG_PAIRS``, 32 bits per lane              ``sync_bit``, quasi-static         6
solve, mem         snapshot of 24 outputs, 18 bits each         held a whole step, read on its     1
                                                                ``pulse_sync`` pulse
=================  ===========================================  =================================  =====

Held-data crossings
-------------------

The drop counts and the output snapshot cross with no synchronizer on their data bits. In both, the data
changes on the source edge that toggles the ``pulse_sync`` of the strobe and is then held until the same edge
of the next step. The destination takes the toggle at its first edge ``e1`` after it settles, or one edge later
after a metastable sample, so the strobe is high in the cycle after ``e1 + 2T`` and the copy is made on edge
``e1 + 3T``, where ``T`` is the destination period. The copy edge therefore comes more than three and at most
five destination periods after the data changed, and the data is held for a whole step, which is far longer.
The DAC units take ``crossed_strobe`` from the pulse register itself and read the snapshot on six edges, from
``e1 + 3T`` to ``e1 + 8T``, so every read comes more than three and at most ten mem periods after the change. The rule of each crossing is given in the following
table.

==================  =============  ===============  ================  ==========  ============  ============
Data                From, to       Strobe           Copy after the    Held for    Routed-delay  Routed, pin
                                                    change                        bound         build
==================  =============  ===============  ================  ==========  ============  ============
``window_drops``    sample, solve  window pulse     3 to 5 solve      150 sample  11.1 ns       2.49 ns
(9 bits, 6 lanes)                  ``pulse_sync``   cycles            cycles
snapshot            solve, mem     snapshot         3 to 10 mem       90 solve    10.0 ns       not run
(18 bits, 24)                      ``pulse_sync``   cycles, six       cycles
                                                    reads
==================  =============  ===============  ================  ==========  ============  ============

A data bit would be copied wrong only if its routed delay from the source clock pin to the destination flop,
plus setup and the skew between the two clock trees, reached three destination periods. The bound in the table
is one destination period, which leaves two periods for skew and setup, and every data bit of both crossings must
stay below it in the routed report of the image. For the snapshot the path runs through the source select of a
DAC unit into its operand register. The chain testbench asserts at every copy or read edge that the data has
been stable for at least three destination periods.

The routed figures come from a pin-level place and route (seed 1, pins and I/O standards of the pin plan) of the
sampler, step counters, output crossing and DAC units in a test wrapper that stands in for the lanes and
scenario control. They are the largest delays from sample to solve and from solve to mem of that build, so
they bound every path of the two crossings, and the drop-count figure includes two LUTs of the wrapper. The
same build places the 48 gate capture flops and the 30 DAC pin flops (24 data, four serial clocks, chip select
and load) in IOLOGIC. The routed report of the whole image must show the same bounds.
