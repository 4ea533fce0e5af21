.. ============================================================================
.. unit_interfaces.rst  Ports between lanes, capture, monitors and memory
.. ============================================================================

Unit Interfaces
===============

The lanes, capture, the monitors, the SDRAM controller, the host bridge and the flash access meet at the ports
given in this section. Every port is in one clock domain, and every crossing is inside a unit.

Lane quantities
---------------

Every lane sends the quantities of each step it computes as a stream of words in the solve domain. Capture
and the monitors read only this stream, so they do not depend on how a lane stores its state. The signals are
listed in the following table.

===================  =====  ==========  ====================================================================
Signal               Width  Direction   Meaning
===================  =====  ==========  ====================================================================
quantity_valid       1      from lane   A word is on ``quantity_index`` and ``quantity_value``
quantity_index       6      from lane   Quantity number, see the next table
quantity_value       36     from lane   Value, in the format of the quantity
quantity_commit      1      from lane   One-cycle strobe after the last word of a step
===================  =====  ==========  ====================================================================

The quantity numbers are listed in the following table. A lane sends the numbers of a step in any order and
can send a number more than once before the commit, in which case the last word counts. A number that is not
sent in a step keeps its value of the previous commit, and every number reads as zero after a solve reset.

=======  ==================  ===========================================================================
Number   Quantity            Value
=======  ==================  ===========================================================================
0-12     State ``x[i]``      36-bit state at the end of the step (12 in the 13-state image only)
16-27    Monitor ``y[k]``    36-bit monitor value at the end of the step
28-31    Output ``out[o]``   36-bit output at the end of the step, as published
32       Switches            11:0 switch vector, 19:12 gate vector, 24:20 coefficient set, 25 lane fault
33       Step record         1:0 events, 3:2 retries (saturating), 4 cut by FOURTH, 5 cut by RETRY,
                             6 cut by CYCLES, 7 invalid vector, 8 shoot-through, 15:9 cycles used
34       Window              15:0 window number of the step
=======  ==================  ===========================================================================

The commit of a step comes no later than solve phase 88 of the window in which its outputs are published, so
that every quantity of a step is complete when the quantity snapshot is taken in phase 89. A step whose commit
comes later is taken at the next snapshot. While the lane is halted it sends nothing.

The present lane sends each state and output as its interpolator writes them, so the finish of a step writes
the words that count. Words 33, 34 and 32 follow in the three cycles after ``output_valid``, and the commit
comes four cycles after it, which is phase 88 at the latest. The step record holds the counts of the step up to
the cycle of ``output_valid``. A vector without a table entry found at the boundary of a cut step is counted after
that cycle, so it is in the record of the next step. Word 32 holds the switch vector and set of the cycle two
after ``output_valid``, when a cut step's boundary vector is in force, and the lane fault as it stands at the end
of that cycle, which includes a fault latched by the boundary lookup. Its gate vector is that of the last record
kept up to the end of the step's window since RUN, applied or not, and zero before the first. The present lane
sends no monitor values, so numbers 16 to 27 read zero.

Snapshot and capture read port
------------------------------

The quantity snapshot keeps the stream of every lane in three banks a number. In solve phase 89 (parameter
``SNAPSHOT_PHASE``) of every step in which ``solve_aligned`` is high, it takes each lane's last commit, and
``snapshot_strobe`` is high for one cycle in the next phase, phase 0 of the next step. A lane that has not
committed since the previous snapshot keeps its step of that snapshot and has its bit of ``snapshot_stale`` set
until the next snapshot. The read port of capture is listed in the following table.

===================  =====  ==========  ====================================================================
Signal               Width  Direction   Meaning
===================  =====  ==========  ====================================================================
snapshot_strobe      1      to capture  One cycle when a new snapshot is readable
snapshot_window      16     to capture  Window number of lane 0's snapshot, valid with the strobe
snapshot_stale       6      to capture  Per lane, no commit since the previous snapshot
read_enable          1      to unit     Read request, at most one a cycle
read_lane            3      to unit     Lane 0 to 5
read_index           6      to unit     Quantity number
read_value           36     to capture  Value, two cycles after ``read_enable``
===================  =====  ==========  ====================================================================

A read returns the snapshot of the last strobe. Capture must finish its reads of one snapshot within 80 cycles
of the strobe, before the next snapshot is taken.

Monitor outputs
---------------

The monitors take their operands from the lane streams directly, under the same commit and snapshot rule as
the quantity snapshot, and change ``scope_trigger``, ``compare_hit`` and ``monitor_strobe`` once per step, in the
cycle after ``snapshot_strobe`` (solve phase 1). ``gates_off`` rises in the cycle after its cause (the
synchronized interlock or a trip) and falls only in that same phase of a step, after a clear. The signals that leave the monitor unit are listed in the following table.

===================  =====  ==========  ====================================================================
Signal               Width  Direction   Meaning
===================  =====  ==========  ====================================================================
scope_trigger        4      out         Level of each scope trigger output, also driven to the pins
compare_hit          24     out         Lane ``L`` compare ``c`` at bit ``4L + c``, result of the last step
monitor_strobe       1      out         One cycle when the two fields above change
gates_off            6      out         Per lane, simulated gates forced off (interlock or trip latched)
===================  =====  ==========  ====================================================================

