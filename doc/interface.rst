.. ============================================================================
.. interface.rst  Ports and registers as seen by the host
.. ============================================================================

==================================
Grassbird HIL Interface Reference
==================================

.. sectnum::

This reference gives what the host and the board see at the ports and registers of the image. The frame
format, commands, status codes and retry rule are those of the host link section of the Grassbird HIL Image
Specification. Every register is a 32-bit word at a byte address, and unused bits read as zero. Every outcome
given here is that of the RTL of this tree.

Requests
========

The host sends one request at a time and waits for its reply. The commands and the addresses each one reaches
are listed in the following table.

==============  ==========  ==================================  ============================================
Command         Code        Addresses                           Reply on success
==============  ==========  ==================================  ============================================
READ            ``0x0000``  every register region below         OK and the 32-bit word
WRITE           ``0x8000``  every register region below         OK, empty body
BLOCK_READ      ``0x1nnn``  ``0x2200_0000`` to                  header, ``(nnn + 1) x 16`` bytes, trailer
                            ``0x23FF_FFFF``, a multiple of 16
OPEN_SESSION    ``0x2000``  any, the address and data are not   OK and the identity word ``0x47424831``
                            used
==============  ==========  ==================================  ============================================

The register regions are selected by the top byte of the address and are listed in the following table. Each
region is served in the clock domain given, and its registers are reset by that domain's reset.

=================  ==========================================  ======  ===========================================
Top byte           Region                                      Domain  Section
=================  ==========================================  ======  ===========================================
``0x00``           System registers                            mem     System Registers
``0x10``-``0x15``  Lanes 0 to 5                                solve   Lane Registers
``0x18``           Scenario control and source generators      solve   Scenario Control Registers
``0x20``           Capture registers                           mem     Capture Registers
``0x22``-``0x23``  Capture memory, BLOCK_READ only             mem     Capture Registers, Capture memory
``0x30``           DAC channels and frame status               mem     DAC Registers
``0x40``           Monitors and scope triggers                 solve   Monitor, Trigger and Interlock Registers
``0x50``           Interlock                                   solve   Monitor, Trigger and Interlock Registers
``0x60``           Flash access                                mem     Flash Access Registers
=================  ==========================================  ======  ===========================================

Every other top byte is refused with BAD_ADDRESS by the bridge. A READ or WRITE to ``0x22`` or ``0x23`` is
refused with BAD_ADDRESS as well, because no register region lies there.

Outcome of a request
====================

A request is checked in the order of the host link section of the specification, and the first check that
fails gives the status. The outcome for each kind of bad request and for each state of the running design is
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Unknown command code, a command with W set other than WRITE, or nonzero bits 11 to 0 of READ, WRITE or
       OPEN_SESSION
     - BAD_COMMAND. Nothing is accessed. The reply is saved for a retry.
   * - READ or WRITE whose address bits 1 and 0 are not zero
     - BAD_ADDRESS from the decoder, before any region is reached.
   * - READ or WRITE to a top byte outside the region table
     - BAD_ADDRESS from the bridge, without a clock crossing.
   * - READ or WRITE to an offset that its region does not list
     - BAD_ADDRESS from the unit, which changes nothing.
   * - WRITE to a read-only register
     - READ_ONLY. Nothing changes, and a write to a register with side effects (a counter or status word) has
       none.
   * - READ of a write-only register (COUNTER_CLEAR, TIMING_CONTROL, DAC_CONTROL, FAULT_CLEAR and capture
       CONTROL)
     - OK with the word zero. Nothing is cleared or started.
   * - BLOCK_READ outside ``0x2200_0000`` to ``0x23FF_FFFF``
     - BAD_ADDRESS from the decoder.
   * - BLOCK_READ whose address is word aligned but not a multiple of 16
     - BAD_LENGTH from the decoder.
   * - BLOCK_READ that runs past the end of the 32 MB ring
     - BAD_LENGTH from capture, with an empty body.
   * - Frame whose length does not match its W bit (data sent with W clear, or missing with W set)
     - The parser takes the length from W, so the CRC does not match or, when nothing follows, the frame times
       out. The frame is dropped without a reply and counted in BAD_CRC or FRAME_TIMEOUTS. Bytes left over are
       discarded while the parser hunts for the next sync byte (DISCARDED_BYTES), and one equal to ``0xA5``
       starts a frame that fails its CRC or times out. The host sees its reply timeout.
   * - Frame with a bad CRC, or cut by a gap longer than FRAME_TIMEOUT
     - Dropped without a reply and counted in BAD_CRC or FRAME_TIMEOUTS.
   * - Lane write marked *halted*, lane read of STATE, COEFF or TOPOLOGY, source or LEG_PAIRS write, while the
       lane runs
     - LANE_RUNNING. Nothing is written. Every other register of the lane and of scenario control is served
       while the lane runs.
   * - Any request to a halted lane
     - Served, with the lane's own status rules.
   * - Request to a solve region (``0x10`` to ``0x18``, ``0x40``, ``0x50``) while the solve domain is in reset
     - IN_RESET from the bridge. The unit is not reached.
   * - Request to a solve region that the unit does not answer within 64 solve cycles
     - TIMEOUT. A write may still have taken effect in the unit, and its late answer is not used.
   * - Request to a solve region while the solve clock is stopped
     - TIMEOUT after 1,024 mem cycles.
   * - Request to a mem region (``0x00``, ``0x20``, ``0x30``, ``0x60``) while the mem domain is in reset
     - Not received, because the link is down while mem is in reset. The bridge chip keeps the bytes until the
       link is up again, and the request is then executed.
   * - BLOCK_READ while the SDRAM controller is not ready (after a mem reset, until the SDRAM is initialized)
     - IN_RESET from capture.
   * - Flash request while a flash command runs
     - BUSY, as the Flash Access Registers section lists.
   * - A second request sent before the reply to the first has arrived
     - Not lost. It is parsed and held in the frame register, and executed after the last byte of the first
       reply has entered the reply FIFO, so the replies leave in request order. A third request waits in the
       512-byte request FIFO and then in the bridge chip. A copy of the first request (the same sequence number
       and CRC) is a retry and gets the saved reply.
   * - A request sent while the cable is pulled
     - Not received. The link comes back without a reset (Host Link, below).

