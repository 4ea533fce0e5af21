.. ============================================================================
.. verification.rst  Top-level testbench and test plan
.. ============================================================================

Verification
============

Testbench
---------

The top-level testbench runs the whole image in Verilator (``--timing``) with a C++ harness in ``tb/top``. It
sees the device only at its pins and registers, and it takes every expected value from this specification or
from the bit-exact model. The parts of the testbench are listed in the following table.

=====================  ===========================================================================================
Part                   Function
=====================  ===========================================================================================
PLL model              Behavioural EHXPLLL. It measures the reference period, locks after 8 us and places every
                       output edge from one origin in integer picoseconds, with the phase given by CPHASE and FPHASE
                       relative to the feedback output. It can be held out of lock to reset the mem domain alone.
DSP model              Behavioural MULT18X18D (``tb/common``) for the register settings the lane uses, a signed
                       multiply with the output register on CLK0. Any other register setting stops the simulation
                       at time zero. Its own testbench checks 2,000 products, the extremes among them, and the
                       one-cycle latency. It is the project's own model and was not compared with a vendor model.
Bridge model           FT245 synchronous FIFO. It drives the 60 MHz usb clock with a drift of up to 1,000 ppm and
                       a jitter of up to 400 ps, moves RXF#, TXE# and data 5 ns after the rising edge, drives the
                       bus 3 ns after OE# falls and releases it 3 ns after OE# rises. It injects RXF# and TXE#
                       stalls and cable pulls, and flags every strobe that breaks the 245 protocol.
Host model             Frame encoder and reply parser with CRC-16/CCITT-FALSE, sequence numbers, a reply timeout
                       with resend, OPEN_SESSION after draining the link, and the image loader.
DAC receiver           24 shift registers clocked by the rising edge of the serial clock of their group (channel
                       ``c`` on serial clock ``c / 6``) while the chip select is low. A frame must have exactly
                       16 bits and the data must be stable 3 ns either side of each sampling edge. The load line
                       copies every input register to the output and records the time and the 24 words. A frame
                       that ends within 100 ns of a loss of lock of PLL B may be cut short. Its partial word is
                       taken into every input register, as the worst DAC would, and a load pulse before a whole
                       frame has rewritten it is an error.
Gate driver            Drives a case's gate waveform so that each edge is first taken by the sample of the
                       sampler rule, half a sample period before that sample's clock edge.
Lane expectation       The bit-exact model lane and source generator. Every register write that the host makes
                       to a lane or its sources is also applied to the model, which then runs on the edge records
                       that the sampler rule gives for the driven waveform.
SDRAM model            Behavioural SDR SDRAM (``tb/common/sdram_model``, CAS latency 2) on the SDRAM pins. It takes
                       the pins at every rising edge of ``sdram_clk`` and puts its word for an edge on the data
                       pins at the next edge. It checks every command against the assumed device figures of the
                       SDRAM section, including the 200 us power-up wait and the refresh interval, and is told
                       of every fall of the mem reset, after which it expects the power-up sequence again.
Flash model            Behavioural SPI NOR flash (``tb/common/spi_flash_model``, JEDEC ID ``0xEF4018``) on the flash
                       pins, clocked by the ``pin`` signal of the USRMCLK model. Its busy times are divided by
                       4,000, so a 4 KB erase takes 100 us. It flags every protocol violation.
=====================  ===========================================================================================

Every group that powers the device up ends with two checks of the memory models: ``<group>.sdram_timing`` fails
on any SDRAM timing violation or pin fault, and ``<group>.flash_protocol`` on any flash protocol error. Groups
that end before the SDRAM power-up wait has passed see only idle SDRAM pins.

The serial clock edge that the DACs sample on and the mapping of channels to serial clocks are not stated
elsewhere in this specification. The testbench takes the rising edge and channel ``c`` on serial clock ``c / 6``.

Time alignment
--------------

Three figures tie the testbench's time to the device's windows. Each is measured once per run, and only
the top-level ports and the two lane ports named here are observed.

* *Sample instants.* A single gate edge is driven half a period before a known edge of the sample clock, and
  the sample index and window of its edge record are read from the record port of the lane (``record_data``
  with its window token). Every later sample instant follows at 20/3 ns.
* *Window 0.* The window of a case's step 0 is the first window that the lane publishes on its output port
  (``output_window``) after RUN. The gate waveform of a case is delayed by two windows, so that no edge can fall
  before RUN has taken effect and the model and the lane see the same records.
* *Load delay.* A spare lane runs a two-set switch image whose output 0 steps from code ``0x8000`` to
  ``0xFFFF`` when gate 0 rises. The time from the end of the window of that edge to the first load pulse showing
  it fixes which window every load pulse carries, for every lane.

A constant offset of the sampler (an edge stamped one sample late in every window) is absorbed by the first
figure, so it is caught only by the latency test.

Test plan
---------

Each test group runs in its own process. Every check prints a PASS or FAIL line, and a group ends with the line
``N passed, N failed``. The checks and the design-review faults they cover are listed in the following table.

==================  ==================================================================  ===========
Group               Checks                                                              Covers
==================  ==================================================================  ===========
unit                CRC check value ``0x29B1``, request encoder, reply parser against   --
                    stale, corrupted and foreign replies, image reader
link                OPEN_SESSION, write and read of SCRATCH, BAD_COMMAND for unknown    --
                    codes and reserved bits, BAD_ADDRESS for unaligned, unmapped and
                    unbuilt regions, READ_ONLY, bridge protocol
link_faults         RXF# and TXE# stalls, dropped CRC error and its counter, short      DR-5
                    frames of 1, 5, 9 and 13 bytes followed at once by a whole frame,
                    inter-byte timeout and its counter, a write whose ack is lost is
                    answered from the saved reply and not executed again (a repeated
                    COUNTER_CLEAR would restart the step count), a retried read gets
                    the saved word, a restarted host program is executed after
                    OPEN_SESSION, the same bytes without OPEN_SESSION are a retry
drift               Link traffic with stalls at +1,000 and -1,000 ppm and 400 ps        --
                    jitter of the usb clock
cases               Buck, inverter and diode bridge on lanes 0 to 2 against the model:  DR-1, DR-2,
                    sampler records, published outputs, every DAC word of every step,   DR-3
                    counters, OUTPUT_LATE, STATUS and SWITCH_VECTOR after a halt,
                    events per step
cable               Cable pull in the middle of a request and of a reply, an idle       DR-5
                    pull, link resumes without reset or new session, load pulse every
                    1 us throughout, and the running lane bit-exact over the run
latency             Gate edge in sample 0 and in sample 149 to the load pulse that      DR-6
                    shows it, limit 2.5 us for sample 0, the lane bit-exact, DAC
                    SOURCE, GAIN and OFFSET against the DAC word formula, WORD,
                    FRAMES, READ_ONLY and BAD_ADDRESS in the DAC region