Gate forcing
------------

A lane whose ``gates_off`` bit is set sees every gate off. A gate filter between the record FIFO and the lane
rewrites the lane's records, so the lane itself has no gate-off input. From the first window token that passes
the filter while the bit is set, or after it was set at any time since the previous token, every edge record of
the lane carries a zero gate vector and no shoot-through flag, a record whose vector then equals the previous one
is dropped, and the first word of the next window is preceded by a record of sample index 0 with a zero gate
vector when the last vector passed was not zero. When the bit falls, the filter passes records unchanged from the
next window token on. The first word of that window is then preceded by a record of sample index 0 with the gate
vector and shoot-through flag last seen in the records, when that vector differs from the last one passed, so the
lane follows the pins again from the start of a window.

Capture to SDRAM controller
---------------------------

The SDRAM controller has one write port and one read port in the mem domain. Addresses are of 16-bit words,
and a request moves whole bursts of eight words (16 bytes) within one SDRAM row of 512 words. The signals are
listed in the following table.

===================  =====  ==========  ====================================================================
Signal               Width  Direction   Meaning
===================  =====  ==========  ====================================================================
write_request        1      to ctrl     Level, held until ``write_accept``
write_address        24     to ctrl     Word address, a multiple of 8
write_bursts         7      to ctrl     1 to 64 bursts, not crossing a row
write_accept         1      from ctrl   One-cycle strobe, the request is taken
write_data           16     to ctrl     Word at the head of the source's FIFO
write_data_take      1      from ctrl   The word on ``write_data`` is consumed in this cycle
write_done           1      from ctrl   One-cycle strobe after the last word of the request is written
read_request         1      to ctrl     Level, held until ``read_accept``
read_address         24     to ctrl     Word address, a multiple of 8
read_bursts          7      to ctrl     1 to 64 bursts, not crossing a row
read_accept          1      from ctrl   One-cycle strobe, the request is taken
read_data            16     from ctrl   Read word
read_data_valid      1      from ctrl   ``read_data`` holds the next word of the request
read_done            1      from ctrl   One-cycle strobe with or after the last word of the request
ready                1      from ctrl   Power-up sequence complete
===================  =====  ==========  ====================================================================

The source of a write request must hold all of its words when it raises ``write_request``, and the sink of a
read request must have room for all of its words, because neither port can stall within a request. The
controller serves a waiting write before a waiting read. Word address ``a`` is bank ``a[23:22]``, row
``a[21:9]`` and column ``a[8:0]``.

Block read port
---------------

The host bridge hands a BLOCK_READ of capture memory to capture over the block read port in the mem domain.
Capture memory is addressed by the host at ``0x2200_0000`` to ``0x23FF_FFFF``, and address bits 24 to 0 are the
byte offset into the SDRAM. The signals are listed in the following table.

===================  =====  ==========  ====================================================================
Signal               Width  Direction   Meaning
===================  =====  ==========  ====================================================================
block_request        1      to capture  One-cycle strobe
block_address        25     to capture  Byte offset, a multiple of 16
block_units          13     to capture  Length in 16-byte units, 1 to 4096
block_start          1      from unit   One-cycle strobe, the request is taken or refused
block_status         8      from unit   OK, BAD_LENGTH or IN_RESET, valid with ``block_start``
block_record         16     from unit   Record number, for the header with ``block_start`` and for the
                                        trailer with ``block_end``
block_data           8      from unit   Data byte
block_data_valid     1      from unit   A byte is on ``block_data``
block_data_ready     1      to capture  The bridge takes the byte in this cycle
block_end            1      from unit   One-cycle strobe after the last byte
block_count          48     from unit   Write count for the trailer, valid with ``block_end``
block_abort          1      to capture  One-cycle strobe, the reply is dropped (cable pull)
===================  =====  ==========  ====================================================================

Each 16-bit SDRAM word is sent most significant byte first. The bridge raises ``block_data_ready`` only in a
cycle in which it takes a byte. The record number and write count given with ``block_end`` are both sampled
after the block's last SDRAM read, so a capture re-armed during the block shows in the trailer's record number.
After an abort, capture drops the rest of the block and raises neither ``block_data_valid`` nor ``block_end``
for it, and it takes the next request no earlier than the cycle after the abort. An abort while no block is
being read changes nothing. A refused request has no data and no ``block_end``.

The write count of the trailer is 48 bits wide, so it does not wrap in any run. The trailer therefore holds the
record number (16 bits), the write count bits 47 to 32 (16 bits) and the write count bits 31 to 0 (32 bits).

Mem-domain register port
------------------------

The mem-domain register port of the host bridge carries ``reg_region`` (8 bits, the top byte of the address)
like its solve-domain port. A mem region decoder sends region ``0x20`` to capture, ``0x30`` to the DAC units and
``0x60`` to the flash access, and answers BAD_ADDRESS itself for every other top byte that reaches it.