Resets
======

The outcome of requests during each reset and in the first cycles after its release is given in the following
table. The effect of each reset on the running design is given in the specification, section Clocks and Resets,
Reset of one domain.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - During the reset
     - After the release
   * - solve
     - Every request to a solve region is answered IN_RESET. The mem regions are served, and STATUS bit 2 is
       set. A request that waits for a solve unit when the reset comes is answered IN_RESET, and a late answer
       of the unit is not used.
     - The bridge answers IN_RESET until the synchronized release has been seen for 8 mem cycles, about 100 ns
       in all. The next request is served with the reset values. Every lane is halted. A source register access
       in the first 24 solve cycles waits until the source memories are cleared, within 30 cycles of the
       release. The interlock's fault latches and ``gates_off`` read as they were before the reset.
   * - sample
     - Every register is served. STATUS bit 3, TIMING_STATUS bit 1 and DAC_STATUS bit 1 are set. The lanes wait
       for their window tokens and publish no step, and the DAC units send no frame.
     - Every register is served. The first window closes 1 us after the release. TIMING_STATUS and DAC_STATUS
       show bit 0 from the alignment and bit 3 (realigned after a loss of alignment).
   * - mem
     - No request is received, because the link is down. A request in progress is lost with its reply, and the
       saved retry state is cleared.
     - The link comes up 256 usb cycles after the release, so the first request is taken about 4.3 us after it
       at the earliest. It is executed as a new request even when it repeats the last one before the reset.
       The system registers hold their reset values, with DOMAIN_RESET zero. The DAC units' reset sweep of six
       mem cycles is over long before, so a DAC request is served at once. A BLOCK_READ is answered IN_RESET
       until the SDRAM controller is ready, about 200 us after the release (its power-up wait of 20,000 mem
       cycles and eight refreshes). A flash command waits until the flash is idle.
   * - usb link (cable pull, usb PLL lock lost)
     - No request is received. A reply in progress is cut and the rest is dropped. CABLE_PULLS counts the loss.
     - The link counts as up after 256 usb cycles. The saved retry state is kept, so a retried request gets its
       saved reply, and the host's next new request is executed normally.
   * - board reset, PLL B unlock
     - As for mem. A board reset also resets solve and sample.
     - As for mem. After a board reset the lanes are also halted, and the solve regions answer IN_RESET until
       the bridge has seen the solve release for 8 mem cycles.

The host holds the solve or sample domain in reset with DOMAIN_RESET for as long as its bit is set. The
requirement that no port accepts a transfer while the logic behind it is in reset is met by the IN_RESET answer
of the bridge for the solve regions, by the closed crossing FIFOs, and by the link, which is down while mem is
in reset.

Checks of the outcomes
======================

