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

Each gate input is captured by an IOLOGIC flip-flop (``gate_input_regs``, attribute ``syn_useioff``) and then
by a second flop in the fabric. The lane logic compares the second-flop vector with its value one sample
earlier and registers the record before it enters the queue. The window counter ``sample_index`` (0 to 149) and the 16-bit ``window_number`` travel with the
second-flop stage, so a sample keeps its index however the pipeline is drawn.

After the sample-domain reset is released, the first cycle is sample 0 of window 0. Its vector is the initial
vector and makes no record. If ``rst_sample_n`` rises at clock edge ``R``, sample ``c`` is the I/O-register
capture at edge ``R - 1 + c`` and its record is queued at edge ``R + 2 + c``. The token of a window is queued
at the same edge as the record of its sample 149, behind it, and the window pulse toward step timing is sent on
that edge. This edge is called edge 152 of the window, counting the capture of sample 0 as edge 0.

Records and tokens have the 18-bit format of the gate sampler section. The shoot-through flag is set when the
record's gate vector has both gates of any used pair of ``LEG_PAIRS`` on, whether or not the record changed
those gates, so a shorted leg is flagged in every record while it lasts. A pair whose two gate numbers are
equal is unused.

Every lane has a four-word staging queue in front of its record FIFO, because a token and a record can arrive
in one cycle. One word per cycle leaves the queue. When only one slot is free and both arrive, the token is kept
and the record dropped. The record FIFO is an ``async_fifo`` of 64 words with its read side in the solve domain,
which holds two windows of 16 records and their tokens with room to spare. Words that cannot be queued while
the FIFO is open are counted per window. The count of a window is held from its edge 152 to the next one, and
scenario control adds it to ``GATE_OVERFLOW`` when the window pulse arrives, at least two solve cycles later.
Words offered while the FIFO is closed by either reset are discarded and not counted.

``LEG_PAIRS`` is kept in scenario control (region ``0x18``) and reaches the sample domain through a 24-bit
``sync_bit``. It can be written only while its lane is halted, and a halted lane discards every record, so the
bits are settled three sample cycles after the write and long before a later RUN can take effect. The
registers of scenario control and of the DAC channels are listed in the Grassbird HIL Interface Reference.

Step counters
-------------

The window pulse crosses into the solve and mem domains through one ``pulse_sync`` each, and arrives two to
four destination cycles after edge 152. Each domain keeps a step counter of 90 or 100 cycles that is loaded
once, at the first pulse after its own reset or after a sample-domain reset, and then runs free. The cycle in
which the pulse arrives is solve phase 1 and mem phase 0. Every later pulse must arrive within one cycle of
that phase, and a pulse outside the tolerance, or no pulse within the period plus one cycle, is a mismatch.
Mismatches are counted and set a sticky status bit in both domains. The counters are never realigned on a
mismatch, because the clocks are frequency-locked and a mismatch means a lost lock or a fault.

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

Scenario control computes the sources of lane.rst's source formula with two engines, one for lanes 0 to 2 and
one for lanes 3 to 5. Each engine has one 18 x 18 multiplier. The quarter-wave table holds entries 0 to 4095
in six DP16KD, read through both ports, one per engine, and entry 4096 (``2**27``) is substituted. The table
file is generated by its script in the scenario folder and is checked against it. The amplitude product
``AMPL * s`` is formed from four signed 18 x 18 products, because the unsigned low halves are fed as signed
numbers and their top bits are made good in the start value of the accumulator.

An engine starts one sample every five cycles. A sample takes 16 cycles from its start to its write-back, and
the multiplier serves the interpolation of one sample and the four amplitude products of the one before in
every five cycles. For each source the engine keeps ``u(k)`` and ``du(k) = sat36(u(k + 1) - u(k))`` in
registers wired to the lane ports, and ``u(k + 1)`` in LUT RAM. When a lane pulses ``source_request``, the
registers are valid and ``source_valid`` is high in the next cycle with ``source_start = u(k)`` and
``source_change = du(k)``. The values stay in place for at least 15 cycles, but only the ``source_valid`` cycle is
guaranteed. The engine then moves the lane's four sources on by one window (four samples, 20 cycles plus the
pipeline), so three lanes that ask together are all ready again within 80 cycles, inside the 90-cycle step.
A request that finds its lane not ready waits, and one answered more than 8 cycles after it was made is counted
in ``SOURCE_LATE``.

A source restarts at ``PHASE`` whenever its lane is halted: after reset, when ``lane_running`` falls, and after
any write to the lane's source registers. A restart loads ``u(0)`` and then ``u(1)``, eight samples or about
56 cycles, or about 155 cycles after a reset, when the memories are cleared first and all three lanes of an
engine restart. The first request after RUN
gets window 0. ``source_window`` is not used, so a source advances one window per answered request. A read
of ``PHASE`` returns the phase of the window that the next request will get.

After a solve reset the engines clear their parameter memories for 16 cycles. Register requests that arrive
meanwhile are answered when the clear is done, within 20 cycles of the release.

Output crossing
---------------

The crossing keeps the upper 18 bits of every lane output from its ``output_valid`` pulse. In solve phase 85 it
copies all 24 into a snapshot register and toggles a ``pulse_sync`` toward mem. The snapshot stays unchanged
for a whole step and the pulse arrives two to four mem cycles after it changes, so the mem side copies it
without a synchronizer on the data. A lane that published in the previous step, is still running and has not
published by the end of phase 84 is counted in ``OUTPUT_LATE``, and its previous outputs go into the snapshot.
A halted lane keeps its last outputs.

