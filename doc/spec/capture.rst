.. ============================================================================
.. capture.rst  Quantity snapshot, capture and block readout
.. ============================================================================

Capture
=======

Every step, capture takes 32 channels of 16 bits from the lanes' quantities and writes them into a ring that
fills the 32 MB SDRAM, which holds 524,288 steps (0.52 s). The host arms a record with pre-trigger and
post-trigger lengths, and reads the ring back with BLOCK_READ requests. The unit has two halves. The quantity
snapshot and the sampler run in the solve domain. Record control, the ring writes, the block readout and the
registers run in the mem domain. Two crossing FIFOs carry the samples and one record per step from solve to mem.

The modules are listed in the following table.

=======================  ======  ==========================================================================
Module                   Clock   Function
=======================  ======  ==========================================================================
``quantity_snapshot``    solve   Three banks of every lane's quantity stream, capture read port
``capture_sampler``      solve   Channel reads after each snapshot, formats, trigger conditions
``capture_record``       mem     Record state, step classification, SDRAM ring writes, write counts
``capture_readout``      mem     Block read port, SDRAM reads in chunks, readout FIFO, byte stream
``capture_registers``    mem     Register port of region ``0x20``, host channel table, table loader
``capture_unit``         both    Sampler, both crossing FIFOs and the mem-side modules
=======================  ======  ==========================================================================

Quantity snapshot
-----------------

The snapshot keeps 32 numbers per lane. Numbers 0 to 12 and 16 to 31 take the slot of their own number, and
numbers 32 to 34 take the free slots 13 to 15. Numbers 13 to 15 and 35 to 63 are not stored and read as zero,
and so do lanes 6 and 7. Each lane has one block RAM (DP16KD, 512 x 36), of which three banks of 32 words are
used, and a tag per slot in LUT RAM. In solve phase 89 of an aligned step (``SNAPSHOT_PHASE``), the snapshot
takes the lane's commit count, and ``snapshot_strobe`` follows in phase 0 of the next step. A commit that
arrives in phase 89 counts for the next snapshot.

The tag holds the fields given in the following table, eight bits in two DPR16X4 columns.

==========  ====  ==========================================================================
Field       Bits  Meaning
==========  ====  ==========================================================================
bank        2     Bank of the slot's last word
commit      3     Number of the commit that the last word belongs to, modulo 8
earlier     2     Bank of the last word of an earlier step
adjacent    1     The earlier step is the one just before the step of the last word
==========  ====  ==========================================================================

The third bank, named by neither field, holds the word before the earlier one. A word of the step that the tag
names replaces the last word in its bank, so the last word of a step counts however often the number is sent.
The first word of a later step goes to the third bank and becomes the last word, and the last word becomes the
earlier one. A slot therefore keeps the last words of its three latest steps. A number that is not sent keeps
its committed value.

A read compares the tag's commit with the snapshot's and takes the word given in the following table.

====================================  =====================================================================
Tag's commit                          Word read
====================================  =====================================================================
At the snapshot's or 1 to 4 behind    Last word
1 ahead                               Earlier word
2 or 3 ahead                          Earlier word when adjacent is clear, third bank's word when it is set
====================================  =====================================================================

A read therefore returns the word of the lane's last commit at or before the snapshot, however many words of
later steps the lane has sent, as long as those words belong to at most two steps after that commit. A lane
sends states and outputs only from the first decision of a step on, and that decision waits for the step's
token, which arrives in phase 1 to 4 of its window (Step deadline of the I/O Timing section). Between two
snapshots a lane therefore sends words of at most two steps after the first one's commit: a step that commits
after the snapshot, and the step after it. Every read from the strobe to the next snapshot, and so every read
within the 80 cycles that capture is given, returns the snapshot's words.

In every cycle without a word of the lane, the next slot's tag is checked in turn, and a commit number one to
four behind the snapshot's is rewritten to the snapshot's in the next cycle, so a number that is not sent for
many steps never looks ahead. When a word takes that next cycle, the same slot is checked again in the
following free cycle, so no check is lost. A lane sends at most 64 words in a step of 90 cycles, which leaves
at least 26 free cycles, and every two free cycles in a row complete a check. With its words sent in runs,
every slot is then checked within two steps and no tag falls more than three commits behind. Modulo 8, the
commits one to three ahead and zero to four behind are told apart. This bound assumes that a lane leaves runs
of free cycles in every step. A stream that alternated single words with single free cycles for five steps
would let an unsent number look ahead. While no snapshot is taken (``solve_aligned`` low) the snapshot's commit
number follows the lane's, so no tag looks ahead at the first snapshot after a realignment.

