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

System Registers
================

Region ``0x00`` is in the mem domain and is answered by the host bridge itself, so it is reachable whenever the
link is up. Its registers are listed in the following table. A write to a read-only register is refused with
READ_ONLY and changes nothing, and an offset not listed is refused with BAD_ADDRESS.

==========  ================  ======  ==============  =======================================================
Offset      Name              Access  Reset           Bits
==========  ================  ======  ==============  =======================================================
0x00_0000   IDENTITY          RO      ``0x47424831``  31:0 identity word, ASCII ``GBH1``
0x00_0004   VERSION           RO      ``0x00010000``  31:16 major, 15:0 minor
0x00_0008   STATUS            RO      --              0 PLL A locked, 1 PLL B locked, 2 solve in reset,
                                                      3 sample in reset, 4 usb link up
0x00_000C   SCRATCH           RW      0               31:0 free for the host
0x00_0010   FRAME_TIMEOUT     RW      131,072         23:0 inter-byte timeout in mem cycles, minimum 64
0x00_0014   DOMAIN_RESET      RW      0               0 hold solve in reset, 1 hold sample in reset
0x00_0018   COUNTER_CLEAR     WO      --              0 write 1 to clear the five framing counters, reads 0
0x00_0020   BAD_CRC           RO      0               31:0 frames dropped for a CRC mismatch
0x00_0024   FRAME_TIMEOUTS    RO      0               31:0 partial frames dropped by the inter-byte timeout
0x00_0028   DISCARDED_BYTES   RO      0               31:0 bytes discarded while hunting for the sync byte
0x00_002C   RETRIES           RO      0               31:0 requests answered from the saved reply
0x00_0030   CABLE_PULLS       RO      0               31:0 transitions of the usb link from up to down
==========  ================  ======  ==============  =======================================================

STATUS bits 0 to 3 pass through a two-flop synchronizer, so they lag the events by two mem cycles. A write below
64 to FRAME_TIMEOUT stores 64. The framing counters are 32 bits wide and wrap. A clear and an increment in the
same cycle leave the counter at zero. Every register of the region is reset by the mem domain reset, and none is
touched by a cable pull. DOMAIN_RESET holds a domain in reset for as long as its bit is set, and the host
releases it by writing the bit back to zero. The mem and usb domains cannot be reset from this register.

Host Link
=========

The frame format, commands, status codes, retry rule and register port are those of the host link section of
the specification. The cases where requests meet in the host link are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Retry arrives while its first copy is still being executed
     - The last byte of the retry waits until the first copy's reply and saved state are written. The retry is
       then answered from the saved reply, and the request is executed once.
   * - New request arrives while the previous reply still drains
     - It is parsed and held in the frame register, and executed after the last byte of the previous reply has
       entered the reply FIFO. Replies leave in request order.
   * - Cable pulled while a request is executed
     - The request completes and its reply is saved but not sent. The retry after the cable is back gets the
       saved reply.
   * - Cable pulled while a reply drains
     - The rest of the reply is dropped and the FIFOs are emptied. The saved reply is kept.
   * - Cable pulled in the middle of a request frame
     - The partial frame is dropped without a count. A complete frame waiting in the frame register is dropped
       as well.
   * - Request in the first cycles after the link comes back
     - Executed normally. The link counts as up only after 256 usb cycles, and the crossing FIFOs accept no
       byte before both of their halves are out of reset.
   * - OPEN_SESSION while a saved reply exists
     - The saved state is cleared. The next request is executed even if it equals the saved one.
   * - Solve domain enters reset while a request waits for a lane or scenario control
     - Answered IN_RESET. A response from the unit after that is not used.
   * - Unit answers after the 64-cycle limit
     - Answered TIMEOUT. The late reg_done is ignored. A write may still have taken effect in the unit.
   * - Cable pulled during a block reply
     - Capture gets ``block_abort`` and sends nothing more of the block, unless its last data byte has already
       been taken. The rest of the reply and its CRC are dropped, nothing is saved, and the link comes back
       without a reset. The retried BLOCK_READ is executed again and gets a new header, data and trailer.
   * - New request arrives during a block reply
     - It is parsed and held in the frame register, and executed after the last CRC byte of the block reply
       has entered the reply FIFO, as after any other reply. A flash program or erase sent during a block
       reply waits in the same way, because only one request is outstanding.
   * - Retried BLOCK_READ while capture writes the record
     - Executed again. The header carries the record number that capture gives when it takes the request, and
       the trailer the write count that it gives after its last data byte, so the host judges each copy by its
       own trailer.
   * - Capture stops sending in the middle of a block
     - After 65,536 mem cycles (655 us) in which the reply FIFO had room and no byte came, capture gets
       ``block_abort`` and the reply ends without its CRC. The host times out and sends the request again.
   * - BLOCK_READ while capture is in reset, or capture does not take it
     - Capture answers IN_RESET, which the bridge sends on. A request not taken or refused within 64 mem
       cycles is answered TIMEOUT, and capture gets ``block_abort``.
   * - Mem reset during a block reply
     - The bridge, capture and the reply FIFO are reset together, and the reply is cut. The link counts as
       down until the usb clock has run for 256 cycles after the release, and the saved retry state is lost.

