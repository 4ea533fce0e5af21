.. ============================================================================
.. interface.rst  Ports and registers as seen by the host
.. ============================================================================

==================================
Grassbird HIL Interface Reference
==================================

.. sectnum::

This reference gives what the host and the board see at the ports and registers of the image. The frame
format, commands, status codes and retry rule are those of the host link section of the Grassbird HIL Image
Specification. Every register is a 32-bit word at a byte address, and unused bits read as zero.

Concurrent Requests
===================

Only one host request is outstanding, so two host requests never meet. Host requests can still meet the
running design on one register or memory, and the outcome of each such case is listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Coefficient, topology table, state, shape, band, kind, gate map, hint or source write to a running lane
     - Refused with LANE_RUNNING. Nothing is written.
   * - Write of CONTROL.RUN = 0 while a step is being computed
     - The step in progress completes and publishes its outputs. The lane halts at the next token.
   * - Write of CONTROL.RUN = 1
     - The lane starts with the first token that arrives after the write, from SWITCH_INIT and the written states.
   * - Read of a counter while the lane updates it
     - The read returns the value before or after the update. Counters are updated once per step, so a read
       never returns a mix of two steps' values within one counter.
   * - Read of STATE or OUTPUT while running
     - The low and high words are taken from the same step only if both are read within one step. The host
       should halt the lane for a consistent 36-bit read.
   * - COUNTER_CLEAR while a step updates counters
     - The clear wins. The update of that step is lost.
   * - Request to a region whose clock domain is in reset
     - Refused with IN_RESET by the bridge. The unit behind it is not accessed.
   * - Retried request (same sequence number and CRC)
     - A READ, WRITE or refused request is answered with the saved reply and not executed again. A BLOCK_READ
       is executed again. OPEN_SESSION is always executed.