A lane pops its token in solve phase 0 to 4, because the token is written to the record FIFO one or two sample
cycles after the window pulse and both crossings take two to four solve cycles. A lane must therefore publish
no later than ``CYCLE_BUDGET`` cycles after the pop, counting the pop cycle as cycle 0, with ``CYCLE_BUDGET`` at
most 80. The phases are parameters (``SNAPSHOT_PHASE`` of the output crossing, ``FRAME_PHASE`` of the DAC units).
A budget of up to 83 cycles is served by phases 88 and 9, at a worst-case latency of 2,490 ns.

DAC frame
---------

The mem side of the crossing strobes the 24 values into the DAC units. Each unit scales channels ``c`` and
``c + 3`` together on its two multipliers, one pair per cycle, with the DAC word rule of the outputs section.
The six words of a unit are committed in one cycle, four cycles after the strobe, and a frame takes the
committed words at its start, so a frame never mixes two steps. The strobe arrives in mem phase 95 to 100 of
the step that the window pulse started (phase 100 is phase 0 of the next), so the words are committed by the
end of phase 4.

The frame starts in mem phase 5 of every step while ``mem_aligned`` is high. All four units run the same frame,
and unit 0 drives ``dac_cs_n`` and ``dac_ldac_n``. Every pin is driven by an I/O-cell output register, so the
table gives the pin values after the mem clock edge that ends frame cycle ``c`` (cycle 0 is mem phase 5).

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
cycle 33, mem phase 38, which is the start of mem phase 39.

The first frame after an alignment repeats the words already committed (``0x8000`` after a mem reset), because
no snapshot has arrived yet, and is counted in ``STALE_FRAMES``. So is every frame that starts without a new
commit.

Latency budget
--------------

The worst case is an edge just before the capture of sample 0 of window ``k``, and the delay runs to the load
pulse that loads the outputs of step ``k``. The load instant is fixed relative to the mem step counter, so the
delay is set by the load path in the following table. The solve path must reach the commit before the frame
starts, which the second table shows for the latest arrival of every crossing. Times count from the gate edge.

==============================================  ======  ======  ========  ==========
Load path                                       Clock   Cycles  ns        Ends at ns
==============================================  ======  ======  ========  ==========
Gate edge to the capture of sample 0            sample  1       6.7       6.7
Samples 1 to 149 of window ``k``                sample  149     993.3     1,000.0
Second flop, edge detect, token queued (152)    sample  3       20.0      1,020.0
Window pulse into mem, mem phase 0              mem     2 to 4  40.0      1,060.0
Mem phase 0 to phase 39 of the next step        mem     139     1,390.0   2,450.0
==============================================  ======  ======  ========  ==========

==============================================  ======  ======  ========  ==========
Solve path                                      Clock   Cycles  ns        Ends at ns
==============================================  ======  ======  ========  ==========
Token queued, edge 152 (from above)             sample                    1,020.0
Window pulse into solve, solve phase 1          solve   2 to 4  44.4      1,064.4
Token pop, solve phase 0 to 4                   solve   3       33.3      1,097.8
Lane compute, ``CYCLE_BUDGET``                  solve   80      888.9     1,986.7
Output capture, phase 84                        solve   1       11.1      1,997.8
Snapshot, end of phase 85                       solve   1       11.1      2,008.9
Snapshot pulse into mem, strobe                 mem     2 to 4  40.0      2,048.9
Scaling and commit, end of mem phase 4 or less  mem     5       50.0      2,098.9
==============================================  ======  ======  ========  ==========

The solve path is not a sum of independent worst cases, because the mem phase of the strobe is bounded from
both counters at once: the strobe comes at least 94.7 and at most 100.9 mem cycles after mem phase 0, so it
always lands in phase 95 to 100 and the commit in phase 4 at the latest. The worst-case delay from a gate edge
in sample 0 to the load pulse is therefore 2,450.0 ns, 50.0 ns inside the requirement of 2.5 us, and the best
case is 2,423.3 ns. An edge seen in sample ``j`` is loaded ``j * 6.67`` ns sooner, so the plant delay runs from
about 1.43 us to 2.45 us over the window, and is the same in every window.

The chain testbench (sampler, step counters, stub lanes publishing 80 cycles after the pop, output crossing
and DAC units) measured 2,428.6 to 2,436.4 ns for edges driven 3.3 ns before the capture of sample 0, with the
mem clock started 0, 3, 5 and 7.5 ns after the others.

Sample-domain reset alone
-------------------------

A reset of the sample domain alone restarts the window counter and the window numbers at zero and closes
every record FIFO, which drops the records and tokens in flight. The solve and mem step counters lose their
alignment once ``live`` is seen low, two to three cycles after the reset is asserted. While they are not aligned
no snapshot is taken and no frame or load pulse is sent, although a frame already started is completed. The
lanes see no token until window 0 of the restarted sampler closes, so they compute no step. At the first window
pulse after the release both counters are loaded again, which counts a realignment and sets the sticky
``realigned`` status bit in ``TIMING_STATUS`` and ``DAC_STATUS``, so the event is reported as a reset and not as a
mismatch. The first load pulse after the release comes about 1.45 us after the close of window 0, and it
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
solve, sample      ``LEG_PAIRS``, 24 bits per lane              ``sync_bit``, quasi-static         6
solve, mem         snapshot of 24 outputs, 18 bits each         held a whole step, read on its     1
                                                                ``pulse_sync`` pulse
=================  ===========================================  =================================  =====

The two held-data crossings have no synchronizer on the data. Their data changes on the source edge that sends
the pulse and then stays constant for at least 140 source cycles, and the destination copies it in the cycle
after the pulse arrives, two to four destination cycles later, so the routed delay of every data bit must stay
below two destination periods (20 ns).