After a reset every tag is set to bank 0, earlier bank 1 and commit 0, and bank 0 of every slot is written with
zero, in 32 cycles during which the snapshot takes no word. Every read returns zero in those cycles and in the
cycle after them. A slot's first word then goes to bank 2, so a slot that was never written, and the words
before a slot's first word, read zero. A tag that no word has written is only rewritten by the scrub and never
looks ahead.

A read is answered two cycles after ``read_enable``, and reads from the strobe cycle on return the new snapshot.
The block RAM takes the address of a read, with the bank that the tag names, in the cycle of the request, and its
output register answers in the cycle after. Under the read rule no read meets a write to the word it reads, so the
block RAM is built without collision logic. The capture and top-level testbenches define
``SNAPSHOT_COLLISION_CHECK``, under which such a collision reads a random word and raises an error.
``snapshot_window`` is the window number (quantity 34) of lane 0's committed step.

``snapshot_stale`` marks, per lane, a lane whose snapshot holds an earlier step than the one capture records.
A lane is stale at a snapshot when its ``lane_running`` is high at that snapshot and at the snapshot before,
and it has not committed between the two. A halted lane is never stale, because its quantities are the values
it holds. The rule leaves out the snapshot at which a lane starts and the first one after it halts, even when
its last step commits after that snapshot. The snapshot keeps no record of a lane that ran before a solve
reset, so no lane is stale at the first snapshot after the release.

Block RAM was chosen over LUT RAM for the values on cost. With two banks a slot, synthesized alone (``synth_ecp5
-nowidelut``, commit 6741179), the snapshot took 990 LUT4, 56 CCU2C, 48 DPR16X4, 928 FF and 6 DP16KD with block
RAM, and 1,407 LUT4, 56 CCU2C, 264 DPR16X4 and 712 FF with LUT RAM, that is about 850 more logic cells in place of
six block RAMs. A third bank widens the gap, because it costs the block RAMs nothing. An earlier version kept the
tags in flops, five per slot, and took 1,757 LUT4 and 1,726 FF.

Sampler and formats
-------------------

From the strobe on, the sampler reads its 32 channels in order, one a cycle, and pushes 32 words into the
sample FIFO, six cycles behind each read. It starts a step only when the step-record FIFO has room, and a step
that finds no room is dropped whole and counted in the next step record. A channel setting is 16 bits, as
given in the following table.

=======  ===========  ===========================================================================
Bits     Field        Meaning
=======  ===========  ===========================================================================
2:0      lane         Lane 0 to 5, lanes 6 and 7 read zero
8:3      quantity     Quantity number 0 to 63
9        format       0 scaled, 1 bit field
15:10    amount       Scaled: right shift 0 to 20, larger values act as 20.
                      Bit field: first bit 0 to 35, larger values act as 35
=======  ===========  ===========================================================================

A scaled word is the 36-bit value shifted right arithmetically by the amount and saturated to a signed
16-bit word (``0x7FFF`` or ``0x8000``). A bit field word holds value bits ``amount`` to ``amount + 15``, with
zeros above bit 35.

The step record written after the 32 words holds the fields given in the following table.

=======  ===========  ===========================================================================
Bits     Field        Meaning
=======  ===========  ===========================================================================
7:0      epoch        Settings epoch under which the step's channels were read
8        trigger      Trigger condition of the step
16:9     dropped      Steps dropped before this one, saturating at 255
17       stale        A lane was stale at the snapshot (``snapshot_stale`` not zero)
33:18    window       ``snapshot_window`` of the step
=======  ===========  ===========================================================================

The trigger condition is taken from the monitors' outputs latched at ``monitor_strobe``, which comes in the
cycle after the snapshot strobe of the same step. A scope-trigger source fires in the step whose monitor strobe
shows its selected output rising, and a compare-hit source in every step whose monitor strobe shows the
selected bit set.

Capture word layout in SDRAM
----------------------------

Step ``s`` of a record, counted from zero at the arm, occupies 64 bytes at byte offset ``64 s`` modulo the ring
size of 32 MB (``2**25``). Channel ``c`` is the 16-bit SDRAM word at byte offset ``64 s + 2 c`` modulo the ring
size, channel 0 first. A block reply sends each word most significant byte first. The write count and the
trigger position are given in 16-byte units, four to a step, so unit ``u`` of a record is at byte offset
``16 u`` modulo the ring size. Steps are written only while a record is armed or triggered, and only steps that
were snapshot (``solve_aligned`` high) exist, so the host should capture the window number (quantity 34 of a
lane, bit field from bit 0) in one channel where it needs the step time.