Scenario Control Registers
==========================

Region ``0x18`` is in the solve domain. Lane ``L`` has a block of 256 bytes at ``L * 0x100`` for lanes 0 to 5, and
the timing registers sit at ``0x800``. Every register is reset by the solve reset. An offset not listed, a lane
above 5 or an address whose bits 1 and 0 are not zero is refused with BAD_ADDRESS, and a write to a read-only
register is refused with READ_ONLY. The registers of a lane block are listed in the following table, with
``j`` the source (0 to 3). Writes marked *halted* are refused with LANE_RUNNING while the lane runs.

==================  ================  ======  ======  =======  ===============================================
Offset              Name              Access  Reset   Halted   Bits
==================  ================  ======  ======  =======  ===============================================
0x00 + 0x20 j       MODE              RW      0       halted   1:0 0 zero, 1 constant, 2 sine, 3 zero
0x04 + 0x20 j       OFFSET_LO         RW      0       halted   31:0 offset bits 31:0
0x08 + 0x20 j       OFFSET_HI         RW      0       halted   3:0 offset bits 35:32, read sign-extended
0x0C + 0x20 j       AMPL_LO           RW      0       halted   31:0 amplitude bits 31:0
0x10 + 0x20 j       AMPL_HI           RW      0       halted   3:0 amplitude bits 35:32, read sign-extended
0x14 + 0x20 j       PHASE             RW      0       halted   31:0 phase at the first window, reads the phase
                                                               of the window the next request gets
0x18 + 0x20 j       FREQUENCY         RW      0       halted   31:0 phase increment per window
0x80                LEG_PAIRS         RW      0       halted   pair ``p`` (0 to 3): bits ``8p+2:8p`` gate a,
                                                               ``8p+6:8p+4`` gate b, equal gates unused
0x84                GATE_OVERFLOW     RO      0       --       31:0 record FIFO words dropped, saturating
0x88                OUTPUT_LATE       RO      0       --       31:0 steps published after the snapshot
0x8C                SOURCE_LATE       RO      0       --       31:0 source answers later than 8 cycles
==================  ================  ======  ======  =======  ===============================================

The halves of OFFSET and AMPL are stored as they are written, and the value is complete after both writes,
which the host makes while the lane is halted. Every accepted source write restarts the lane's sources at
PHASE, which takes about 40 solve cycles while no running lane is being served. Running lanes are served
first, so a restart can take up to about 150 cycles. The timing registers are listed in the following table.