The top-level testbench (``tb/top``, run by ``tests/test_top.py``) checks the outcomes of the two previous
sections at the device pins. The checks that cover each case are listed in the following table, and a case
without a check is marked.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Checks
   * - Bad command, reserved bits
     - ``link.bad_command``, ``link.reserved_bits``
   * - Unaligned address, unmapped region, unmapped offset
     - ``link.unaligned``, ``link.unmapped_region``, ``link.capture_unmapped_offset``,
       ``link.flash_unmapped_offset``, ``dac.register_map``
   * - Write to a read-only register
     - ``link.read_only`` (lane STATUS), ``link.capture_status_read_only``, ``dac.register_map``
   * - BLOCK_READ not a multiple of 16, or outside capture memory
     - ``link.block_read_not_16_byte_aligned``, ``link.block_read_outside_capture_memory``
   * - Bad CRC, short frame, inter-byte timeout
     - ``link.crc_error_dropped``, ``link.crc_error_counted``, ``link.short_frame_1``, ``_5``, ``_9`` and ``_13``,
       ``link.interbyte_timeout``, ``link.interbyte_timeout_counted``
   * - Frame whose length does not match its W bit
     - none
   * - Halted writes to a running lane (COEFF, TOPOLOGY, SHAPE, STATE, a source)
     - ``directed.running.coefficient``, ``.topology``, ``.shape``, ``.state``, ``.source``
   * - STATE, COEFF or TOPOLOGY read of a running lane
     - none at the top level
   * - Retry, lost acknowledge, new session
     - ``link.retried_read_saved_reply``, ``link.lost_ack_not_executed_twice``,
       ``link.repeat_without_session_is_retry``, ``link.open_session``, ``link.restarted_program_executed``
   * - Second request sent before the first reply
     - ``reset.solve.first_access_after``, which sends the release of DOMAIN_RESET and a lane read as one burst
   * - Solve reset during traffic and the first access after it
     - ``reset.solve.access_refused``, ``reset.solve.status_bit``, ``reset.solve.first_access_after``,
       ``reset.solve.lane_reset_state``, ``reset.solve.dac_keeps_words``, ``reset.solve.lane_runs_again``
   * - DAC words after a solve reset, before the lane runs again (``0x8000`` plus OFFSET)
     - none
   * - Sample reset
     - ``reset.sample.status_bits``, ``reset.sample.lanes_held``, ``reset.sample.lanes_resume``,
       ``reset.sample.load_pulse_held``, ``reset.sample.first_edge_after``
   * - Mem reset and PLL B unlock
     - ``reset.mem.pll_b_unlock``, ``reset.mem.registers_reset``, ``reset.mem.retry_executed_again``,
       ``reset.mem.solvers_keep_running``, ``reset.mem.cut_frame.placed``, ``reset.mem.cut_frame.dac_after``,
       ``reset.mem.cut_load_pulse.placed``, ``reset.mem.cut_load_pulse.dac_after``
   * - Cable pull and the first request after it
     - ``reset.usb.cable_pull_counted``, ``reset.usb.first_request_after``
   * - Flash protection
     - ``link.flash_erase_golden_protected``, ``link.flash_program_golden_protected``,
       ``link.flash_erase_top_sector_protected``, ``link.flash_program_jump_table_protected``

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
   * - Read of a lane counter while the lane counts an event
     - The read returns the count with every event raised up to the second cycle after the request reached the
       lane. A counter is never read half updated.
   * - Read of STATE, COEFF or TOPOLOGY while the lane runs
     - Refused with LANE_RUNNING, because the memories' read ports belong to the lane's sequencer then.
   * - Read of OUTPUT while the lane runs
     - Served. The low and high words are taken from the same step only if both are read within one step. The
       host halts the lane for a consistent 36-bit read.
   * - CONTROL.COUNTER_CLEAR while the lane counts events
     - The clear wins. Events not yet written back to their counter when the clear is written are lost.
   * - Request to a solve region while the solve domain is in reset
     - Refused with IN_RESET by the bridge. The unit behind it is not accessed. The mem regions are in the
       bridge's own domain (section Resets).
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
releases it by writing the bit back to zero. A mem reset clears it, which also releases a held solve or sample
domain. The mem and usb domains cannot be reset from this register. STATUS bit 4 reads as 1 on every request
that the link carries, so only the status lamp shows it low. A FRAME_TIMEOUT write ignores bits 31 to 24, and a
COUNTER_CLEAR write with bit 0 clear changes nothing. The unit answers in the mem cycle after the request.

Lane Registers
==============

Lane ``L`` (0 to 5) has the region with top byte ``0x10 + L`` in the solve domain. Its registers are listed in the
following table. The lane algorithm, the coefficient formats and the meaning of the fields are given in the
specification, sections Solver Lane and Lane Microarchitecture. Writes marked *halted*, and reads marked *halted*
in the Read column, are refused with LANE_RUNNING while the lane runs.

