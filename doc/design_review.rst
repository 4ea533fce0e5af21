.. ============================================================================
.. design_review.rst  Design review findings and their coverage
.. ============================================================================

=====================
Design Review Record
=====================

The architecture was reviewed against the requirements before design work by working concrete cases through it.
A second set of cases was worked through the plan afterwards. Every case that held is listed below with its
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
     - Both halves of both FIFOs and the usb domain reset together. Retry state lives in mem and a retry
       matches sequence number and CRC.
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
       reset (commit a2e7af5)
   * - DR-7
     - ecppack alone gives no fallback to the golden image, and erasing the top sector removes it silently.
     - high
     - Flash image assembled with ecpmulti, golden region and top sector protected.
     - Check of the assembled image; top-level tests of refused flash requests. Flash access is not built.
     - open: flash access not built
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
     - Top-level test of a retried block read during capture. Capture is not built.
     - open: capture not built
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
     - not built: rule in the host link section, Murphi message model checks it (commit eee0ff2); capture not built