directed            Three events and a retry in one step on every test network, shoot-  DR-1, DR-4,
                    through from sample 149 into sample 0 of the next window, retry     DR-9
                    limit reached, a vector with no table entry, LANE_RUNNING for
                    coefficient, table, shape, state and source writes to a running
                    lane with nothing written, all against the model and the faults
                    and counters that the specification fixes
reload              Diode bridge run on lane 0, halted, and the buck loaded over it     --
                    without a reset, while a fresh load of the buck waits on lane 1.
                    Both bucks run together against a fresh model lane (records,
                    published outputs, every DAC word, counters, OUTPUT_LATE, STATUS
                    and SWITCH_VECTOR after a halt), and the two lanes' DAC words
                    agree window by window and their fault and cause are equal
resets              Sample reset: lanes and load pulse held, status bit, gate edge at   DR-5, DR-6
                    the release, lanes resume without a fault, latency after it.
                    Mem reset (PLL B out of lock): a retried read executed again,
                    solvers publish every window, registers at reset values, load
                    pulse resumes. Mem reset in frame cycle 15 and in the load
                    pulse (cycle 33): one frame cut in the first, pins idle until
                    the lock returns, the first load after it with the reset
                    words or a lane step, the lane's words after that. Usb reset
                    (cable pull): first request after the plug-in answered at once,
                    pull counted. Solve reset: IN_RESET for
                    lane and scenario access, status bit, DAC keeps its words, the
                    first access after the release (sent in the same burst) answered
                    IN_RESET or with reset values, lane reloads and runs
capture             Buck, inverter and diode bridge on lanes 0 to 2 with 32 channels    DR-10
                    of their states, outputs, switch words and window numbers in both
                    formats and five channels that must read zero. Record 1: single
                    shot, FORCE before the pre-trigger steps, trigger step exactly
                    PRE_TRIGGER, length, TRIGGER_WINDOW, stays stopped, FORCE in
                    STOPPED ignored. Record 2: the release starts it, scope trigger 0
                    from two compares on lane 0 state 0, trigger step equal to the
                    model's first rise from PRE_TRIGGER on. Record 3: continuous,
                    ARM while armed ignored, block read while capture writes, STOP.
                    Record 4: single shot on the compare-hit source, trigger step
                    equal to the model's first hit from PRE_TRIGGER on.
                    Every word of every block against the lane models, the host
                    check accepting each block and rejecting one bad block per rule
capture_faults      Continuous record of two lanes. A retried BLOCK_READ whose first    DR-10, SR-6,
                    reply was lost is executed again with a newer trailer. A cable      DR-5
                    pull after 1,000 bytes of a block reply, the link back without a
                    reset and the retried block consistent. A block stalled (TXE#
                    high for 80 us) while the write pointer wraps is rejected by the
                    host check. Mem reset during a record: the first request after it
                    sees IDLE and the reset values, BLOCK_READ refused IN_RESET until
                    the SDRAM is ready again, the ring kept, a new record from offset
                    0 with record number 1. Every accepted block against the models
monitors            Four scope triggers on compares of lane 0 (state 0 with             --
                    hysteresis, the window number), every pin change in one phase and
                    the pin levels of every step against the trigger rule applied to
                    the model's steps. Interlock on lane 1: latch, TRIPS, gates_off
                    delay, a clear with the pin low used up, clear after the release,
                    the forced windows, and the lane bit-exact against the model with
                    its gates off in those windows. Solve reset with the monitors
                    configured and a fault latched: the first read after the release,
                    settings, mask and pins reset, latch and GATES_OFF kept
flash               READ_ID, erase of a 4 KB sector of the update region, program and   DR-7
                    read back of a page, BUSY refusal during the erase, erase of the
                    golden region refused with nothing sent to the flash, COMPLETED
rates               Six lanes against the model as in cases, STEPS of every lane        --
                    within the windows ended at its halt, a continuous record of 32
                    channels of every lane read back in blocks back to back, every
                    block accepted by the host check and every word equal to the
                    models under the snapshot rule, STALE_STEPS, capture of 64 MB/s
                    at the SDRAM pins with no overflow and an unbroken record,
                    readout of at least 30 MB/s
quantities          Lane 0 with two steps whose ``output_valid`` comes in phase 84,     --
                    its image found with the model at the start offset of lane 1.
                    Continuous record of lane 0's window and step record and lane
                    1's window, triggered by a compare of lane 0's step record: the
                    trigger in the window of the first such step, every record step
                    holding lane 0's step of lane 1's window, STALE_STEPS zero
snapshot            A directed lane whose steps into a dividing set end after the       --
                    budget: a late step that sends state 0 three times before its
                    commit, and a late step whose next step sends state 0 before
                    capture reads it. Each of their record steps and every other
                    one against the step each lane held at the take, word for word,
                    and STALE_STEPS
==================  ==================================================================  ===========

A step whose ``output_valid`` comes after solve phase 84 misses the snapshot of phase 85, and its window's DAC
words are those of the step before it (Output crossing of the I/O Timing section). The model's cycle count and
start offset put ``output_valid`` in phase ``4 + s + cycles``, and where that exceeds 84 the DAC check expects
the words of the step before. Over a run the lane's OUTPUT_LATE must grow by exactly the late steps whose step
before was published in time, which is the counting rule of the crossing. The log gives the number of windows
whose words come from the step before.

The three-event steps are found with the model. The model runs the case window by window, and in every window
without records of its own a copy of the lane tries three gate edges at random samples, with the case's vector
restored in sample 0 of the next window. The first trial that takes three events and a retry in its step is
driven on the device. The test fails when no trial qualifies, and it then reports the most events and retries
that any trial reached.

Capture and monitor checks
--------------------------

The capture groups load every lane before the first one runs and arm their first record 220 us after that,
once the buck's gate waveform (from 211 us of its case on) has started. After a full load the time base is
measured again, so that window numbers stay within half their 16-bit range of it. The capture checks take the
32 words of a step from the lane models. The window number of lane 0 in channel 0
names the model step of every lane, and a word is the model's state, output, switch word or window of that step
in the channel's format. The gate vector of the switch word is that of the last record kept up to the end of the
step's window since RUN, applied or not, and zero before the first. A block is compared only when the host check
accepts it, except for the stalled block below. After the lanes are halted each lane holds the step that its own
window word names.

A lane halted by a CONTROL write finishes its step and publishes it, and ``lane_running`` then falls before the
step record, window and switch words and the commit have been sent. The lane's quantity tail therefore runs to
its commit whatever ``lane_running`` does, and the check ``capture_faults.halt.last_step_committed`` shows both
lanes holding the last step that STEPS counts and the DACs show. Before that change the check failed in every
run, with both lanes holding the step before their last. The word checks accept either step.