===================  ==============  ======  ==============  =======  =======  ========================================
Offset               Name            Access  Reset           Write    Read     Bits
===================  ==============  ======  ==============  =======  =======  ========================================
0x00_0000            CONTROL         RW      0               always   always   0 RUN, 1 FAULT_CLEAR, 2 COUNTER_CLEAR;
                                                                               reads bit 0 only
0x00_0004            STATUS          RO      0               --       always   0 running, 1 fault, 15:8 first fault
                                                                               cause, 31:16 window of the last finished
                                                                               step
0x00_0008            SHAPE           RW      0               halted   always   as written, bits 7, 13 and 23 read 0
0x00_000C            BAND            RW      0               halted   always   31:0
0x00_0010            SWITCH_INIT     RW      0               halted   always   11:0
0x00_0014            SWITCH_VECTOR   RO      0               --       always   11:0 vector, 20:16 set
0x00_0018            DEVICE_KIND     RW      0               halted   always   23:0, two bits per switch
0x00_001C            GATE_MAP        RW      ``0xFFFFFFFF``  halted   always   31:0, four bits per gate input
0x00_0040 + 4k       HINT[k]         RW      0               halted   always   28:0, ``k`` 0 to 11
0x00_0080            STEPS           RO      0               --       always   counter
0x00_0084            EVENTS          RO      0               --       always   counter
0x00_0088            GATE_EVENTS     RO      0               --       always   counter
0x00_008C            DIODE_EVENTS    RO      0               --       always   counter
0x00_0090            RETRIES         RO      0               --       always   counter
0x00_0094            CUT_FOURTH      RO      0               --       always   counter
0x00_0098            CUT_RETRY       RO      0               --       always   counter
0x00_009C            CUT_CYCLES      RO      0               --       always   counter
0x00_00A0            INVALID_VECTOR  RO      0               --       always   counter
0x00_00A4            SHOOT_THROUGH   RO      0               --       always   counter
0x00_00A8            CYCLES_LAST     RO      0               --       always   15:0 cycles of the last step
0x00_00AC            CYCLES_MAX      RO      0               --       always   15:0 largest step cycle count
0x00_00B0            OVERFLOW        RO      0               --       always   counter, gate records dropped beyond 16
                                                                               in one window
0x01_0000 + 8i       STATE[i] low    RW      kept            halted   halted   31:0, ``i`` 0 to 15
0x01_0004 + 8i       STATE[i] high   RW      kept            halted   halted   3:0, read sign-extended; the write
                                                                               stores the value with the last low
                                                                               word. The low word is undefined before
                                                                               the first STATE low write since
                                                                               configuration.
0x02_0000 + 8o       OUTPUT[o] low   RO      0               --       always   31:0 of output ``o`` (0 to 3) at the
                                                                               last boundary
0x02_0004 + 8o       OUTPUT[o] high  RO      0               --       always   35:32, sign-extended
0x10_0000 + 4w       COEFF           RW      kept            halted   halted   17:0, ``w = 1024p + a`` for position
                                                                               ``p`` 0 to 23 and word ``a`` 0 to 1023
0x20_0000 + 4e       TOPOLOGY        RW      kept            halted   halted   5:0, entry ``e`` 0 to 4095
===================  ==============  ======  ==============  =======  =======  ========================================

The counters are 32 bits and saturate, and CONTROL.COUNTER_CLEAR clears every one of them. Every CONTROL write
sets RUN to its bit 0, so a fault or counter clear on a running lane must write bit 0 as 1, or it halts the lane.
A CONTROL write with RUN set while the lane is halted loads SWITCH_INIT as the first vector with set 0, and the
lane starts with the next window token. A write with RUN clear lets the step in progress finish and publish, and
``lane_running`` falls after it. "Kept" marks memories without a reset, which a solve reset and a halt leave as
they are, so a network loaded after another must write every word of its image. A word of the low register area
that is not listed (``0x00_0020`` to ``0x00_003F``, ``0x00_0070`` to ``0x00_007F`` and from ``0x00_00B4``), a
STATE, OUTPUT, COEFF or TOPOLOGY index beyond those given, and every other offset are refused with BAD_ADDRESS.
A write to a read-only register is refused with READ_ONLY, and the checks are made in that order, before
LANE_RUNNING. Every request is answered six solve cycles after it reaches the lane.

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
       byte before both of their halves have opened.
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
0x88                OUTPUT_LATE       RO      0       --       31:0 steps published after their snapshot by
                                                               a lane that published by the snapshot before
                                                               (specification, I/O Timing, Output crossing)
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