Record control
--------------

The record states are listed in the following table.

======  ===========  ===========================================================================
Code    State        Meaning
======  ===========  ===========================================================================
0       IDLE         No record since the mem reset. Steps are dropped.
1       ARMED        Steps are written. A trigger is taken once PRE_TRIGGER steps are written.
2       TRIGGERED    Steps are written. Single-shot mode stops after POST_TRIGGER more steps.
3       STOPPED      Record complete, or stopped by the host, an overflow or a solve reset
======  ===========  ===========================================================================

An ARM write in IDLE or STOPPED starts a new record. The record number counts up by one, the write counts and
the trigger position are cleared, and the mode, pre-trigger and post-trigger lengths are taken. An ARM write
in ARMED or TRIGGERED changes nothing, so releasing a single-shot record is an ARM write in STOPPED. The arm
takes effect once the chunks of the previous record are written.

The first step of a record is the first one whose channels were read under the channel table of its ARM
write. The loader copies the host's channel table and trigger source into the solve domain when the ARM write
is executed and then advances the settings epoch, and the mem side drops every step whose epoch differs. The
trigger step is the first step from step ``PRE_TRIGGER`` on that has its trigger condition or follows a FORCE
write. In single-shot mode the trigger step and ``POST_TRIGGER`` further steps are written, and the state then
becomes STOPPED. Continuous mode writes every step until a STOP write, and the trigger only records its
position. A STOP write ends the record after the steps already taken.

Ring writes
-----------

The mem side takes one step record at a time and classifies the step. A step of the record joins the open
chunk, any other step has its 32 words dropped from the sample FIFO. A chunk holds one to four steps and ends
at a four-step boundary, so a write request of 4 to 16 bursts never crosses an SDRAM row. The chunk is
requested when it is full, when the record ends, or when the next step does not join it, so the sample FIFO
always holds every word of the request. The next chunk is requested after ``write_done``. The step record
leaves the solve side six cycles after the last sample word, so its gray pointer reaches mem after the sample
pointer. The testbench's controller model fails on any word taken while the sample FIFO is empty.

Two counts are kept in 16-byte units. The write count (register WRITE_COUNT) counts the units of every request
whose ``write_done`` has been seen with all its words present. The accepted count counts the units of every
request accepted by the controller and is the count of the block trailer, so the trailer never understates
how far the ring has been written.

FIFO sizing
-----------

The sample FIFO must hold the steps that arrive while the controller serves other work, as given in the
following table. The controller figures are those assumed for an SDR SDRAM at 100 MHz (tRCD 20 ns, CL 3, tRP
20 ns, tRFC 66 ns).

===============================================  ===========  =========
Item                                             mem cycles   Steps
===============================================  ===========  =========
Longest read request of the port, 64 bursts      512 + 7      5.2
Refresh, precharge and tRFC                      9            0.1
Open chunk of the writer                         --           4
Step being pushed                                --           1
Total, rounded up                                --           11
===============================================  ===========  =========

Eleven steps are 352 words (704 bytes). Block readout requests at most 16 bursts, which lowers the read term
to 1.4 steps, but the port allows 64. The step-record FIFO holds 32 steps (33 with its output register),
which bounds the steps in flight at 32 + 4 + 1 + 1 = 38, so the sample FIFO of 2,048 words (64 steps, two
DP16KD) never fills and the usable depth is 32 steps, 2.9 times the need. ``async_fifo`` is used for both.
The step-record FIFO carries no data and only counts the records. They are written in
order into a block RAM of 64 slots in the solve domain, and each side counts slots, the solve side those it
writes and the mem side those it takes. Both counts are cleared whenever the FIFO is closed, which a reset of
either domain does, so the mem side's count is always the slot of the record at the FIFO head. A slot is
written again only 64 records later, well after the 33 in flight have been read. The mem side reads that slot
on every edge and registers the read once more, so a record is used from the third cycle its slot is at the
head.

Overflow
--------

When the step-record FIFO is full at a snapshot, the whole step is dropped and counted. The next step record
carries the count, and the mem side adds it to OVERFLOWS. If a record is being written, that step is not
written and the record stops (STOPPED, STATUS bit 4), so the ring holds an unbroken run of steps up to the
overflow and never a silent gap. Steps dropped while the FIFO is closed by a reset are not counted.

Block readout
-------------