The ring of 2^21 units fills in 0.52 s, which a CI run cannot reach. The SR-6 test therefore moves the record's
accepted and written counts (``accepted_units`` and ``written_units`` of ``capture_record``, public in the
testbench only) to 64 units before the wrap while no chunk is being written. The host then asks for units 0 to
511 with a write count below the wrap and holds TXE# high for 80 us. Capture writes on, the ring wraps and
overwrites the first units of the block before the readout reaches them, and the trailer count passes
``u + R``, so the host check rejects the block. The test shows the rule and the trailer at the pins, but not a
wrap that the record's own counts reach. A record re-armed while a block streams cannot be produced from the
host, because by the host link section the ARM write waits in the frame register until the block reply ends.
No top-level test sends one during a block. That case and the trailer record number it changes are checked
only by the capture unit testbench.

A mem reset cannot be followed by a request in the first mem cycle after the release, because the usb domain is
held until the usb clock has run for 256 cycles. The capture_faults group sends a STATUS read whose reply is
lost in the reset, so its retry is the first request the link carries after it. The mem reset is made with the
lanes halted, while a continuous record of their held values is written, so that the DAC checks of the lanes
are not cut by it.

The pins of the scope triggers change at the start of solve phase ``SNAPSHOT_PHASE + 2`` of the monitor unit,
taken from the unit's parameter (89 in the top level, so phase 1). The level the pins show there is compared
with the level after the last step whose commit, four solve cycles after its ``output_valid``, came before the
snapshot phase. The interlock test drives the pin low in sample 75 of window ``k``. The gate filter decides at the token of
a window whether the next window is forced, so the first forced window is ``k + 1``, and the test accepts
``k`` or ``k + 1`` as the monitors section allows.

Every check is shown to fail on a bad expectation. A planted run flips one bit of one expected DAC word, adds one
to an expected counter and to the expected OUTPUT_LATE growth, adds a record to an expected window, flips one bit
of an expected published output, lowers the latency limit to 1 us, expects the wrong CRC check value, expects a
count that a re-executed COUNTER_CLEAR would give, and hides from the DAC receiver the whole frame that follows a
cut one. For the capture, monitor and flash groups it tightens tRCD of the SDRAM model to 30 ns, lowers the flash
model's shortest clock period to 1 us, expects the window word of a step from the wrong bit, a trigger one step
late, a trigger pin change one phase late and the first forced window one earlier, changes one bit of the flash
page, and gives the host check a ring twice its size. For the quantities group it expects the trigger one window
late, one bit more in the step record of the first phase-83 step and one stale step. A further plant per group adds one to an expected register
value or count of every other check, or gives the host a write count of zero, so that each block is asked for as
unwritten. The wrapper fails unless each named check reports FAIL in its planted run.

Image loading
-------------

The image of a case does not hold ``LEG_PAIRS``, so the loader writes it from the legs of the case metadata
before RUN (pair ``p`` from the ``p``-th leg, unused pairs zero).

A CI run skips the coefficient and topology words that are zero, because a lane memory is zero after
configuration and is written only by the host. The full load, in which every line of the image is written, is
selected with ``--full-load`` and is part of the long run. A short run uses an inter-byte timeout of 2,000 mem
cycles, written to FRAME_TIMEOUT, and the long run keeps the default of 131,072.

A load over another network must leave every COEFF and TOPOLOGY word of the new image in the lane (Lane registers
of the Solver Lane section). The reload group writes every register word of the buck image, ``LEG_PAIRS``
even when it is zero, and every memory word where the buck image differs from the word the bridge left, zeros
included. The memories then hold what a write of every word leaves, with 257 writes instead of 6,450. The long
run writes every word. The model lane of the reloaded buck is a fresh one that takes the whole image. The buck's
waveform is moved earlier by whole windows, so that its first edge comes in window 4 and the 200 windows of a
short run hold 27 events (20,000 windows in the long run). The planted
run ``reload_zeros`` skips the zero memory words of the reload instead, which leaves the bridge's words where the
buck's are zero, and the reloaded lane's published outputs, DAC words, counters and switch vector fail, as does
the comparison with the fresh lane.

Running
-------

``make -C tb/top`` builds the testbench into ``build/top_tb``, and ``COVERAGE=1`` builds it with line coverage.
``python3 -m pytest tests/test_top.py`` builds it, runs every group and every planted run three at a time, and
fails on any FAIL line, a missing closing line or a crash. Under ``pytest -n`` the first worker runs the groups
and the others read its logs. ``--verbose`` prints every DAC word that differs from the model, with the model's
cycle count of its step and the times at which the lane popped the window's token and published the step. The
environment variable ``GRASSBIRD_LONG=1`` runs 100,000 windows per network (60,000 in the rates group) with the
full load and the default frame timeout, outside CI. The capture, capture_faults, monitors and flash groups were
run once that way (``Vgrassbird_top --tests <group> --long --full-load``) with the testbench of commit 482b25d.
They took 358, 281, 137 and 4 s and passed every check except the listed miss of capture_faults. The threshold
change of the monitors group in commit 515eea2 has not been run that way. A group can also be run alone
(``build/top_tb/obj_plain/Vgrassbird_top --tests cases --windows 1000``).

Run times
---------

The wall time of each group and planted run, as the log of the run records it, is given in the following table.
The run is ``GRASSBIRD_NO_PREBUILD=1 python3 -m pytest -n 6 tests/test_top.py`` at commit 482b25d, which runs
three groups at a time on a shared 15-core machine, and took 123 s in all (21 passed, 3 expected failures).

==============  =======  =======================================================  =======
Group           Wall, s  Planted run                                              Wall, s
==============  =======  =======================================================  =======
unit                0.0  crc, block                                                   0.0
link                1.2  --                                                            --
link_faults         6.9  retry                                                        7.9
drift               2.6  --                                                            --
cases              33.3  --                                                            --
cable              26.9  --                                                            --
latency             2.3  dac, counter, record, output, latency                        2.3
directed           49.0  --                                                            --
resets              3.1  dac_reset                                                    3.6
capture            44.5  sdram, capture_word, capture_trigger, capture_registers     44.2
capture_faults     35.2  capture_check, capture_word, capture_registers              36.9
monitors           13.0  trigger_phase, interlock_window, monitor_registers          13.6
flash               3.9  flash_pins, flash_data, flash_registers                      4.8
==============  =======  =======================================================  =======

The reload group came later. At commit d4a909d the same command (with ``-q -p no:cacheprovider`` and no ``-n``)
took 170 s for 28 passed and 1 expected failure, with 13.7 s for the reload group and 12.5 s for its planted run
``reload_zeros``. Run once with ``--long --full-load`` on the testbench of that commit, the reload group wrote all
6,450 words of the buck image over the bridge and passed 67 of 67 checks in 741 s, with 20,003 windows on the
reloaded buck (5,938 events) and 20,024 on the fresh one.

