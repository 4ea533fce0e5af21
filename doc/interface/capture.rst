.. ============================================================================
.. capture.rst  Capture registers and capture memory
.. ============================================================================

Capture Registers
=================

Region ``0x20`` is in the mem domain and is reset by the mem reset. The registers are listed in the following
table. An offset not listed is refused with BAD_ADDRESS, and a write to a read-only register with READ_ONLY.
Settings take effect at the next ARM write that starts a record.

===================  ==================  ======  ======  ======================================================
Offset               Name                Access  Reset   Bits
===================  ==================  ======  ======  ======================================================
0x00_0000            CONTROL             WO      --      0 ARM, 1 STOP, 2 FORCE trigger, write 1 to act, reads 0
0x00_0004            MODE                RW      0       0 continuous (1) or single-shot (0)
0x00_0008            PRE_TRIGGER         RW      0       19:0 steps written before a trigger is taken
0x00_000C            POST_TRIGGER        RW      0       19:0 steps written after the trigger step
0x00_0010            TRIGGER_SOURCE      RW      0       9:8 source (0 none, 1 scope-trigger rise, 2 compare
                                                         hit, 3 none), 4:0 output 0 to 3 or compare bit 0 to 23
0x00_0014            STATUS              RO      0       1:0 state (0 IDLE, 1 ARMED, 2 TRIGGERED, 3 STOPPED),
                                                         2 waiting for the first step, 3 arm pending, 4 stopped
                                                         by an overflow, 5 stopped by a solve reset, 6 SDRAM
                                                         ready, 7 chunk waiting for its SDRAM write
0x00_0018            RECORD              RO      0       15:0 record number, counts ARM writes that start a record
0x00_001C            TRIGGER_POSITION    RO      0       31:0 write count before the trigger step, which is
                                                         the unit of its first word, bits 31:0
0x00_0020            TRIGGER_POSITION_H  RO      0       15:0 bits 47:32
0x00_0024            TRIGGER_WINDOW      RO      0       15:0 window number of the trigger step
0x00_0028            WRITE_COUNT         RO      0       31:0 16-byte units written in the record, bits 31:0.
                                                         A read also holds bits 47:32 for WRITE_COUNT_H
0x00_002C            WRITE_COUNT_H       RO      0       15:0 bits 47:32 as held by the last WRITE_COUNT read
0x00_0030            OVERFLOWS           RO      0       31:0 steps dropped at the crossing, saturating
0x00_0034            STALE_STEPS         RO      0       31:0 record steps with a stale lane, saturating
0x00_0100 + 4 c      CHANNEL             RW      0       15:0 setting of channel ``c`` (0 to 31): 2:0 lane,
                                                         8:3 quantity, 9 bit field, 15:10 shift or first bit
===================  ==================  ======  ======  ======================================================

STALE_STEPS counts the steps of a record in which at least one lane was stale, so that capture read its
quantities from an earlier step. A lane is stale in a step when it runs at that step's snapshot and at the
snapshot before, and has not committed its step between them. A halted lane is never stale, because its
quantities are the values it holds, so a record with halted and running lanes counts only the misses of the
running ones. A lane is not counted at the snapshot in which it starts, nor at the first snapshot after it
halts. A step counts once however many lanes are stale in it. The count covers exactly the steps that join a
record. Steps dropped at the crossing (OVERFLOWS), steps taken outside ARMED and TRIGGERED and steps of another
settings epoch are not counted. The count saturates at 0xFFFF_FFFF and is cleared only by a mem reset. An ARM
write and a solve reset keep it, and after a solve reset no lane is stale at the first snapshot.

A register access is answered two cycles after its request. A channel access that meets the table loader waits
for it, up to 32 cycles. The channel formats, the record states and the ring layout are those of the capture
section of the specification. A record is complete in SDRAM when STATUS shows STOPPED with bit 7 clear.

Capture memory
--------------

Capture memory is read with BLOCK_READ at ``0x2200_0000`` to ``0x23FF_FFFF``, and address bits 24 to 0 are the
byte offset into the 32 MB ring. Unit ``u`` of a record (16 bytes, a quarter of a step) is at byte offset
``16 u mod 2**25``. A block must start at a multiple of 16, hold 1 to 4,096 units and end within the ring,
otherwise it is refused BAD_LENGTH. While the SDRAM controller is not ready it is refused IN_RESET. The header
carries the record number at the block's start. The trailer carries the record number and the write count of
every SDRAM write request accepted by the controller, both taken after the block's last SDRAM read ended.

The host accepts a block of ``n`` units that it asked for as units ``u`` to ``u + n - 1`` of a record only if
every rule below holds, where ``K`` is a WRITE_COUNT read before the request, ``T`` is the trailer's write
count and ``R = 2**21`` is the ring size in units:

* the header and trailer record numbers are equal;
* ``u + n <= K``, so every unit was written before the request;
* ``T >= K``;
* ``T <= u + R``, because unit ``u`` is overwritten by unit ``u + R``;
* ``(u mod R) + n <= R``, so the block does not run past the end of the ring.

``tools/capture_check.py`` implements these rules.

Concurrent requests
-------------------

The outcome of each case where capture requests meet the running unit is listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Channel, MODE, PRE_TRIGGER, POST_TRIGGER or TRIGGER_SOURCE write while a record is armed or triggered
     - Stored and read back at once. The running record keeps the settings of its ARM write, and the next
       record starts with the new ones.
   * - Channel access while the loader copies the table after an ARM write
     - Waits until the copy is complete. A write is then used from the next record on.
   * - ARM write while ARMED or TRIGGERED
     - No effect. RECORD does not change.
   * - ARM write in STOPPED while the last chunks of the record are still written
     - Taken. The new record starts once those writes are done (STATUS bit 3 until then).
   * - ARM write (release of a single-shot record) during a block read
     - The record starts. The ring is rewritten from offset 0, and the block's trailer carries the new
       record number if the arm came before the block's last SDRAM read.
   * - Block read during capture
     - Executed. Units that capture overwrites while the block streams are detected by the trailer count
       (previous section).
   * - STOP and a trigger in the same step
     - The step taken in that cycle is written, with its trigger, and the record stops after it.
   * - FORCE while IDLE or STOPPED
     - No effect. While ARMED it is held until the pre-trigger steps are written.
   * - Block request while a block streams, or in the cycle after ``block_abort``
     - The old block is dropped, including SDRAM reads in flight, and the new one is answered.
   * - Overflow of the crossing while a record is written
     - The record stops after the last step before the gap (STATUS bit 4). OVERFLOWS counts the dropped steps.