A block request is checked in the cycle after it arrives and answered with ``block_start``. It is refused
BAD_LENGTH when the address is not a multiple of 16, when the length is 0 or above 4,096 units, or when it ends
past the end of capture memory. It is refused IN_RESET while the controller's ``ready`` is low. An accepted
block gets the current record number. The readout reads SDRAM in requests of up to 16 bursts (256 bytes)
that end at 256-byte boundaries and at the end of the block, one request at a time, into a readout FIFO of
1,024 words in one DP16KD. A request is made only when the FIFO has room for 128 words beyond its contents.
``block_end`` comes after the last byte, and ``block_count`` and ``block_record`` are the accepted count and the
record number taken in the cycle after the ``read_done`` of the block's last request. A record armed between
the block's start and that cycle therefore shows as a trailer record number that differs from the header's, and
the host rejects the block.

``block_abort`` drops the block at once. A read request that is raised or accepted is completed by the
controller and its words are discarded up to its ``read_done``. The next block request is taken from the cycle
after the abort, and its first SDRAM read waits for that ``read_done``. A block request that arrives while a
block streams drops the old block in the same way.

Clock crossings
---------------

The crossings of capture are listed in the following table.

=================  =========================================  ====================================  =====
From, to           Signals                                    Block                                 Count
=================  =========================================  ====================================  =====
solve, mem         capture samples                            ``async_fifo`` 2,048 x 16             1
solve, mem         capture step records                       ``async_fifo`` of 32 without data,    1
                                                              records in block RAM 64 x 34
mem, solve         settings epoch                             ``sync_bit``, 8 bits gray             1
mem, solve         channel table and trigger source           block RAM and register, read under    1
                                                              the epoch
=================  =========================================  ====================================  =====

The channel table in the solve domain is written only by the loader, and the epoch moves on after its last
write. A step's channel reads count only when its epoch, sampled through ``sync_bit`` at the step start, equals
the epoch of the record's ARM write, so no step read during a load is used. The epoch has eight bits. A stale
step waits at most 38 us between its reads and its classification, and 256 loads need 256 ARM writes, whose
14-byte frames alone take 60 us on the host link.

Resets
------

A reset of either domain alone has the effects listed in the following table. A reset of either domain closes
and empties both crossing FIFOs, the running half on its own clock (Clocks and Resets, Reset of one domain).

==========  =================================================================================================
Domain      Effect on capture
==========  =================================================================================================
mem         Record state, record number, counts, registers and the host channel table return to their reset
            values (IDLE, record 0, every channel zero). Both crossing FIFOs are emptied, and the solve side
            drops steps without counting them until the FIFOs open again. A step whose words are being
            pushed when the FIFOs close sends none of its remaining words and no step record, because the
            FIFOs can open again before its last word. The loader copies the cleared table
            once. The ring contents are not touched by capture, but the record is lost and a new record starts
            at offset 0. A block reply in progress is lost with the bridge. The register port answers from the
            first cycle after the release, and a block request is answered IN_RESET until the controller is
            ready.
solve       The snapshot and the sampler return to their reset state, and every number reads zero until a
            lane commits it again. The snapshot takes no word in the first 32 cycles after the release, while
            the lanes are still halted. Both crossing FIFOs are emptied. The mem side drops its open chunk, lets a
            write request in flight finish with whatever words the controller takes, leaves that chunk out of
            WRITE_COUNT, and stops a record being written (STOPPED, STATUS bit 5). The ring, the record number,
            the registers and both channel tables are kept, and a new ARM write is needed.
==========  =================================================================================================

Resources and timing
--------------------

The resources of the two parts, placed and routed alone, are given in the following table with the lowest
frequency of the seeds run. ``capture_unit`` was run on seed 1 at commit 6487a8e, with the crossing blocks of
the Clocks and Resets section (``make ooc``), and ``quantity_snapshot`` on seeds 1 to 3 at commit b07c410 (run
record *Quantity snapshot with three banks*).

=====================  ======  ======  =====  ======================================
Part                   COMB    FF      EBR    Lowest Fmax, target
=====================  ======  ======  =====  ======================================
``capture_unit``       1,674   1,221   6      mem 154.73 of 133, solve 147.38 of 120
``quantity_snapshot``  1,035   709     6      solve 153.23 of 120
Total                  2,709   1,930   12
=====================  ======  ======  =====  ======================================

Both budgets of the specification for capture are met, 2,709 of 2,800 LUTs and 12 of 12 EBR. The block RAMs
of ``capture_unit`` are the sample FIFO (two), the step records, both copies of the channel table and the
readout FIFO. The COMB figure counts the LUT4s, two cells for every CCU2C, the cells that nextpnr adds at
both ends of every carry chain, and the logic cells of the DPR16X4 tag memories.
