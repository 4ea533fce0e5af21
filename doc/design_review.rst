.. ============================================================================
.. design_review.rst  Design review findings and their coverage
.. ============================================================================

=====================
Design Review Record
=====================

The architecture was reviewed against the requirements before design work by working concrete cases through it.
A second set of cases was worked through the plan afterwards, a third through the revised lane of the Lane
Microarchitecture section (rows SR-7 to SR-18), and a fourth through the lean lane that replaces it (rows DR-17
to DR-21). The lean lane's design note and its schedule model were then worked through again, and the faults
found are rows LR-1 to LR-9. A fifth set of cases was worked through the change of the usb clock and FIFO pins
(rows UR-1 to UR-10). Every case that held is listed below with its
severity, the fix taken and the test or run that covers it. A row stays open until that test or run exists and
passes, and the status column names the commit and run that closed it.

1 Findings
==========

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
     - Status
   * - DR-1
     - A row-serial datapath needs 84 to 104 cycles for two diode events on a 4-state network against a window
       of about 80, and resolves none at full size.
     - high
     - Column-broadcast MAC array of 24 multipliers in quads, stored monitor-change rows, hints from the switch
       vector, cycle-accurate model before the RTL. The full-size shortfall is recorded with its arithmetic.
     - Events-per-step table of the model; top-level test of three events plus a retry in one step on each
       test network; full-size run reporting its events per step.
     - open: three events with one retry each need 185 to 248 cycles against 80 in the present lane and 104 to 164
       in the best of two further attempts in the model (commits 90b482f and 8d2238e)
   * - DR-2
     - An 18-bit mantissa for 100/100.05 (load over load plus ESR) errs by 1.2 mV at 325 V, which is 25 ns at
       50 mV/us, with the same sign at every turn-on.
     - high
     - Fresh monitor values use a 9-bit coefficient extension and a split operand, right to 2^-21 of full scale.
     - Generator unit test of that row; model against the reference on the diode bridge with ESR.
     - row test passes (tests/test_coefgen.py, commit 6454163); the bridge run is below 99% for cut steps and for
       the 18-bit STATE rows, 100% in the model with extended state rows (commits 90b482f and 2b9e8a8)
   * - DR-3
     - A source held at the step midpoint hides source-driven diode turn-ons, about 49% of the bridge's events
       outside 6.7 ns.
     - high
     - Sources are sampled at every boundary and linear within the step. The rows take the source change.
     - Event-time run on the diode bridge, at least 99% within one gate sample.
     - open: bridge at 7.5% within one sample on the lane (commit 90b482f), 100% in the model only with attempts
       2 and 3 and extended state rows (commit 2b9e8a8)
   * - DR-4
     - A lower gate rising in sample 149 and the upper gate falling in sample 0 of the next window leaves a
       shorted leg at the boundary with no table entry.
     - high
     - Only a valid, consistent vector is applied. Otherwise the last consistent vector is kept and a lane
       fault latched. The sampler flags shoot-through at its stamped time.
     - Top-level test of that edge pattern and of the retry limit.
     - closed: the top-level directed tests of the boundary pattern and the retry limit pass (commit 90b482f)
   * - DR-5
     - Resetting only the usb half of a request FIFO exposes up to 73 stale write frames with good CRCs.
     - high
     - A reset of either side closes both halves of both FIFOs, the other half on its own clock, and they
       open only together. Retry state lives in mem and a retry matches sequence number and CRC.
     - Murphi models of the messages and of the decoder pipeline; top-level cable-pull tests mid-request and
       mid-reply; retried write whose ack was lost.
     - closed: both models pass (commit eee0ff2); the cable-pull and lost-ack tests pass (commit 90b482f)
   * - DR-6
     - A sample-domain reset 75 samples into a window moves the window ends by 500 ns, every step reports lost
       lock and the latency becomes 2,964 ns.
     - medium
     - Lanes and the load pulse are held, the step counters realign to the first token, and lock loss comes from
       the PLL LOCK outputs.
     - Top-level test of a sample reset in mid-traffic with the latency checked after it.
     - closed: the sample reset test passes its realignment checks and its latency checks, 2,480.0 ns after the
       reset (commit a2e7af5), 2,470.0 ns after the DAC commit moved a mem cycle earlier (commit ea77db0)
   * - DR-7
     - ecppack alone gives no fallback to the golden image, and erasing the top sector removes it silently.
     - high
     - Flash image assembled with ecpmulti, golden region and top sector protected.
     - Image check ``tools/flash_image.py check`` (tests/test_flash.py, which also shows it failing on eight bad
       files); unit tests of refused requests (tests/test_flash.py); top-level refusals of golden and top-sector
       program and erase (top-level group ``link``, checks ``link.flash_*_protected``).
     - closed: image check and refusals pass at unit and top level; booting from the image is silicon behaviour
       and is not simulated
   * - DR-8
     - One more multiplier per lane for the thirteenth state needs 158 of 156 multipliers.
     - medium
     - A thirteenth state adds a column cycle and no multiplier.
     - Resource report of the field update.
     - open: field update not built
   * - DR-9
     - Sixteen coefficient columns hold only mantissas, and 32 topologies use every five-bit code.
     - medium
     - Descriptor word per multiplier and set holds role, index and shift. Table entries carry a valid bit.
     - Resource report; test of a vector with no table entry.
     - closed: 27 EBR per lane out of context (commit 45c8ed9) and the no-table-entry test passes (commit 90b482f)
   * - DR-10
     - A 64 KB block reply cannot be saved for replay, and a re-armed capture overwrites it about 1 ms later.
     - medium
     - Block reads execute again on a retry and carry the record number and write count.
     - Top-level test of a retried block read during capture; unit tests of blocks across a re-arm
       (tests/test_capture.py) and of retried block reads (tests/test_host.py).
     - closed: unit tests pass, and the top-level group capture_faults executes a retried BLOCK_READ again
       during a continuous record with a newer trailer (commit 3f89844)
   * - SR-1
     - A diode turning on at zero current reads a rounding residue below zero after a rollback, flips until the
       retry limit and stays off.
     - high
     - A monitor within the consistency band is judged by the sign of its change over the step.
     - Model unit test of the band case; bridge with line inductance against the reference.
     - fixed: one-sided band rule, model unit test passes (commit 90b482f); float lane puts every bridge event within one sample, the bit-exact run is below 99% for cut steps
   * - SR-2
     - A three-phase bridge with antiparallel diodes has at least 48 switch patterns against 32 stored sets.
     - high
     - Sets hold electrical connections (27 for three legs). Current direction, monitor signs and hints come
       from the 12-bit switch vector.
     - Generator report of sets on the inverter network; inverter run against the reference.
     - fixed: inverter held in 27 sets (tests/test_coefgen.py, commit 6454163); inverter run at 97.0% for cut steps
   * - SR-3
     - At full size a pass needs 44 cycles, so one event and its first pass exceed the compute window.
     - high
     - Passes issue only active rows, outputs are interpolated from their change rows, and the budget is
       recomputed with the first pass. Three events at full size remain out of reach and are listed.
     - Events-per-step table of the model; full-size run.
     - open: listed as a known issue with the arithmetic of the lane's cycle table
   * - SR-4
     - A DAC serial clock from a free-running PLL output can rise on either parity of the mem clock, so data can
       change on the sampling edge.
     - high
     - The serial clocks are driven from I/O-cell output registers on mem by the phase bit that shifts the data.
     - Top-level DAC frame check of data against serial clock edges.
     - fixed: the I/O chain testbench and the top-level DAC receiver check the data around every sampling edge (commit caacd50)
   * - SR-5
     - A restarted host program whose first request repeats the bytes of an earlier one gets the saved reply,
       and its write is acknowledged but not executed.
     - high
     - OPEN_SESSION is always executed and clears the saved retry state. A host sends it first.
     - Murphi message model with a restarted host; top-level test of a restarted host.
     - fixed: the message model with a restarted host (commit eee0ff2) and the top-level restarted-host test pass (commit 90b482f)
   * - SR-6
     - A write pointer sent in a block reply header misses samples overwritten while the block streams.
     - medium
     - The record number and a non-wrapping write count are sampled after the last read and sent as a trailer.
     - Murphi message model with a ring being written; top-level test once capture is built.
     - closed: unit level passes (tests/test_capture.py, an overtaken block rejected by tools/capture_check.py, an
       intact one accepted, a block across a re-arm rejected by its trailer record number), and the top-level
       group capture_faults rejects a block stalled while the write pointer wraps (commit 3f89844)

   * - DR-11
     - A diode event at full size is a chain of state columns, monitor change, pick, division and rollback of
       at least 26 cycles, so three diode events need 10 + 3 x 26 + 11 = 99 cycles after the token against 80.
     - high
     - The cycle budget derives the chain per event kind, and three events per step stay the requirement. The
       capacity is taken from the schedule model, which resolves no event at full size on any array modelled (two
       or four columns, with or without packing), and the Lane Microarchitecture section gives the issue count
       that limits it, 55 issue cycles a full-size event on the two-column broadcast.
     - Capacity table of ``build/model/lane_capacity --table`` (tests/test_lane_schedule.py checks it against the
       Lane Microarchitecture section); SR-7.
     - open: no event at full size; three gate events on every test network, three diode events on buck_dcm and
       two on bridge_rc and inverter_rl (capacity table, commit 2b5d318)
   * - DR-12
     - A monitor that already has the wrong sign at a segment start, after a cut step or after RUN, is never
       caught, and the buck converter's inductor current runs away.
     - high
     - Every pass, the first of a step included, checks every live monitor at its start, and a wrong sign is an
       event at tau = 0. At a step start the check is made from the end-carried and scrubbed values of the step
       before, and the first pass is issued in the flipped set.
     - Lane tests after a cut step and after RUN with an inconsistent vector on buck_dcm and bridge_rc. The
       schedule model shows the check does not fit at full size (SR-8).
     - open: fits the schedule model at every shape (SR-8, commit 2b5d318); revised lane not built
   * - DR-13
     - After a diode event the source columns depend on u(tau) and on the new set, so columns issued before the
       pick leave the bridge's segment after turn-on without source drive.
     - medium
     - The source part is formed once the set is known. The revised lane's design note takes the source columns
       from u(t) and du after the rollback instead of the split form, which costs 0 to 1 cycles.
     - Bit-exact equality of lane and model on bridge_rc diode turn-ons.
     - open: revised lane and its bit-exact model not built
   * - DR-14
     - With lanes at 7,500 LUTs the field update takes the image above the 77% fill at which it has routed.
     - medium
     - The 12-state lane is budgeted at 7,000 COMB and the image keeps 12 EBR spare. The revised lane's design
       note estimates 18,732 COMB per lane with four ec subtractors (SR-17).
     - Out-of-context resource report of the revised lane; whole-image utilization with every unit; the
       13-state cycle table.
     - open: estimate 18,732 COMB against 7,000, lane not built
   * - DR-15
     - The window token reaches the mem domain through a synchronizer from another PLL, so its arrival moves by
       one cycle near a mem edge and a counter aligned once reports a lost lock on healthy clocks.
     - medium
     - A one-cycle difference is re-centred without report, two or more are reported, and loss of lock comes
       from the PLL LOCK outputs only.
     - Top-level group ``phase_drift``: the mem PLL drifts 25 ns and back against a running lane; the counter
       re-centres six times with no STEP_MISMATCH, and every gate edge reaches its load pulse within 2,466.9 to
       2,476.5 ns (2,476.9 to 2,486.5 ns before the DAC commit moved a mem cycle earlier at commit ea77db0). A
       sudden 25 ns jump is reported, which shows the check firing.
     - closed: group phase_drift passes (timing fixes, commit d33157a)
   * - DR-16
     - A monitor carried as y + dy drifts from C x + D u by the rounding of every dy, about 2^-11 of full scale
       over 10^6 steps against the 2^-21 a slow crossing needs.
     - high
     - Every monitor is formed fresh at RUN while the lane is halted. The generator gives every monitor a refresh
       interval N = floor(2^-21 / e) from its drift bound e, a monitor with N = 0 is never carried and is formed
       fresh at every event and step, and two scrub rows a step ride on the output round (SR-14).
     - A long bit-exact run that compares every carried monitor with C x + D u at each refresh.
     - open: rule derived and worked by hand on buck_dcm (commit 50bdda7); the generator does not report k, e or
       N, and the revised bit-exact model is not built
   * - DR-17
     - On the full-size network all eight live monitors change row identity at an event and a fresh row takes
       three slots, so an event needs 16 cycles of fresh rounds. Two gate events then take about 109 cycles and
       one gate event with a retry about 93, against 89. Three diode events on bridge_rc and inverter_rl took
       95 and 97 cycles in the schedule model.
     - high
     - The lean lane aims at one gate event at full size, a diode event where the chain can be shortened, and
       three events of any kind on the test networks, with the schedule model's capacity table in place of the
       estimate. Three events per step stay the requirement, recorded as missed with the arithmetic.
     - Capacity table of the lean lane's schedule model in the Lane Microarchitecture section; full_size and
       twelve_monitors runs with their events per step by kind.
     - open: lean lane not built. The schedule model (a1fca7d) gives the full-size gate event in 87 cycles (to a start
       offset of 2), a full-size diode event in 101 and twelve_monitors' gate event in 95, recorded as missed in the
       design note
   * - DR-18
     - At the sparse-row revision's stage estimates the pair accumulators, row shifters, rollback adders,
       divider, buses, sequencer and register port come to 10,532 LUT4s, and six lanes with the other units to
       about 91,400 against 83,640.
     - high
     - The rollback is formed in the pair accumulators, the largest blocks are synthesized alone before the lane
       RTL, and the image fill of 72% of the LUTs with every unit is the hard limit, which leaves a lane 7,000
       COMB.
     - Out-of-context lane area on three seeds; the whole image packed with every unit.
     - open: the lean lane's blocks synthesized alone (``make lean-blocks``, commit 261d731) and the estimates of the
       parts not built come to about 12,600 COMB a lane with two row shifters, and the measured levers leave about
       11,100 (Lean Lane section, Area), so the lean lane as planned does not fit 7,000
   * - DR-19
     - Two monitors cross in the last pass at 0.7 and 0.3 of the segment, the first division picks the later
       one, and the settle round that finds the earlier one was not reserved, so the step publishes up to nine
       cycles late and the DACs repeat a word.
     - high
     - The budget check runs again before every further division round of a pass, and a round that does not fit
       is not started. The later crossing is caught by the start check of the next step.
     - Two-crossing scripts in the deadline sweep of the schedule model; a directed lane test at the exact
       boundary (a step that fits by one cycle and one that misses by one).
     - open: lean lane not built
   * - DR-20
     - At full size a leg's upper gate falls in sample 20 and its lower gate rises in sample 95. The second edge
       is cut, its vector never passed a consistency check, so the old rule keeps the old topology and latches a
       lane fault, and the lower switch stays off.
     - medium
     - A listed vector that was not taken applies at the next boundary, and the next step's start check settles
       its diodes, counted. Only an unlisted vector or the retry limit latches the fault.
     - A directed lane test of that edge pattern at full size; the top-level case of a cut step.
     - open: lean lane not built. The cut step forms the boundary set's changed monitors for the start check when its
       publish leaves room (schedule model a1fca7d), and a later cut stays the miss of LR-4
   * - DR-21
     - 24 coefficient memories, two for the topology table, one for snapshots and one for hints and row
       identities come to 28 EBRs against 27, and the field update adds two a lane.
     - medium
     - Row identities, refresh intervals and shifts sit in set header words of the coefficient memories, and the
       hints are per-transistor masks in registers.
     - The lane's EBR count out of context and in the packed image.
     - open: lean lane not built. The header words are counted in the store of the design note (810dd25), six a full-
       size set
   * - SR-7
     - The expected three gate events and two diode events at full size do not fit the two-column broadcast.
       At n = 12, m = 4 and d = 12 a diode event with no changed monitor issues rollback 3, dense 10, change 8,
       slope 8, bend 8 and carry 2 cycles, 39 in all, so two events need at least 26 + 2 x 39 + 11 = 115 issue
       cycles against 89 whatever the latencies. With every latency at one cycle and a shifter per row the
       model resolves one, and with the lane's latencies none.
     - high
     - The product-slot count (24 a cycle) does not bound a broadcast, which delivers two columns a cycle to
       every row. The full-size expectation is withdrawn and the capacity is taken from the schedule model.
       Packing two disjoint rows a slot and a four-column broadcast were modelled and resolve no event at full
       size either. Three events per step stay a listed miss.
     - tests/test_lane_schedule_review.py, test_two_diode_events_with_unit_latencies (strict xfail at full size,
       n 4 passes)
     - open: the case stays a strict xfail; 55 issue cycles a full-size event on the two-column broadcast, 39 on
       the four-column packed array (commit 50bdda7)
   * - SR-8
     - A monitor with the wrong sign at the step start is not flipped from 9 states on with 12 live monitors,
       nor on the full_size shape (n 12, d 8). The retry pass does not fit, the step is cut (CYCLES) in cycle 54
       to 60 and finished in the inconsistent topology. No diode event fits at full size, so every crossing is
       cut and the next step starts inconsistent again, which repeats the runaway of the buck case step after
       step.
     - high
     - The start of a step is judged at the end of the step before, from its end-carried and scrubbed monitor
       values, and the flip and lookup are made there, so the first pass is issued in a consistent set. The flip
       counts as an event at the step start.
     - tests/test_lane_schedule_review.py, test_wrong_sign_at_step_start_is_flipped (strict xfail from n 9, n 8
       passes)
     - fixed in the schedule model: the flipped set is known in cycle 6 and the n9, n12 and full_size cases pass
       (commit 2b5d318)
   * - SR-9
     - A pass from the step start to the step end has g = 0, so its finish is x + dx, yet the finish waits for
       ec and the slope round. A full-size no-event step issues its finish in cycle 43 (dx ready in 18) and
       publishes in 60. Issued after dx it publishes in 53 (schedule model changed to start that finish from
       dx, not committed).
     - medium
     - The finish of a pass from the step start to the step end starts from dx, and the budget check counts it
       so.
     - tests/test_lane_schedule_review.py, test_whole_step_finish_does_not_wait_for_the_slope (strict xfail)
     - fixed in the schedule model: a full-size no-event step publishes in cycle 48, the case passes (commit
       2b5d318)
   * - SR-10
     - The scrub's fresh round is issued in every first pass, although its operands (the end state and
       u0 + du) are those of the output round before it, which leaves 8 of 12 pairs free at full size, room
       for two fresh rows. A full-size no-event step publishes in 60 with a scrub of one and in 55 without.
     - low
     - The scrub rows are placed on the free slots of the output round of the step before, two a step.
     - tests/test_lane_schedule_review.py, test_scrub_costs_no_cycle_of_the_first_pass (strict xfail)
     - fixed in the schedule model: a scrub of one or two costs no cycle of the first pass, the case passes
       (commit 2b5d318)
   * - SR-11
     - The capacity table and the store take no extension words at full size, while the generator extends
       72 of 72 STATE rows of full_size and 84 of 96 of twelve_monitors. With 12 dense rows on 12 pairs the
       extension words take a round of their own. A set of 12 states and 12 live monitors then takes 72 words
       (14 sets, not 62 and 16), the full_size shape 64 (16 sets, not 54 and 18), and a no-event step 70 cycles
       on both. At 13 states a set takes 91 words (11 sets) and a no-event step 86, so
       a step that starts 7 cycles late, as the Step deadline section allows, publishes in 86 against 82.
     - high
     - The capacity table and the store count the extension words, in a round of their own where the dense rows
       fill every slot, with the generator's extended rows for the test networks. At 13 states the extension
       round uses held operands for row 12 as the dense round does.
     - tests/test_lane_schedule_review.py, test_full_size_set_takes_62_words and
       test_no_event_step_meets_its_deadline (strict xfails with extension, passing without)
     - fixed in the count: 72 words and 14 sets at full size with every row extended, full_size 64 words and 16
       sets, no-event step 59 cycles (76 at 13 states), which fits a start 24 (7) cycles late; the 62-word case
       stays a strict xfail because the extension words cost a round (commit 2b5d318)
   * - SR-12
     - A no-event step at 13 states takes 74 of 89 cycles, so a source answer held back 24 cycles by a restart
       job (I/O Timing section, Source generators) makes it publish in 74 against 65. The first step after RUN
       forms every monitor fresh and publishes in 94 against 89 at 13 states. A late publish leaves the DAC
       word of the step before, which is a silent stretch.
     - medium
     - The no-event step is shortened (SR-9, SR-10), and the fresh values of RUN are formed while the lane is
       still halted. The order of the source engine's jobs is unchanged.
     - tests/test_lane_schedule_review.py, test_no_event_step_meets_its_deadline (strict xfails at 13 states,
       12 states pass)
     - partly fixed: a 13-state no-event step takes 63 cycles and fits a start 24 cycles late, and the RUN case
       passes; with every row extended it takes 76, so a start 24 cycles late stays late (strict xfail
       n13-extended-offset24, commit 2b5d318)
   * - SR-13
     - The set header keeps two bits a monitor (live, and current or voltage form), but the generator gives a
       monitor a new identity whenever its row changes. On bridge_rc every off diode changes its row between
       sets while its form stays (d4 has identity 1 in set 1 and 2 in set 2, with the term ``1310 x0`` added),
       so the lane carries it with the row of the old set. The bridge's turn-on from set 0 changes all four
       rows, not the two that the capacity table takes.
     - medium
     - The set header holds a live bit and the 5-bit identity of every monitor, and the capacity table takes the
       changed monitors from the generator (bridge_rc 4, inverter_rl 4, full_size 8, twelve_monitors 12).
     - tests/test_lane_schedule_review.py, test_live_and_form_tell_the_row_identity (strict xfail on bridge_rc,
       buck_dcm passes)
     - fixed in the design note (commit 50bdda7); the case stays a strict xfail, as it shows why two bits a
       monitor cannot tell the rows apart
   * - SR-14
     - The drift rule ``S >= d e 2**21`` has no solution on buck_dcm. Its inductor moves by up to (56 - 12) V /
       22 uH x 1 us = 2 A a step, 0.1 of its 20 A full scale, so the set's gain is ``k <= 3``, and the D1 row in
       current form (``x0`` with coefficient 1) drifts by ``e = 2**-20`` in one segment, twice ``2**-21``. Any
       set with a state as fast misses the target with a monitor carried over a single event.
     - medium
     - Every monitor has a refresh interval N = floor(2^-21 / e) from its own drift bound. A monitor with N = 0,
       such as buck_dcm's, is never carried and is formed fresh at every event and step, at no cycle cost on
       buck_dcm.
     - Arithmetic of this row; the refresh check of the revised bit-exact model, which does not exist yet.
     - fixed in the design note by arithmetic (commit 50bdda7); the generator does not report k, e or N yet, and
       the refresh check of the revised bit-exact model does not exist
   * - SR-15
     - Two bridge diodes that turn on together cross at the same time, the settle round keeps the lower index,
       and the partner is found forward biased at the new segment start, so a turn-on takes a settle and a
       retry. One such event needs 73 cycles, and a step of two resolves one, against the two diode events that
       the capacity table gives bridge_rc.
     - low
     - The pick flips every monitor that crosses at the winner's time, found by one tie test after the division,
       so a pair costs no retry.
     - tests/test_lane_schedule_review.py, test_bridge_resolves_two_diode_events (strict xfail with pairs)
     - fixed in the schedule model: bridge_rc resolves two pair events (turn-on-pairs passes); the settle-and-
       retry path stays a strict xfail (commit 2b5d318)
   * - SR-16
     - A step that publishes in phase 83 followed by a no-event buck step that publishes in its cycle 23 asks
       for sources 24 cycles after the last request. The engine is only sure to be ready 90 cycles after that
       request, so the answer can come about 66 cycles late and is counted in SOURCE_LATE on a healthy lane.
     - low
     - The lane holds its source request until 86 cycles after its previous request, so every answer comes within
       5 cycles and is not counted.
     - None yet, the source engine testbench with back-to-back requests.
     - fixed in the design note (commit 50bdda7); not run against the source engine
   * - SR-17
     - The resource estimate has 12 ``ec = dx - s`` subtractors (444 COMB), but slope rows leave the four row
       shifters four a cycle, so four subtractors behind the shifters do the same work (148 COMB).
     - low
     - Four subtractors behind the shifters, 296 COMB less. The estimate stays about 2.7 times the lane budget.
     - Out-of-context resource report of the revised lane, not built.
     - fixed in the estimate: 148 COMB, lane total 18,732 (commit 50bdda7)
   * - SR-18
     - The generator refuses full_size because slope rows need up to 11 terms, but on the broadcast a row of
       the store holds a word for every column of its round (16 at 12 states), so a row of 11 terms costs no
       cycle and no word more than one of 8.
     - medium
     - The term limit follows the operand path. On the broadcast it is n + m, in the generator and in the lane
       and netlist sections, and the 8-term limit applies only to an operand file. full_size is accepted and its
       row is in the capacity table.
     - tests/test_lane_schedule_review.py, test_full_size_rows_fit_the_broadcast (strict xfail at 8 terms,
       16 terms passes)
     - fixed: the default-limit case passes and the operand-file limit still refuses full_size (commit 2b5d318)
   * - LR-1
     - At full size (n 12, m 4, 8 live) the first segment's finish issues in cycle 23, one cycle after the
       change round (15 to 22). The read port takes the eight change sums from the pair accumulators in cycles
       27 to 30, but the finish accumulates ``x + f dx`` in pairs 0 to 11 in cycle 27 and the speculated rollback
       in 28 and 29, so six dy sums are overwritten before they are read. The fresh round of the gate pass (46)
       likewise overwrites ten of its twelve dx sums (read 50 to 55). A pair has one accumulator and no register
       for a finished sum, and the schedule model frees the pair one cycle after its last issue.
     - high
     - Every pair gets a 41-bit sum register that its adder writes with the last column of a round, so the accumulator
       is free for the next group at once and the register holds the row until the read port takes it (492 flip-flops
       and no COMB, estimated in the note's Area table). A later round on the same pair must not load the register
       before that read, which the schedule model holds every round to. It delays one fresh round of the bridge_rc pair
       event by a cycle and moves no other checked schedule.
     - tests/test_lane_schedule_lean_review.py, test_round_sums_are_read_before_the_next_group_accumulates
       (strict xfail on the full-size gate step, the buck_dcm and n 8 idle steps pass)
     - fixed in the design note (810dd25) and the schedule model (a1fca7d);
       test_round_sums_are_read_before_the_sum_registers_reload passes on five steps and fails on a synthetic reload.
       The case of this row stays a strict xfail, because it checks a pair without a sum register
   * - LR-2
     - The divider starts on the lowest crossing monitor when the judgement flags it, and in a segment after an
       event that monitor can cross after the step end. On the inverter_rl shape (n 2, m 4, 4 live) with a gate
       and then a diode event at start offset 11, the second segment is judged in cycle 39 and decided in 42.
       When monitor 0 crosses after the step end and monitor 2 before it, the test names monitor 2, whose
       division starts after the decision, so tau is usable in 52, not 49. The check counted 49 and let the event
       in at 78 of 78 cycles, and the step publishes in 81.
     - high
     - The decision shows whether the divided monitor crosses before the known time. When it does not, the lowest
       monitor before it is divided from the decision, and the check at the decision counts that division (event kind R
       of the schedule model). On the inverter_rl shape G4,R4 fits at a start offset of 8 with 81 of 81 cycles and is
       cut at 11, publishing in cycle 44 of 78.
     - tests/test_lane_schedule_lean_review.py, test_diode_event_after_a_quotient_of_the_wrong_monitor (strict
       xfail at offset 11, offset 8 passes at 81 of 81)
     - fixed in the design note (810dd25) and the schedule model (a1fca7d); test_restarted_division_is_counted passes
       and publishes late with --no-budget-check, and the sweep has a restarted script. The case of this row stays a
       strict xfail, because it holds the restarted schedule against the check of a step whose divided monitor wins,
       which only three spare cycles would pass
   * - LR-3
     - A step that starts in solve phase 85 sees its window pulse in cycle 6. A pulse in phase 0 is accepted and
       re-centres the counter to phase 2 in the next cycle (I/O Timing section, Step deadline), so phase 83 is
       cycle 88, while the check counts 89 cycles from the start. The full-size gate event that fits in 89 of 89
       then publishes in phase 84, misses the snapshot, counts OUTPUT_LATE and leaves the previous DAC word.
     - medium
     - The sequencer takes its deadline, solve phase 83, from the phase counter, so a step whose pulse re-centres the
       counter early has 88 cycles, a nominal one 89 and a late one 90. Every check is made after the pulse, which
       arrives in cycle 6 to 8. The finish of the gate segment now issues ahead of the last fresh round, so the full-
       size gate event needs 87 cycles and fits a step of 88 up to a start offset of 1.
     - tests/test_lane_schedule_lean_review.py, test_full_size_step_after_an_early_window_pulse (strict xfail on
       the gate step, the idle step passes)
     - fixed in the design note (810dd25) and the schedule model (a1fca7d); the case passes unchanged and its marker is
       removed, and the sweep with --window 88 has no late step in 70,200
   * - LR-4
     - A cut gate event applied at the next boundary (a leg's upper gate falling in sample 20 and its lower gate
       rising in sample 95 at full size) changes the row identity of all eight live monitors. Their end-carried
       values belong to the old set, so the start check cannot be made in cycle 10. The first pass forms six or
       eight fresh rows in two fresh rounds and decides in cycle 52. When one of them has the wrong sign, the
       retry does not fit, and the step is cut (CYCLES) in cycle 71 and finished in the unsettled set. Without a
       wrong sign the first pass alone publishes in 54, not 42, so no gate event of that step fits.
     - medium
     - The cut step forms the changed monitors of the boundary set after its output round, on the scrub slots of that
       round and in fresh rounds of the same operand vector, judges them and looks up a flip, so the next step starts
       from a start check. At full size this is in time when the cut step publishes by cycle 63, for example the gate
       event cut at the first decision up to a start offset of 21. No fix is taken for a later cut (a gate event cut
       after an accepted one publishes in 87). Its first pass then forms the values and decides in cycle 50, and a wrong
       sign is cut and caught by the step after, counted twice.
     - tests/test_lane_schedule_lean_review.py, test_start_check_settles_a_gate_event_applied_at_the_boundary
       (strict xfail at full size, buck_dcm and inverter_rl pass)
     - partly fixed in the design note (810dd25) and the schedule model (a1fca7d);
       test_cut_gate_event_values_reach_the_next_start_check passes, one of its cases out of time. The case of this row,
       with the values formed in the first pass, stays a strict xfail and is listed as a miss
   * - LR-5
     - Where n + d > 12 the monitor change is the sparse row ``C dx + D du`` of one slot, so it takes the plain
       row arithmetic with dx rounded to 18 bits, unlike du, which is scaled by 2^8. Its bound is S x 2^-18 of
       the monitor's full scale (Solver Lane section, error bounds), 2^-17 for a diode voltage of two unit
       terms, 16 times the 2^-21 of a carried value. dx = (2^17 - 1, -2^17) LSBs gives dy = 0 against 2^18 - 1.
       At full size six of eight monitors are carried into every step (two are scrubbed), so a monitor can drift
       by 2^-15 between refreshes. For a diode voltage of 500 V full scale moving 45 mV/us, the bridge's rate,
       that is 15 mV or about 340 ns.
     - high
     - The change round broadcasts column j of dx times 2**k[j], with k[j] from 0 to 8 set by the generator from the
       largest increment of the state over a step, and the words scaled to match. The error is the sum of ``|a[j]| *
       2**-(18 + k[j])``, 2**-25 a step for two unit terms at k = 8, so a monitor that waits four steps for its scrub
       drifts by 2**-23. The note gives the bound and the refresh interval it sets. The scale adds about 220 COMB and 64
       flip-flops (estimate) and no cycle.
     - tests/test_lane_schedule_lean_review.py, test_carried_monitor_change_within_two_to_the_minus_21 (strict
       xfail on the rounded dx, the scaled dx passes); the refresh check of DR-16 in the lean bit-exact model
     - fixed in the design note by arithmetic (810dd25); the rounded case stays a strict xfail as the counterexample,
       because the lane no longer uses that arithmetic. The generator does not write k yet, and the refresh check of
       DR-16 in a lean bit-exact model does not exist
   * - LR-6
     - The capacity of the test networks leaves out the slope rows, so every rollback and finish is the
       straight line ``x + round16(f dx)``. The Solver Lane section records that this line moved buck_dcm's
       diode turn-off by about 100 ns (15 gate samples) and its output by 0.23 V, and the architecture places the
       curvature on the small test networks. With the slope rows buck_dcm resolves two gate events (96 cycles
       for three) and one diode event, and bridge_rc and inverter_rl two gate events. The note names only the
       accuracy of bridge_rc's extension words as lost.
     - high
     - The note gives the float lane's event-time share with a straight-line and a parabolic rollback (buck_dcm 75.05 %
       against 100.00 %, inverter_rl 99.74 % against 100.00 %, inverter_rl_dt500 99.60 % both, bridge_rc 85.00 % both
       from its consistency band). The generator keeps the slope rows on buck_dcm, the extension words on bridge_rc and
       neither on inverter_rl. The weight of a known-time rollback or finish is formed ahead, so buck_dcm with its slope
       rows resolves three gate and two diode events and loses one mixed event.
     - tests/test_lane_schedule_lean_review.py, test_three_gate_events_on_buck_dcm (strict xfail with
       ``--slope-rows``, passes without); event-time run of the lean bit-exact model on buck_dcm
     - fixed in the design note (810dd25) and the schedule model (a1fca7d); the case passes unchanged and its marker is
       removed. The lean lane's own event times are not measured, as its bit-exact model does not exist
   * - LR-7
     - A full-size set (n 12, m 4, 8 live) takes 42 words in every coefficient memory (dense 10, change 8, two
       fresh rounds 16, output 8) before its header words. In the 32-word batches of the Solver Lane section
       that is 16 sets, and 24 when packed, against the 27 connections of a three-phase bridge that the same
       section stores. twelve_monitors takes 50 words (20 sets packed) and a 13-state set 57 (17). The note does
       not derive the sets the store holds.
     - medium
     - The note derives the store. A set takes a word a round cycle and one header word a round and one for its
       identities, and sets are packed. full_size takes 48 words (21 sets), twelve_monitors 57 (17) and a 13-state set
       64 (16). 27 sets fit up to 12 states with two sources and four live monitors, or 10 states with four. No fix is
       taken, because every row of the set is issued from its own words, so a three-phase bridge at full size does not
       fit and is recorded as missed.
     - tests/test_lane_schedule_lean_review.py, test_store_holds_a_three_phase_bridge (strict xfail at full size,
       inverter_rl passes)
     - open: derived in the design note (810dd25), test_sets_held_with_header_words passes; the full-size case stays a
       strict xfail, the store holds 21 of 27 sets
   * - LR-8
     - At 13 states the thirteenth state row has no pair, and in the dense round's twelfth cycle every pair
       multiplies the columns it held by its words of row 12. The eleven partial sums lie in pair accumulators
       that still hold rows 0 to 10, so row 12 needs a second accumulator in every pair or an eleven-input
       adder across the pairs, with its own latency. Neither is in the note's unit or area table, and the model
       reads thirteen rows through the shifters as if each had a pair.
     - medium
     - The sum registers of LR-1 hold rows 0 to 11, so the accumulators take the partial sums of row 12 in the extra
       cycle, and an adder tree of eleven adders in four registered stages sums them (about 460 COMB and 514 flip-flops,
       13 states only, estimate in the Area table). The model sends row 12 through the tree (tree_stages 4). dx is
       complete in the same cycle as before, so the 13-state figures do not move (idle step 47 cycles).
     - The 13-state dense round of the schedule model; the lane's out-of-context area at 13 states.
     - fixed in the design note (810dd25) and the schedule model (a1fca7d); the lane's out-of-context area at 13 states
       does not exist
   * - LR-9
     - The lean note starts a step when the previous one publishes and does not carry the hold of SR-16. A
       full-size step without events publishes in its cycle 42 (solve phase 36) and asks for the next sources at
       once, 42 cycles after its last request. The source engine is sure to be ready only 90 cycles after that
       request (I/O Timing section, Source generators), so a lane served last is answered about 48 cycles late,
       which counts SOURCE_LATE on a healthy lane in every quiet step.
     - low
     - The lane asks for the next sources in its publish cycle, but not before solve phase 84 and not before 86 cycles
       after its previous request, so every answer comes within 5 cycles and a step starts in phase 85 at the earliest
       (a 7-bit counter, estimate in the Area table).
     - None yet, the source engine testbench with back-to-back requests. The schedule model answers in the cycle
       after the request and cannot show it.
     - fixed in the design note (810dd25); not run against the source engine, whose testbench with back-to-back requests
       does not exist, and the schedule model answers in the cycle after the request
   * - UR-1
     - The falling-edge input registers of ``usb_data``, RXF# and TXE# sit in I/O cells whose clock inversion
       nextpnr ignores, so it times their paths into the rising-edge logic against the full 16.667 ns. A probe
       with 16 LUTs after such a register reports 11.53 ns and a pass, where half a period leaves 8.333 ns. Flag
       decisions and the next write byte would then come from a value one edge late.
     - high
     - ``tools/io_budget.py`` follows every routed path from these registers in the SDF and fails above half the
       period less the duty-cycle error and the clock skew (7.734 ns). The limitation of nextpnr is recorded in
       External Interface Budgets, USB FIFO.
     - tests/test_io_budget.py: a small routed design of the ten pin registers passes at 1.19 to 1.51 ns, a
       synthetic SDF with 16 LUTs after TXE# fails at 7.820 ns, a pad without its I/O-cell register fails
     - fixed in the check (e3b0d14); open on the image: the five-lane stand-in of commit 62bc0a8 fails it on
       TXE# at 8.423 ns, with the reply FIFO's RAM 46 rows below the pin (Full place and route, run 17)
   * - UR-2
     - PLL A divides the 25 MHz reference by 5, so its phase detector runs at 5 MHz, below the 10 MHz minimum of
       the ECP5 and ECP5-5G Family Data Sheet (sysCLOCK PLL Timing). LOCK is reported not to work in that range,
       and solve and sample would then stay in reset. nextpnr accepts the setting without a warning.
     - high
     - CLKI_DIV 1, feedback from the 150 MHz CLKOS (FEEDBK_PATH "CLKOS") with CLKFB_DIV 6, so the PFD runs at
       25 MHz and the VCO, 90 MHz and 150 MHz are unchanged. The PFD minimum is taken from public PLL solvers that
       quote the data sheet, which was not at hand.
     - tests/test_pll_settings.py, every EHXPLLL against the device ranges, fails on the former PLL A;
       tb_clock_reset measures 90, 150 and 100 MHz; nextpnr derives 90.0 and 150.0 MHz on a PLL A probe
     - fixed (2dc51c7, check e41b901)
   * - UR-3
     - The link was dropped only on LOCK falling or on the usb clock stopping. A usb PLL that keeps its VCO and
       LOCK after the bridge's clock stops hides the pull, so a block reply behind TXE# stays open for as long as
       the cable is out, and at re-plug the usb domain is never reset. A LOCK that falls late leaves the same
       window open.
     - medium
     - The clock monitor samples the ``usb_clk`` pad in mem through a ``sync_bit`` and drops the link after 64 mem
       cycles without a change, whatever the PLL does. The pad sample is a new line of the crossing list.
     - Host testbench: pad stopped with LOCK held behind TXE# in a 64 KB block and with a write's reply held, and
       with LOCK falling 10 us late, link down in 660 ns, block aborted, saved reply on retry; the planted copy
       without the pad fails. Top level: cable.lock_held and cable.lock_late
     - fixed (2390346); the planted copy also fails cable.lock_held at the top level
   * - UR-4
     - The loop cancels the tree to a feedback leaf in the upper-right quadrant behind two local feedback muxes,
       while the FIFO registers of bank 0 are clocked from the upper-left quadrant, and the reference reaches the
       PLL on a dedicated path instead of a pad buffer. A systematic offset d of the register clock moves the two
       setup margins in opposite directions, and none of its three terms was in the budget.
     - medium
     - ``usb_tree_offset`` (±0.4 ns, assumed) widens the usb clock window. Counting the other terms at their
       assumed values the interface closes for d between -0.525 ns and 0.778 ns. The lag can be moved in steps of
       0.208 ns through CLKOS_FPHASE. No pin is moved.
     - tests/test_io_budget.py, USB FIFO margins (input setup 0.125 ns, output setup 0.378 ns)
     - open: the three delays are assumed, neither the timing data nor nextpnr gives them, and nothing measures them
   * - UR-5
     - The usb clock window left out the duty-cycle error at the falling-edge registers (0.3 ns in the SDRAM
       budget) and the bridge clock's jitter above the PLL's loop bandwidth, which the chip's outputs carry and
       the capture edge does not.
     - medium
     - ``usb_duty_error`` (0.3 ns) and ``usb_bridge_jitter`` (0.15 ns), both assumed, enter the input setup and
       hold and the output setup and hold. The lag stays at 1.458 ns.
     - tests/test_io_budget.py, USB FIFO margins; ``python3 tools/io_budget.py --interface usb``
     - fixed in the budget (e3b0d14); the jitter figure stays assumed until the bridge chip's data is at hand
   * - UR-6
     - The link opens 256 usb cycles (4.27 us) after LOCK rises, and nothing stated the phase error at that time,
       while the budget holds only within its 0.5 ns phase error.
     - medium
     - ``usb_settle_error`` (0.1 ns, assumed) enters the usb clock window. No longer wait is added, because the
       settling time of the sysCLOCK PLL/DLL Design and Usage Guide was not at hand.
     - tests/test_io_budget.py, USB FIFO margins
     - open: figure assumed; no testbench assertion of the time from LOCK to ``link_up``
   * - UR-7
     - Ball A19 had no pull, so an unpowered bridge leaves the PLL input floating, and noise could feed the phase
       detector and the pad monitor with random edges.
     - medium
     - PULLMODE=DOWN on ``usb_clk`` in the pin plan, so the pad rests low.
     - tests/test_infra_tools.py, test_usb_clock_pulled_down, which fails on a plan with PULLMODE=NONE
     - fixed (90bf3c1); the testbench case of random glitches on the pad after a pull is not built
   * - UR-8
     - The PLL table named neither FEEDBK_PATH nor CLKOS_FPHASE. With a USERCLOCK feedback nextpnr cannot derive
       the outputs and times the usb domain at its 12 MHz default, so every usb path would be checked against
       83.3 ns.
     - low
     - The PLL table gives FEEDBK_PATH, FPHASE, PLL_LOCK_MODE 0, ICP_CURRENT 12, LPF_RESISTOR 8 and RST tied low
       for every PLL.
     - tests/test_host.py, the pack log must show the derived 60 MHz of ``clk_usb`` and no underived PLL output;
       tests/test_pll_settings.py rejects a USERCLOCK feedback
     - fixed (ab7a236, 8990fe5); the pack log of 9a94d3e shows the 60 MHz constraint
   * - UR-9
     - The crossing list kept the usb inputs as ``interface`` lines although their registers sit in the I/O cells,
       whose pad input has no timed arc, so the line was taken to find no instance.
     - low
     - The usb inputs are ``io_register`` lines, named with the gate inputs in Routed check. The failing case
       did not reproduce, because the check already counts an I/O-cell register by its pad's name. The new class
       also rejects a fabric register that reads one of these pads.
     - tests/test_crossings.py, a small routed design finds the 10 I/O-cell registers and the pad synchronizer;
       a list expecting 11 fails
     - fixed (3a27581); not run on the image
   * - UR-10
     - The reset table listed ``domain_reset[2]`` and ``[3]``, which the bridge never drives, so the usb reset
       alone had no stated trigger, and the power-up sentence did not say which PLLs it waits for.
     - low
     - The port narrows to the two bits the bridge drives. A mem reset alone comes from PLL B's lock and a usb
       reset alone is the link reset of a cable pull. The power-up sentence names PLL A and PLL B.
     - tb_clock_reset (two request bits); top level reset.usb.first_request_after and the cable group's pulls during
       a request and during a reply
     - fixed (2dc51c7)