The rates group came after that. At commit 0c0e5bb, ``GRASSBIRD_NO_PREBUILD=1 python3 -m pytest -q -p
no:cacheprovider tests/test_top.py -k rates -n 2`` ran every group and planted run, three at a time beside other
jobs on a shared machine, and gave 3 passed in 228 s. The rates group took 47.8 s and its two planted runs 51.1
and 45.0 s, against 55.7 s for capture and 59.9 s for directed in the same run.

Coverage
--------

With ``GRASSBIRD_COVERAGE=1`` every group writes a ``coverage.dat`` file, and
``tb/top/coverage_summary.py build/top_tb/run/*/coverage.dat`` gives the share of RTL lines hit, per file and in
total, against the release target of 90%. A line counts when it carries a line or branch point of Verilator and
any of its points was hit.

The thirteen groups, built with ``COVERAGE=1`` from the testbench and RTL of commit 0c2a679 (before the
compare-hit record of the capture group) and run with 1,000 windows per network (``Vgrassbird_top --tests
<group> --coverage <file>`` for each group), hit 1,396 of 1,466 RTL lines, which is 95.2% and meets the
target. The fourteen groups of commit 31c5567, the same tree with the phase drift group and the lane's quantity
tail kept through a halt, run by ``GRASSBIRD_COVERAGE=1 python3 -m pytest tests/test_top.py -k test_group``, hit
1,415 of 1,471 RTL lines, 96.2%. The capture, SDRAM, flash and monitor files are all above 90%.
The files below 90% are listed in the following table. The lines missed there are host reads of the source
registers, the global and counter registers of scenario control, the saturation of a source sum, and in the
lane's record intake two table functions that are evaluated only at elaboration and the overflow branch, which
no group exercises.

====================================  =====  =====  =======
File                                  Lines    Hit  Covered
====================================  =====  =====  =======
``rtl/lane/lane_records.sv``             17     13    76.5%
``rtl/scenario/scenario_control.sv``     46     38    82.6%
``rtl/scenario/source_engine.sv``       139    124    89.2%
``rtl/scenario/counter_bank.sv``         28     25    89.3%
====================================  =====  =====  =======

``make coverage`` builds the testbench with line coverage in ``build/coverage``, runs every group that the bench
lists, requires each group's closing line and a coverage file from every group that simulates RTL, and fails
below 90%. On the tree of commit c3c6c87 with the Makefile of commit ab6196f (``COVERAGE_JOBS=1``) it hit 1,518
of 1,576 RTL lines, 96.3%. The directed group gave 110 passed and 3 failed (the three-events misses), and every
other group passed. The summary over the link group's file alone gives 75.4% and exits 1.

An earlier run of the nine groups without the capture, monitor and flash groups, at commit 294d297, hit 926 of
982 lines (94.3%).

Events per step
---------------

After each network run the cases group reads the lane counters over the host link and prints one line per
network. The events per step are EVENTS divided by STEPS, and the counters equal those of the bit-exact model
in every run below. The figures of the CI run (1,000 windows) and of a run of 20,000 windows
(``Vgrassbird_top --tests cases --windows 20000``), both at commit da15f9e, are given in the following table.

===========  =======  ======  ======  =====  =====  =======  ==========  ==========  =========
Network      Windows  STEPS   EVENTS  GATE   DIODE  RETRIES  CUT_CYCLES  CYCLES_MAX  Per step
===========  =======  ======  ======  =====  =====  =======  ==========  ==========  =========
buck_dcm       1,000   1,009     177    134     43        0           3          77     0.1754
inverter_rl    1,000   1,022     184    184      0        6           7          76     0.1800
bridge_rc      1,000   1,035       0      0      0        0           0          35     0.0000
buck_dcm      20,000  20,009   5,878  3,934  1,944        0           3          77     0.2938
inverter_rl   20,000  20,022   3,724  3,724      0       22         129          80     0.1860
bridge_rc     20,000  20,035       4      0      4        2           2          88     0.0002
===========  =======  ======  ======  =====  =====  =======  ==========  ==========  =========

CUT_FOURTH and CUT_RETRY are zero in every run. STEPS exceeds the windows because a lane runs from RUN until
its halt. An event whose pass the budget check would cut is not taken and not counted, so no step of these
runs resolves more than two events and CUT_CYCLES counts those steps. bridge_rc has no event in the first 1,000
windows, because its source starts at zero phase and first exceeds the capacitor's initial 300 V after 3.75 ms.

The 1,000-window run passes every check. The 20,000-window run failed ``dac_words`` in one window: bridge_rc
window 3296, a step of 88 cycles whose last pass divides and which publishes 1,066.7 ns after the window end, past
the snapshot. The budget check leaves out divisions, as the Step deadline section states, and the DACs then show
the step before. The DAC check has expected those words since commit 5d20ade, and with it the 100,000-window cases
run passes, with 4 such steps on inverter_rl and 10 on bridge_rc. At commit d113625, before the record intake took
a word every cycle and before the step deadline counted from the window, the same run had 100 such windows (98
late tokens behind records of the last samples, and steps of 85 and 97 cycles).


Full-length runs
----------------

The full-length runs of the top-level testbench (``GRASSBIRD_LONG=1``, 100,000 windows per network with the
full load) are made outside CI. The runs that decided the DAC check of late steps are listed in the following
table.

==========  =======================================================  ========  ====================================
Commit      Run                                                      Wall, s   Result
==========  =======================================================  ========  ====================================
18a18a2     ``cases``, ``--long --full-load --verbose``                 2,056  ``dac_words`` failed in 6 words
                                                                               of inverter_rl and 4 of bridge_rc
5d20ade     ``cases``, long, ``--verbose``                              1,574  every check passed
5d20ade     ``directed``, long, ``--verbose``                           1,857  every check passed except
                                                                               ``three_events_pattern``
5d20ade     ``cable``, long, ``--verbose``                              1,467  every check passed
5d20ade     CI-length ``tests/test_top.py``                               167  25 passed, 1 expected failure
==========  =======================================================  ========  ====================================

The ``dac_words`` misses of the long runs at commit abb48f9 were the late steps of the Events per step section,
and the testbench expected the wrong words. At commit 18a18a2, ``Vgrassbird_top --tests cases --long
--full-load --verbose`` (2,056 s) still failed on inverter_rl in windows 2,835, 53,665, 60,319 and 80,318 (6
words) and on bridge_rc in 4 of its 10 late windows (4 words, the other 6 late windows change no word). Every
differing word equalled the word of the step before, and every published output and counter matched the model.
Run with the start offset of those steps (1), the model shows in all 14 late steps a last pass in which one
crossing monitor divides, and a publish in cycle 80 (inverter_rl) or 88 (bridge_rc) against a budget of 79, so
``output_valid`` comes after phase 84. The Output Crossing and Step Deadline sections of I/O Timing specify the
previous outputs for such a step and say that a division in the last pass is not reserved, so the RTL is as
specified and is unchanged.

Since commit 5d20ade the DAC check takes the words of the step before wherever the model puts ``output_valid``
after phase 84, and OUTPUT_LATE must grow by the late steps whose step before was on time (a planted extra count
fails it). With that commit the ``cases`` (1,574 s), ``directed`` (1,857 s) and ``cable`` (1,467 s) long runs,
three at a time with ``--verbose``, passed every check except the known ``three_events_pattern`` miss of the
three-events test. OUTPUT_LATE grew by 4 on inverter_rl in all three groups and by 10 on bridge_rc in the two
that run it. In 100,000 windows of the cases run the late steps of inverter_rl are one cycle late and those of
bridge_rc nine cycles late. The CI-length top-level suite at 5d20ade (``GRASSBIRD_NO_PREBUILD=1 python3 -m
pytest tests/test_top.py``) gave 25 passed and 1 expected failure in 167 s, with every OUTPUT_LATE check at zero
and the planted count caught.

The rates group was run long (``Vgrassbird_top --tests rates --long --full-load``) in ``make long-top`` at commit
6487a8e, beside other jobs. It passed all 134 checks in 1,256 s, most of it in the full load of the six lanes,
which spans 60.3 ms of simulated time against the 60 ms of the record. Its figures are given in the following
table.

=========================  ========================================================================
Figure                     Run at commit 6487a8e, 60,000 windows from window 0 of lane 5
=========================  ========================================================================
Capture                    64.00 MB/s, 3,778,754 bytes at the SDRAM pins in 59,043.3 us against
                           3,778,771 at 64 bytes a microsecond, OVERFLOWS 0, the record unbroken
                           over 60,076 steps (windows 64,746 to 124,821)
Readout                    49.95 MB/s, 45 blocks of 64 KB, no retry, 13 WRITE_COUNT reads
Capture words              1,474,560 words of 46,080 steps, every one equal to the models at the
                           step each lane held at the take, stale lanes included
STALE_STEPS                16, equal to the stale record steps, each after a step that the model
                           publishes after phase 84
STEPS, lanes 0 to 5        60,126, 60,123, 60,120, 60,116, 60,113 and 60,110, each equal to the
                           windows ended before its halt was sent or one more
CUT_CYCLES, lanes 0 to 5   3, 358, 6, 3, 358 and 6 (CUT_FOURTH and CUT_RETRY 0)
OUTPUT_LATE, lanes 0 to 5  0, 2, 6, 0, 2 and 6, as the model gives
=========================  ========================================================================

The readout figure is the link's, 83% of the 60 MB/s of the FIFO bus, and it stays below the capture rate, so
a continuous record that is read back at once falls behind by about 14 MB/s.

Gain RAM collisions
-------------------

The DAC units' gain RAM declares cross-port collisions as don't-care. The scaling read is disabled in every cycle
of a register port gain write, except in the reset sweep, so only the sweep can meet one (channel 0 on idle
cycles, channel 1 with a strobe), and the sweep's reads are never used. Built with ``GAIN_COLLISION_CHECK`` (the
I/O benches, the top-level testbench and the RTL session of ``make netlist-smoke``), each unit stops the
simulation with an error on a collision outside the sweep, reads a random word on every collision, and reports
its sweep collisions when the bench ends. Synthesis never defines it, and the DAC units synthesize as before the
check was added (the ``write_verilog`` output of ``synth_ecp5`` is identical). Yosys places the register port on
DP16KD port A and the scaling read on port B, and the RTL names the two by their use, not by DP16KD port.

The runs with the check are listed in the following table. No collision came outside the sweep in any of them.

==========  ===============================================  ============================  ============================
Commit      Run                                              Result                        Sweep collisions a unit
==========  ===============================================  ============================  ============================
7d977a1     ``tb/io/run_io_benches.sh``                      passed                        3 and 11
7d977a1     ``tests/test_top.py``                            26 passed, 1 expected         3,709 in the resets group
                                                             failure, 259 s
5c089be     ``tests/test_top.py``                            the same, 273 s               3,709 in the resets group
0047b24     RTL session of ``make netlist-smoke``            trace equal to the netlist's  803
==========  ===============================================  ============================  ============================

A copy in which the scaling read no longer skips a host gain write stops ``tb_dac_scaling`` at 125 ns, which the
I/O bench script checks in CI. That fault changes no DAC word, because the next idle read replaces the random
word before a strobe uses it, so only the check sees it. The top-level tests write the gains of unit channels 1
to 3 only, where that fault does not collide. The netlist's DP16KD model returns the old word on a collision, and
no proof covers the port schedule.


Four-state run
--------------

The four-state run simulates the whole image in Icarus, from power-up through the reset sequence of the clock
and reset plan and a short host session, and checks that no pin, no register that drives a pin and no register
with a reset value holds an unknown bit after its reset ends. It is made by ``make xcheck`` outside CI, because
Icarus takes about 15 minutes to compile the image.

Icarus 13 cannot elaborate the RTL. It rejects ``'{default: ...}`` patterns, functions that return an unpacked
array, ``string`` parameters passed down the hierarchy and unpacked arrays connected element by element to
ports, in about 25 places in ten files, most of them in the lane. The image is therefore expanded by yosys
(``read_slang``, ``proc`` and ``bwmuxmap``) into one flat module of plain Verilog, and no RTL file is changed.
The expansion keeps every register and memory with its reset, and the primitives are simulated by the models
of ``tb/common``. Each ``if`` becomes a multiplexer, which gives an unknown result on an unknown select where
the RTL would take the else branch. A ``case`` becomes a ``casez`` table that takes its default on an unknown
select, as the RTL does.

The checks are listed in the following table. A register drives a pin when it lies in the fan-in of an output
or bidirectional port. The data input of a tri-state buffer is not followed, because it reaches the pin only
while the buffer is enabled, where the pin check sees it. A register has a reset value when its asynchronous or
synchronous reset control, evaluated with every reset net asserted and every other signal unknown, is active.
Registers without a reset value (datapath registers) and memories are not checked themselves, so an unknown in
one of them counts only where it reaches a pin or a checked register.

===============================  ===========================================  ===================================
Item                             Sampled                                      Known from
===============================  ===========================================  ===================================
Output and bidirectional pins    falling edge of each of the four clocks      16 cycles of every clock after the
                                                                              power-up release, then always
Registers that drive a pin       falling edge of their clock                  16 cycles of their clock after
                                                                              their domain's reset ends
Registers with a reset value     falling edge of their clock                  same
===============================  ===========================================  ===================================

The board reset is held for 1 us, during which both PLL models lock. One gate of every lane toggles every 2.5
us from 3 us on. At 8 us the host sends 14 requests through a model of the bridge chip. They open a session,
read and write the system registers and a register of the solve and of the mem region, hold the solve domain
in reset across one read (answered IN_RESET) and release it, and hold the sample domain in reset for 2 us.
Every reply is checked. No network is loaded, so the lanes stay halted, and no capture is armed. The SDRAM is
not modelled and its data pins are pulled up as in the pin plan.

At commit a2b25e0 the register list held 90 bits of registers that drive a pin and 16,117 bits of registers with a
reset value, and the other 25,896 register bits, 24,072 of them in the lanes' datapath, had no reset value. The run
of ``make xcheck`` at that commit took 17 min 27 s on two cores with the planted run beside it (26.4 us simulated),
1 passed (the planted DAC reset fault is caught) and 1 expected failure. A repeat at commit 3676f5a, with the image
of the same RTL reused and only the planted image rebuilt, gave the same result in 16 min 6 s. The latest run, on
the RTL of commit e937cdf, gives the results in the following table. In every run each pin and each register that
drives one is known from its settle cycle on, and every reply of the host session is correct.

===============================  ===========  ==============  ==================================================
Register                         Unknown      Domain, unit    Cause
===============================  ===========  ==============  ==================================================
``word_c`` of the four DAC       1.19 us to   mem, DAC units  Reset only so that the sweep's first write has the
units                            the end                      reset word, then loaded on every cycle from the
                                                              scaling pipeline, which has no reset and carries
                                                              data only after a strobe. The word memory takes
                                                              it only in the sweep and for a valid channel
``head_gap``, ``head_match``     1.19 us to   mem, capture    Registered from the step FIFO head on every
of the capture record            3.59 us                      cycle, while the FIFO is still empty. They are
                                                              used only with ``head_ready``, so nothing else
                                                              becomes unknown
===============================  ===========  ==============  ==================================================

The run on the RTL of commit e937cdf (``make xcheck``, 1 passed and 1 expected failure in 8 min 22 s, with the
image of the same RTL reused from an earlier build and the planted image rebuilt) gave the table above. The first
run, at commit a2b25e0, had also found the ``seen`` flags of the six gate filters unknown from 3.08 us on, because
the sampler read a fourth leg pair from above bit 23 of its 24-bit ``LEG_PAIRS`` copy. This is the leg pair fault
that the first netlist run also found, and it left the shoot-through bit of every edge record unknown. The
Interface Reference gives four pairs, and commit f89a09e widened the register, its crossing and the sampler's check
to 32 bits, after which the flags are known. ``word_c`` has been checked since the DAC units were rebuilt at commit
455f3b4. Neither row is a functional fault, and they keep the test an expected failure.

The check was seen to fail on a planted fault. With the reset of ``framing`` removed from the DAC units' frame control, the
chip select and data pins and the pin registers of all four DAC units were unknown from 1.19 us to 2.17 us,
until the first frame, and the test reports them.

Since the usb domain runs on the usb PLL's output, the register list takes ``clk_usb`` as the usb domain, and the
usb registers and the pins are sampled on its falling edge (commit 3ad75c0). The list then holds 84 bits of
registers that drive a pin, 4 of them in the usb domain, and 16,321 bits of registers with a reset value. The
register check (``test_image_known_after_reset``) is unchanged and stays an expected failure on the six
registers of the table above. The requirement is judged by a test of its own (``test_outputs_known_after_reset``),
which asks for no unknown other than a listed register with a reset value, every pin register group of the
closing summary with no failing check, 14 host replies and the closing line. ``make xcheck`` at commit 3ad75c0
gave 3 passed and 1 expected failure in 16 min 54 s on two workers, with 12 pin register groups at 0 failing
checks and 14 of 14 replies. On the planted image the verdict gives 46 misses, among them ``pin register group
mem dacs: 98 failing checks of 30 bits``.

Undefined-bit review
--------------------

The undefined bits that the front end leaves are listed by ``tools/undef_report.py`` by source line and reviewed
one by one in ``tests/cases/undef_reviewed.txt``. On the RTL of commit 896bdf2, after ``proc``, ``opt_clean``
and ``opt_muxtree``, they are 12,561 constant x bits in 1,828 cells and the 20 read ports of the DAC units'
six-word memories, whose 3-bit addresses could exceed them, in 77 groups. The list holds a 78th line for the one
read_slang warning, which leaves no x bit (``word_held`` in the capture readout holds during reset).

``make undef`` (10 min 27 s with the tool of commit 7c4e47f, most of it the SAT run) proves that 66 of the 77
groups change no register, memory, black-box input or pin for any register state and any value of the other x
bits. The groups are listed by outcome in the following table.

================================================  ======  ==================================================
Outcome                                           Groups  Shown by
================================================  ======  ==================================================
Leaves of case and if trees filled with x             54  SAT run of ``make undef``
Array reads guarded or with every index in range      12  SAT run of ``make undef``
Address held in range by its registers                10  induction proof in CI
Interlock ``trip_count`` read, word never sent         1  reading the bridge
================================================  ======  ==================================================

Eleven groups reach a register. In ten (the DAC memories and the ``selected`` index of both region decoders) the
registers that drive the address hold it in range, which the SAT run does not know, and an induction proof in CI
(``tests/cases/undef_ranges.sv``, yosys ``sat -tempinduct``) shows those ranges. The eleventh is the interlock
read of ``trip_count`` for the refused entries 5 to 7, 14 and 15, whose word reaches ``reply_word`` in the bridge
but is never sent, because a reply with BAD_ADDRESS has no body. By this review no undefined bit other than the
fixed leg pair read can change what the pins show, so no RTL was changed.

The list check and the proof run in CI (``tests/test_undef.py`` at commit cc9b9ce, 5 passed in 46 to 54 s on
three workers). The list check fails on a planted fifth leg pair in the sampler's shoot-through loop, which
``make undef`` also shows reaching bit 16 of every lane's ``record_word``, and the proof fails on a planted fourth
unit index in the memory region decoder. That the interlock word is never sent rests on reading the bridge, and
the full CI suite was not run with the new tests.

Lane proofs
-----------

Six properties of the lane are proved with sby in CI (``tests/test_formal.py``, ``formal/lane``), each on the
smallest unit that holds it. Every check takes its reference from the Solver Lane and Lane Microarchitecture
sections, written in the harness and not copied from the RTL. The checks are listed in the following table, in
which ``M`` and ``C`` are the monitor quads and crossing monitors of a batch as in the cycle table, ``t`` is
``time_now`` and ``f_edge`` the edge fraction.

===========  ====================  ========================================================================  =====
Check        Unit                  Property                                                                  Depth
===========  ====================  ========================================================================  =====
shift        monitor unit          both shifters equal the row arithmetic for every row shift and every      4
                                   row sum within ``2**39``
judge        monitor unit          flips and the inconsistent flag equal the consistency check with BAND     8
crossing     monitor unit,         the divider is loaded once with ``|y0|``, ``|dy|``, ``3 |dy|`` and the    13
             divider cut           index of every crossing monitor of a batch, in cycles ``M + 5 + 9 j``
                                   after start, only when no monitor of the pass is inconsistent, and done
                                   comes in cycle ``M + 5 + 9 C``
select       monitor unit,         the best candidate of a pass is the earliest fraction read nine cycles    33
             divider cut           after a load with ``t + tau < 65536``, the lower index winning a tie,
                                   with ``best_time = t + tau`` and ``best_after_edge = (tau >= f_edge)``
divider      divider               the quotient read nine cycles after a load is ``floor(n * 2**16 / d)``    3
                                   for every 36-bit ``n < d``
sequencer    sequencer             no interpolator run launches while another one issues                     26
===========  ====================  ========================================================================  =====

Every check is a k-induction proof at full width. The sequencer check closes at 20 steps. Its rule is needed by the
shared row search of commit 0a33bcb, which takes item 0 from an idle issue stage. The depth is chosen so that the
base case reaches the cycle in which the planted fault of that check shows, and each check is run on a build-folder
copy of the RTL with its fault and must fail there with a trace. The faults are a strict band compare (judge), a
fresh-sum low bit tied to zero (shift), the launch guard removed (sequencer), the sign test of an on diode inverted
(crossing), a later candidate taking a tie of fractions (select) and a digit 3 recorded as 2 (divider).

The crossing and select checks make the divider a cut point, so its quotient is free in every cycle. The select
check takes as the fraction of a monitor exactly the quotient of the ninth cycle after its load, which the
divider check proves, so a read in any other cycle fails. Detection reads ``y0`` and ``dy`` from the shifter
results, which the shift check proves. The divider check holds no multiplier. It accumulates ``q * d`` in Horner
form from the digit that each cycle appends to the quotient and asserts ``0 <= n * 4**k - q * d < d`` after every
step ``k``, with the partial remainder equal to that difference, which after the eighth step is the definition
of the floor. A direct compare with a division operator or with the product ``q * d`` ran for about two minutes
without a result, at 36 bits and on an 8-bit copy of the divider alike, and was stopped.

The inputs of each check are free except the interface rules in the following table, each written in the
harness as an assumption.

=========================  ==========================================  ============================================
Input                      Assumption                                  Reason
=========================  ==========================================  ============================================
``rst``                    asserted in the first cycle                 the units start from reset
``read_sum``,              sums within ``2**39``, index below 12       at most 21 products of 18-bit words, and a
``read_index``                                                         monitor names one of the 12 switches
``start``                  not during a batch, during a reset or in    the sequencer starts a batch ``w + 5``
                           the six cycles after one                    cycles after its pass issues (the valid
                                                                       bits take the reset, and task
                                                                       ``monitor_reset`` proves the outputs free
                                                                       of the unreset registers)
``slot_role``              steady from the cycle before start to done  the descriptors are loaded in the first
                                                                       issue cycle of the batch
``divide_allowed``         steady during a batch                       the sequencer updates it at done
``pass_start``             not during a batch                          raised before the first batch of a pass
``time_now``               at most 65,536, steady during a pass        moved only between passes
``edge_fraction``          steady during a pass                        the head record moves within a pass only
                                                                       when no record is pending, and
                                                                       ``best_after_edge`` is not read then
divider load               ``n < d`` and the triple equal to ``3 d``   a crossing has ``|dy| > |y0|``, and the
                                                                       crossing check proves both
SHAPE sizes (sequencer)    change only while the lane is halted        written from the register port
=========================  ==========================================  ============================================

The sequencer's side of the monitor unit's rules is not proved, and the quad that the read port returns is free
in the monitor checks, so which quads are read is covered by simulation only. At commit a2f5a6f,
``GRASSBIRD_NO_PREBUILD=1 python3 -m pytest -q -p no:cacheprovider -n 1 tests/test_formal.py`` gave 12 passed in
254 s on one worker, of which the crossing check took 66 s, the select check 46 s and its planted run 47 s.

The monitor's judgement valid bits and ``best_valid`` take the lane reset (commit 6c92a4c). Task ``monitor_reset``
runs two copies of the monitor unit on the same inputs, every unreset register free and independent in each,
after a two-cycle reset, and proves by k-induction (depth 6, 258 s on one core) that every output the sequencer
reads agrees in every cycle. The two-cycle reset is argued from the reset synchronizer and is not proved. With
the deeper shift and judge tasks of commit 3308eef, ``tests/test_formal.py`` gave 15 passed in 307 s on three
workers.

Rates
-----

The rates group runs every lane, capture and readout together at their stated rates. Lanes 0 to 5 run
buck_dcm, inverter_rl, bridge_rc, buck_dcm, inverter_rl and bridge_rc. A CI run puts a second buck on lane 4
instead of the inverter, whose load alone takes about 25 s of the run. Lane 5 first serves the calibration and
the load delay. It is then halted and its network is loaded over the switch image, as in the reload group. Once
the SDRAM is ready every lane is started and a continuous record of 32 channels is armed. The channels hold the
window number, states 0 and 1, output 0 and the switch word of every lane, and outputs 1 of lane 0 and 2 of
lane 3. Channel 0 is the window number of lane 0.

When the first block is known to be written, the host reads the record from unit 0 on in blocks of 4,096 units
(64 KB) in the long run and 1,024 units in a CI run. Each block is asked for as soon as the reply of the one
before it has been taken, and WRITE_COUNT is read only when it does not yet cover the next block. The run ends
a set number of windows after the start of lane 5, 1,000 in a CI run and 60,000 in the long run. The record is
then stopped, every lane is halted and checked against the model as in the cases group, and every block is
compared word by word with the lane models. The window words are unwrapped around the arrival time of their
block, because the long run passes half the 16-bit window range.

A lane whose step commits after the take of solve phase 89 is stale at that snapshot, and capture records its
step before (Quantity snapshot in the Capture section). The group therefore watches the registered commit of
every lane and the take cycles at the quantity snapshot (``commit``, ``solve_phase`` and ``solve_aligned`` of
``quantity_snapshot``, public in the testbench only). A commit seen in the take cycle counts for that take. The
record step that lane 0's window word names belongs to the first take after lane 0's commit of that step, and
every other lane is expected to hold the step of its last commit up to that take. A record step with a lane that
did not commit between the take before and its own is counted as stale, and the count must equal STALE_STEPS.

A stale lane must show its held step in every word, like any other lane. For a word that differs, the report
gives whether the lane was stale and whether the word equals the lane's next step, as figures only. A CI run of
1,000 windows has no stale lane, so there the words of stale lanes are checked by the snapshot group alone.

Both rates are taken in simulated time over the readout interval, from the request of the first block to the
reply of the last. A megabyte is 10^6 bytes, so 64 MB/s is 32 channels of 2 bytes in every 1 us step. The checks
of the group and their limits are listed in the following table.

=========================  ================================================================================
Check                      Passes when
=========================  ================================================================================
``rates.capture``          The SDRAM words written over the interval are within 38 steps (64 bytes each) of
                           64 bytes per microsecond, OVERFLOWS is zero and the record is still running.
``rates.readout``          The block data that the host takes over the interval reaches 30 MB/s.
``rates.blocks_accepted``  The host check accepts every block.
``rates.capture_words``    Every word of every block, stale lanes included, equals the lane models at the
                           step each lane held at the take, and the first window of each block follows the
                           last window of the block before.
``rates.stale_steps``      STALE_STEPS after STOP equals the record steps with a stale lane.
``rates.record_unbroken``  After STOP, WRITE_COUNT holds four units for every window from the first step of
                           the record to its last, and STATUS shows no overflow or solve reset stop.
``rates.steps.laneN``      STEPS lies between the windows ended before the halt was sent and the windows
                           ended when it was answered, and is at least the windows of the run.
=========================  ================================================================================

The tolerance of 38 steps is the bound on steps between the snapshot and the ring (FIFO sizing in the Capture
section), which can be held back at either end of the interval. A halt takes effect between its request and its
reply, so the steps bound spans the windows that end in between, at most one in the CI run at 0c0e5bb. The cut-step
counters and the OUTPUT_LATE growth of each lane are printed in a table. The lane checks compare them with the
model, and no limit applies to them.

The planted run ``rates_halt,rates_throttle`` halts lane 4 as soon as it runs and lets the bridge model hold TXE#
high for ten usb cycles at a chance of 0.2 in every cycle, which leaves about a third of the link.
``rates.readout`` and ``rates.steps.lane4`` must fail. In a CI run at commit 0c0e5bb they failed with 13.46 MB/s
and with 5 steps against 1,537 windows. The planted run ``rates_rate,rates_host,rates_word,rates_count`` expects 34
channels, gives the host a write count of zero for the first block, takes lane 3 one step early in the reference,
and expects one more stale step and one more recorded step. ``rates.capture``, ``rates.blocks_accepted``,
``rates.capture_words``, ``rates.stale_steps`` and ``rates.record_unbroken`` must fail, and did at commit 0c0e5bb.
One channel more was not enough over the 989 us of a CI run, whose tolerance of 38 steps is 3.8% of the interval.

A CI-length run (1,000 windows) has no stale lane, so in CI the captured words of stale lanes are checked by
the snapshot group. At commit 6487a8e a run of 6,000 windows (``--windows 6000``, 91 s) passed all 133 checks
with 3 stale record steps, and every one of its 147,456 captured words equals the lane models at the step held
at the take.

Late steps at the snapshot
--------------------------

The snapshot group makes a lane miss the snapshot in two set ways and compares each captured step with the step
that the lane held at the take. Lane 2 runs the case in ``tests/cases/snapshot_late``, a hand-built image with one
state, one source and three sets. State 0 rises by a fixed amount every step, at a slope that depends on the
set. Set 2 has a live monitor with ``y0 = 2**23`` and ``dy = -(2**23 + 2**14)``, so every pass in it after an
event crosses and divides without an event, and the budget check, which leaves out divisions, lets the last pass
of a step run past CYCLE_BUDGET. Monitors held at zero add a cycle per quad to the passes in every set, which
puts the publish of such a step one cycle after the take of phase 89. Lane 0 runs the switch image and names
every record step with its window word. A continuous record of 32 channels holds state 0 of lane 2 as bit fields
and scaled words, near the start of the reads and again at their end, and its outputs, switch and window words.

The two late steps are described in the following table, in model windows of lane 2.

======  ====================================  ==================================================
Window  Gate edges, sample to gate vector     Step
======  ====================================  ==================================================
20      21 to 0x01, 80 to 0x03                Two events into set 2, published after the take.
                                              It sends state 0 at both rollbacks and at its
                                              finish, and the next step sends nothing until
                                              capture's reads end.
21      0 to 0x01                             Leaves set 2 at time 0, in time
30      21 to 0x00, 80 to 0x03,               Two events into set 2, published after the take.
        140 to 0x01                           The budget leaves the third edge to the boundary,
                                              so the next step starts in set 1.
31      2 to 0x00                             An event in its first pass, whose rollback sends
                                              state 0 before capture reads it
======  ====================================  ==================================================

The group watches the stream, commit and read ports of ``quantity_snapshot`` at the solve clock (public in the
testbench only). A commit seen at an edge before the take counts for it, so the held step of each lane follows
from the commits seen and does not depend on the delay from ``output_valid`` to the commit. The checks are listed
in the following table.

==========================================  ======================================================================
Check                                       Passes when
==========================================  ======================================================================
``snapshot.late_step.state_sent_twice``     Step 20 publishes after the take, which holds step 19 with the lane
                                            stale. State 0 is sent at least twice before the commit, and no word
                                            of step 21 comes before capture's last read of lane 2.
``snapshot.late_step.held_step_words``      The 32 words of that take's record step equal the models at the
                                            held steps.
``snapshot.next_step.word_before_read``     Step 30 publishes after the take, which holds step 29 with the lane
                                            stale, and a read of lane 2 comes after step 31 has sent the same
                                            number.
``snapshot.next_step.held_step_words``      The 32 words of that take's record step equal the models at the
                                            held steps.
``snapshot.other_steps.held_step_words``    Every other record step from step 1 of both lanes on does.
``snapshot.stale_steps``                    STALE_STEPS after STOP equals the record steps with a stale lane.
==========================================  ======================================================================

The planted run ``snapshot_word`` takes lane 2 one step early in the reference and must fail the three word
checks. With the second edge of window 20 removed the step is in time and
``snapshot.late_step.state_sent_twice`` fails, and without the case files ``snapshot.case_files`` fails.

At commit 6487a8e the group passed 57 checks in 3.5 s. Capture read the held step in both late steps: state 0
of step 20 was sent three times before its commit and of step 30 once more by step 31 before capture's reads
ended, and every word of both record steps equals the held step. The 38 other record steps (1,216 words) and
STALE_STEPS (2) agree.

Snapshot RAM collisions
-----------------------

The quantity snapshot's block RAMs also declare collisions as don't-care, because under the read rule a read
never meets a write to its own word (Quantity snapshot in the Capture section). Built with
``SNAPSHOT_COLLISION_CHECK`` (the capture testbench and the top-level testbench), a read request of a valid lane
and number that meets a word written to the same bank and slot reads a random word and stops the simulation with
an error. At commit b07c410 it stopped a bench, not kept, whose steps sent words right after the commit before,
earlier than the lane ever does. Synthesis never defines it.