==========  ================  ======  ======  ========================================================
Offset      Name              Access  Reset   Bits
==========  ================  ======  ======  ========================================================
0x800       TIMING_STATUS     RO      0       0 solve step counter aligned, 1 sample domain down,
                                              2 mismatch seen (sticky), 3 realigned after a loss of
                                              alignment (sticky)
0x804       TIMING_CONTROL    WO      --      0 write 1 to clear every counter of the region,
                                              1 write 1 to clear the sticky bits, reads 0
0x808       STEP_MISMATCH     RO      0       31:0 window pulses early, late or missing, saturating
0x80C       REALIGNMENTS      RO      0       31:0 loads of the solve step counter, saturating
==========  ================  ======  ======  ========================================================

The counters are 32 bits and saturate. They are updated in turn, each once in every 20 solve cycles, so an
event is counted within 22 cycles of its pulse, and a read returns the count as of the last update of that
counter. A clear wins over an event in the same cycle. GATE_OVERFLOW grows once per window, by the words dropped
in the window before, except that the words dropped in the cycle that queues a window's token are counted with
the next window. A lane step whose token or source answer comes late has its budget shortened by the same number
of cycles, so OUTPUT_LATE counts only steps whose last pass divided, whose cut came after a retry, or whose first
pass and finish alone end after the snapshot. CYCLES_LAST and CYCLES_MAX still count from the step's own start. A source
register access that arrives in the first 24 cycles after a solve reset is answered
when the source memories have been cleared, within 30 cycles of the release. The other registers are served
at once, and a counter read is answered within 24 cycles.

DAC Registers
=============

Region ``0x30`` is in the mem domain and is reset by the mem reset. Channel ``c`` (0 to 23) has four registers at
``c * 0x10``, and the frame status registers sit at ``0x400``. An offset not listed is refused with BAD_ADDRESS,
and a write to a read-only register with READ_ONLY. The settings of a channel are read together in one cycle,
so a scaling sees every earlier write and none that is answered later. A write takes effect at the first
scaling whose strobe comes after the cycle in which its ``reg_done`` is high. Channel registers are served only
while no unit scales, which lasts six mem cycles from the strobe. A write is answered in the third mem cycle
after the request and a channel read in the fourth, either up to six cycles later when it meets a scaling. A
counter read is answered within 14 cycles. Requests in the first six cycles after the mem reset wait while the
reset values are written into the channel memories. The registers are listed in the following table.

=================  ================  ======  ===============  =================================================
Offset             Name              Access  Reset            Bits
=================  ================  ======  ===============  =================================================
0x000 + 0x10 c     SOURCE            RW      ``c / 4``,       2:0 lane, 5:4 output; lanes 6 and 7 give zero
                                             ``c mod 4``
0x004 + 0x10 c     GAIN              RW      ``0x10000``      17:0 signed Q2.16, read sign-extended
0x008 + 0x10 c     OFFSET            RW      0                15:0 signed, read sign-extended
0x00C + 0x10 c     WORD              RO      ``0x8000``       15:0 word of the last scaling, sent by the next frame
0x400              DAC_STATUS        RO      0                0 mem step counter aligned, 1 sample domain down,
                                                              2 mismatch seen (sticky), 3 realigned after a
                                                              loss of alignment (sticky)
0x404              DAC_CONTROL       WO      --               0 write 1 to clear the counters, 1 write 1 to
                                                              clear the sticky bits, reads 0
0x408              STEP_MISMATCH     RO      0                31:0 mem window pulses early, late or missing
0x40C              REALIGNMENTS      RO      0                31:0 loads of the mem step counter
0x410              STALE_FRAMES      RO      0                31:0 frames sent without a new commit
0x414              FRAMES            RO      0                31:0 frames sent
=================  ================  ======  ===============  =================================================

The counters are 32 bits and saturate. The first frame after an alignment is stale, because its step has not
been computed yet. After a mem reset it is not stale when a step was committed between the release and the
frame.

.. include:: interface/capture.rst
.. include:: interface/monitors.rst
.. include:: interface/flash.rst
