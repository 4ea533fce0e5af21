.. ============================================================================
.. host_link.rst  Host framing, retry rule and address map
.. ============================================================================

Host Link
=========

Frames
------

The host talks to the device through an 8-bit synchronous FIFO bridge (245 mode) in the request and response
style of the debug protocol in *An FPGA-Based Open-Source Hardware-Software Framework for Side-Channel
Security Research* (section Microarchitecture, Debug subsystem, Debug messages). A request carries a 16-bit
command and a 32-bit address, plus 32-bit data on writes. Exactly one request is outstanding at a time. Every
multi-byte field is sent most significant byte first.

A request frame has the layout given in the following table.

=======  ======  =============================================================
Offset   Bytes   Field
=======  ======  =============================================================
0        1       Sync, ``0xA5``
1        1       Sequence number, chosen by the host
2        2       Command
4        4       Address (byte address, word aligned)
8        4       Data, present only when command bit 15 (W) is set
8 or 12  2       CRC-16 over every byte from the sequence number on
=======  ======  =============================================================

A reply frame has the layout given in the following table.

=======  ======  =============================================================
Offset   Bytes   Field
=======  ======  =============================================================
0        1       Sync, ``0x5A``
1        1       Sequence number, echoed from the request
2        1       Status (``0x00`` is OK, otherwise an error code)
3        n       Body, which depends on the command and is empty on an error
3 + n    2       CRC-16 over every byte from the sequence number on
=======  ======  =============================================================

The CRC is CRC-16/CCITT-FALSE (polynomial ``0x1021``, initial value ``0xFFFF``, no reflection, no final
XOR). Its check value over the ASCII string ``123456789`` is ``0x29B1``.

Commands
--------

The command field follows the layout of the reference protocol: bit 15 is the write flag W, bits 14 to 12
select the operation, and bits 11 to 0 carry the block length where one is needed. The commands are listed in
the following table.

=============  ==========  ==================================================  =======================
Command        Code        Action                                              Reply body
=============  ==========  ==================================================  =======================
READ           ``0x0000``  Read one 32-bit register or memory word             4 bytes of data
WRITE          ``0x8000``  Write one 32-bit register or memory word            empty (ack)
BLOCK_READ     ``0x1nnn``  Read (nnn + 1) x 16 bytes of capture memory         block header, data,
                                                                               block trailer
OPEN_SESSION   ``0x2000``  Start a host session, clear the saved retry state   4 bytes (identity word)
=============  ==========  ==================================================  =======================

Any other code is answered with status ``0x01``. Bits 11 to 0 of READ, WRITE and OPEN_SESSION must be zero. A
BLOCK_READ reads capture memory only, at ``0x2200_0000`` to ``0x23FF_FFFF``, where address bits 24 to 0 are the
byte offset into the SDRAM.

Status codes
------------

The status codes are listed in the following table.

======  ==================  ===============================================================
Code    Name                Meaning
======  ==================  ===============================================================
0x00    OK                  Executed
0x01    BAD_COMMAND         Unknown command code or nonzero reserved bits
0x02    BAD_ADDRESS         Address not mapped or not word aligned
0x03    READ_ONLY           Write to a read-only register
0x04    LANE_RUNNING        Coefficient, table, state or configuration write to a running lane
0x05    PROTECTED           Flash erase or program of the golden region or the top sector
0x06    BAD_LENGTH          Block read not 16-byte aligned (bridge) or past the end of capture memory
                            (capture)
0x07    IN_RESET            The clock domain behind the address is in reset
0x08    TIMEOUT             The unit behind the address did not answer in time
0x09    BUSY                The flash access is running a command and refuses another
======  ==================  ===============================================================

Framing errors
--------------

While idle the receiver discards every byte other than the request sync byte and counts it. A frame whose CRC
does not match is dropped without a reply. A partial frame is dropped when the gap between two of its bytes
exceeds the inter-byte timeout (register ``FRAME_TIMEOUT``, in mem clock cycles, default 131,072 cycles, which
is 1.31 ms). Both are counted. The host detects a lost or dropped frame by its own reply timeout and sends the
same request again.

Retry rule
----------

The decoder keeps, in the mem clock domain, the sequence number and CRC of the last executed request and the
reply it produced. A request whose sequence number and CRC both equal the saved ones is a retry:

* a retried READ, WRITE or failed request is not executed again, and the saved reply is resent byte for byte;
* a retried BLOCK_READ is executed again, and the host judges the new data by the block trailer;
* OPEN_SESSION is executed every time, clears the saved sequence number, CRC and reply, and is itself never
  saved, so the next request of a new host program is always executed.

A host program must send OPEN_SESSION before any other request, because a request from an earlier program can
have the same bytes as its first request. A host must change the sequence number for every new request.

A BLOCK_READ is never saved, whatever its status, and like OPEN_SESSION it leaves no saved state behind, so a
later copy of any earlier request is executed again. A failed request is saved with its status, so a retried
request that was answered IN_RESET or TIMEOUT gets that answer again. To try it once more the host sends it as a
new request with a new sequence number.

The host side of the rule is completed by three requirements on the host:

* A new host program first drains the link. It purges the bridge chip's buffers and reads and discards bytes
  until none has arrived for longer than its reply timeout, and only then sends OPEN_SESSION. Otherwise a reply
  to the previous program's request with the same sequence number can be taken for its own.
* The host discards every reply whose sequence number is not that of its outstanding request. Such replies are
  normal after a retry, because the first copy of a request can still be answered.
* The host hands a whole request frame to the bridge chip at once. The inter-byte timeout is meant for frames
  cut by a cable pull or by a host that stops, not for pauses inside a frame.

Block replies
-------------

A block reply body holds an 8-byte header, the data, and an 8-byte trailer, with the fields listed in the
following table. A BLOCK_READ of n units therefore gets a reply of 16n + 21 bytes.

======  =====  ======================================================================
Offset  Bytes  Field
======  =====  ======================================================================
0       2      Capture record number, given by capture when it takes the request
2       2      Reserved, zero
4       4      Start address, as in the request
8       16n    Data, each 16-bit SDRAM word most significant byte first
8+16n   2      Record number, sampled with the write count
10+16n  2      Write count bits 47 to 32
12+16n  4      Write count bits 31 to 0
======  =====  ======================================================================

The write count is the number of 16-byte units that capture has written into the current record since it was
armed. It is 48 bits wide, so it does not wrap in any run, and capture samples it and the record number after
the last SDRAM read of the block, so a record armed during the block shows as a changed record number. The host accepts the block only if the trailer's record number equals the header's and no unit of the
block was overwritten, which the host checks from the write count, the ring size and the block's position in
the record. The host asks only for units that it knows were written in the record it expects, from an earlier
read of the write count, because the trailer cannot tell a unit written during the block read from one written
before it.

The block read port carries the record number only with ``block_start``, so the trailer repeats the header's
record number. A capture that is re-armed while a block streams is therefore seen by the host only through the
write count.

Cable pull
----------

A clock monitor in the mem domain declares the link lost in any of three cases, as listed in the following
table. Each case alone is enough, because the device data at hand does not say whether the usb PLL drops LOCK
or stops its outputs when the bridge's clock stops.

==================================  ==========================================================  =================
Case                                Detection                                                   Time to link down
==================================  ==========================================================  =================
Bridge clock stopped at its pad     pad of ``usb_clk`` sampled in mem, no change in 64 cycles   640 ns
Usb clock stopped                   toggle flop on the usb clock, no change in 64 mem cycles    640 ns
Usb PLL without lock                ``usb_pll_lock`` low after its two-flop synchronizer        20 to 30 ns
==================================  ==========================================================  =================

A running 60 MHz clock changes the pad sample at least once in any three mem cycles, because each level lasts
less than two mem periods. Ball A19 is pulled down, so an unpowered bridge leaves the pad low. When the link is
lost the monitor aborts any reply in progress, drops a partial request, and holds the usb clock domain in reset.
The mem halves of both crossing FIFOs see the usb halves go down and close on their own clock within three mem
cycles. The parser and decoder take no byte and send none while the link is down, so no byte from before the
loss reaches them. The link opens again when the PLL is locked, the pad toggles
and the usb clock has run for 256 of its cycles (4.27 us) with no case of the table present. The saved sequence
number, CRC and reply are kept, so a request retried after the cable is plugged in again gets the saved reply.
The solver lanes, samplers and DAC units never see a cable pull.

A request whose execution has started when the link is lost is completed, and its reply is saved but not
sent. A block reply in progress is cut, and capture gets ``block_abort`` unless its last data byte has already
been taken. Nothing of a block read is saved, so its retry is executed again. A complete frame that waits in the
frame register is dropped with any partial frame. The toggle flop is sampled in mem, and every change it sees
counts as one usb cycle. While the link is down the usb domain runs in reset on whatever clock the PLL gives. A
loss during the 256 cycles restarts the count. After the mem domain reset the link is down until the usb clock
has run for 256 cycles, so the first request after power-up is also subject to this wait. The phase error of
the usb PLL at that time is an assumed figure of the USB FIFO budget (External Interface Budgets, USB FIFO). Each
transition from link up to link down is counted in ``CABLE_PULLS``. The parser and the decoder see the link state
through a register of their own, one mem cycle after the crossing FIFOs. In that cycle both FIFOs are already
held in reset, so no byte is taken or written, and the outcome is that of a loss detected one cycle later.

Address map
-----------

The top byte of the 32-bit address selects a region, as listed in the following table. Every address is a byte
address of a 32-bit word, so bits 1 and 0 must be zero.

=================  ========================================================  =====
Top byte           Region                                                    Clock
=================  ========================================================  =====
``0x00``           System: identity, status, framing counters, run control   mem
``0x10``-``0x15``  Lanes 0 to 5: registers, memories, counters               solve
``0x18``           Scenario control and source generators                    solve
``0x20``           Capture registers                                         mem
``0x22``-``0x23``  Capture memory, for BLOCK_READ only                       mem
``0x30``           DAC channels: source select, gain, offset                 mem
``0x40``           Monitors and scope triggers                               solve
``0x50``           Interlock                                                 solve
``0x60``           Flash access                                              mem
=================  ========================================================  =====

The registers of each region are listed in the interface specification.

Register port
-------------

Every unit with registers has one register port in its own clock domain, with the signals listed in the
following table. The host bridge reaches it through a request and acknowledge handshake across the clocks, and
answers IN_RESET itself while the unit's clock domain is in reset.

==================  =====  ==========  ==========================================================
Signal              Width  Direction   Meaning
==================  =====  ==========  ==========================================================
reg_request         1      to unit     One-cycle strobe, one request at a time
reg_write           1      to unit     1 for a write
reg_address         24     to unit     Byte address within the region (address bits 23 to 0)
reg_write_data      32     to unit     Write data
reg_done            1      from unit   One-cycle strobe, 1 to 32 cycles after reg_request
reg_status          8      from unit   Status code, valid with reg_done
reg_read_data       32     from unit   Read data, valid with reg_done
==================  =====  ==========  ==========================================================

A unit that does not raise reg_done within 64 of its own cycles is answered with TIMEOUT.

Both register ports of the host bridge also carry ``reg_region`` (8 bits, the top byte of the address). A
region decoder in the solve domain fans the solve port out to lanes 0 to 5, scenario control, the monitors
(``0x40``) and the interlock (``0x50``), and answers BAD_ADDRESS itself, one cycle after the request, for any other
top byte. A region decoder in the mem domain fans the mem port out to capture (``0x20``), the DAC units (``0x30``) and
the flash access (``0x60``) in the same way. The bridge answers the system region itself, and BAD_ADDRESS for
every top byte not in the address map, without a crossing.

The bridge treats the solve domain as in reset until the synchronized solve reset has been released for 8 mem
cycles, which covers the reset synchronizers of the crossing on the solve side. A request issued before that
is answered IN_RESET without reaching the unit, and so is a request whose target domain enters reset while it
waits. The 64-cycle TIMEOUT is counted in the target's clock from the cycle after reg_request. A mem-side limit
of 1,024 mem cycles answers TIMEOUT if the solve clock stops altogether. The capture, DAC and flash regions are in
the mem domain and share the reset of the bridge, so the bridge never answers them IN_RESET. A unit there whose
own logic is in reset answers IN_RESET itself.

Checks are made in a fixed order, and the first that fails gives the status:

1. BAD_COMMAND for an unknown code or nonzero reserved bits (a command with W set other than WRITE included);
2. BAD_ADDRESS for address bits 1 and 0 not zero, for a top byte not in the address map, and for a BLOCK_READ
   outside ``0x2200_0000`` to ``0x23FF_FFFF``;
3. BAD_LENGTH for a BLOCK_READ whose address is not a multiple of 16;
4. IN_RESET or TIMEOUT from the bridge;
5. BAD_ADDRESS from a region decoder, otherwise the status of the unit. For a BLOCK_READ this is the
   ``block_status`` of capture, which is BAD_LENGTH for a block past the end of capture memory.

An error reply has an empty body for every command. A READ or OPEN_SESSION that succeeds gets a 9-byte reply, a
BLOCK_READ of n units 16n + 21 bytes, and every other reply is 5 bytes.

Decoder pipeline
----------------

The request FIFO feeds a byte-serial parser in the mem domain. The parser hunts for the sync byte, collects the
fields of one frame into working registers, runs the CRC over every byte after the sync, and checks when the
last CRC byte arrives that the CRC of the frame including its CRC field is zero. A good frame is copied into a
one-frame register together with its retry flag, which is the match of its sequence number and CRC field with
the saved ones in that same cycle. The decoder takes the frame register when it is idle, executes the request
or, for a retry, skips execution, and then writes the reply into the reply FIFO.

The decoder states are listed in the following table.

==========  ======================================================================================
State       Action
==========  ======================================================================================
IDLE        Takes the frame register when it is full. A retry goes to SEND, any other frame to EXEC.
EXEC        Waits for the register access to finish, or spends one cycle for a request answered locally.
COMPLETE    Writes the reply buffer and the saved sequence number and CRC, or clears the saved state.
SEND        Writes the reply from the reply buffer into the reply FIFO, computing its CRC.
STREAM      Writes a block reply into the reply FIFO: header, capture's data, trailer and CRC.
==========  ======================================================================================

The reply buffer and the saved state are written in the same cycle, so the buffer always holds the saved reply
while the saved state is valid. The last CRC byte of a frame is held in the request FIFO while the frame
register is full or the decoder is in EXEC or COMPLETE. The retry match is therefore never made against a saved
state that is about to change. All other bytes flow freely, so the next request is parsed while a reply drains,
and it waits in the frame register until SEND or STREAM ends. A BLOCK_READ clears the saved state in COMPLETE,
before its block streams, so the stall does not cover STREAM. While the link is down the parser is held in its
hunting state, and SEND and STREAM end at once.

The inter-byte timeout counts the mem cycles in which the parser is inside a frame and no byte is waiting. A
write to ``FRAME_TIMEOUT`` below 64 stores 64. The parser compares against a registered copy of the value less
one, so a new value takes effect one mem cycle after the write.

USB FIFO interface
------------------

The bridge chip is used in its synchronous 245 mode with the signals listed in the following table. A byte moves
on a rising edge of the bridge's clock at which the strobe and its flag are both low.

==========  =========  ==================================================================================
Pin         Direction  Use
==========  =========  ==================================================================================
usb_clk     in         60 MHz clock from the bridge chip, stops when the cable is pulled, input of the usb PLL,
                       pulled down, also sampled in mem by the clock monitor
usb_data    in/out     Data, driven by the device only while it writes
RXF#        in         Low while the chip holds a byte for the device
TXE#        in         Low while the chip can take a byte from the device
RD#         out        Low to read, one cycle after OE#
WR#         out        Low while a byte is on the bus for the chip
OE#         out        Low while the chip drives the bus, set one cycle before RD# and released after it
SIWU#       out        Held high
==========  =========  ==================================================================================

Reading and writing alternate. A write burst starts when a reply byte is waiting and TXE# is low, and lasts
until no reply byte is waiting or TXE# goes high. A read burst starts when RXF# is low and the device's
four-byte receive buffer holds at most one byte, and ends when RXF# goes high or the buffer fills. The device
releases the bus in the cycle that WR# goes high and drives it again one cycle before the next WR#. The
tristate buffer of the data pins is placed in the top level, and the bridge has separate data in, data out and
output enable ports. Each crossing FIFO holds 512 bytes.

The usb domain runs on the usb PLL's CLKOS (Clocks and Resets, USB clock PLL), whose rising edge reaches the
registers 1.458 ns behind the bridge's clock at the pin plus the board trace and input buffer. Every pin
register sits in the I/O cell of its pin, except the output enable of the data pins, which is a fabric
register raised a cycle before WR# falls. The pin registers are listed in the following table.

==================  ========================  ======  =====================================================
Register            Pins                      Edge    Use
==================  ========================  ======  =====================================================
``data_pad``        usb_data                  fall    Read data for the next rising edge
``rxf_pad``         RXF#                      fall    RXF# for the next rising edge
``txe_pad``         TXE#                      fall    TXE# for the next rising edge
``data_out``        usb_data                  rise    Write data, loaded with each byte taken from the FIFO
``rd_pad``          RD#                       rise    RD#
``wr_pad``          WR#                       rise    WR#
``oe_pad``          OE#                       rise    OE#
==================  ========================  ======  =====================================================

The inputs are taken on the falling edge, so from mid-cycle each holds the level that the chip presents for the
next rising edge. The logic that decides whether a byte moves at that edge, and whether the next write byte
is loaded, reads these registers over half a usb period, which nextpnr times as a falling-to-rising path. A
register that drives a pin has no path back into the fabric, so each strobe register has a fabric copy that
holds its inverse (``rd_low``, ``wr_low``, ``oe_low``). Synthesis merges two registers with the same input even
when one carries the ``keep`` attribute, and a merged register fails to pack into the I/O cell, so the copies
take the inverted next value. The I/O-cell packing is checked in the pack log of ``make pack``.

Block read port
---------------

The bridge hands a BLOCK_READ to capture over the block read port in the mem domain, whose signals are listed
in the unit interfaces section. It raises ``block_request`` in the cycle after the decoder takes the frame, with
the byte offset and the number of units, and waits for ``block_start``. A refusal is sent on with capture's
status and an empty body. When capture takes the request, the bridge writes the sync byte, the sequence number,
status OK and the header into the reply FIFO, then each data byte as capture offers it, and after
``block_end`` the trailer and the CRC over every byte after the sync byte. ``block_data_ready`` is high only in a
cycle in which the bridge takes the byte on ``block_data``, so it never rises without ``block_data_valid``. A full
reply FIFO holds the block for as long as TXE# stays high.

The bridge ends a block early in the cases listed in the following table. A cut reply has no CRC, so the host
sees its reply timeout and sends the request again.

============================================================  ==========================================
Case                                                          Action
============================================================  ==========================================
No ``block_start`` within 64 mem cycles                       TIMEOUT reply, one-cycle ``block_abort``
Usb link lost before ``block_end``                            Reply cut, one-cycle ``block_abort``
Usb link lost after ``block_end``                             Reply cut, no abort
No byte for 65,536 mem cycles while the FIFO has room         Reply cut, one-cycle ``block_abort``
No ``block_end`` for 65,536 mem cycles after the last byte    Reply cut, one-cycle ``block_abort``
============================================================  ==========================================

Host bridge ports
-----------------

The host bridge has the ports listed in the following table, besides the FIFO pins above, the two register
port masters, whose signals are those of the register port with the prefixes ``mem_`` and ``solve_``, and the
block read port.

================  =====  =========  ==============================================================
Port              Width  Direction  Meaning
================  =====  =========  ==============================================================
usb_data_in       8      in         Data pins as read
usb_data_out      8      out        Data to drive on the pins
usb_data_oe       1      out        Drive enable of the data pins
usb_lock          1      in         Usb PLL lock, asynchronous
usb_pad_clock     1      in         Bridge clock at its pad, read as data by the clock monitor
rst_usb_n         1      in         Usb domain reset from the clock and reset block
clk_mem           1      in         Mem clock, 100 MHz
rst_mem_n         1      in         Mem domain reset
clk_solve         1      in         Solve clock, 90 MHz
rst_solve_n       1      in         Solve domain reset, also sampled as its reset status
rst_sample_n      1      in         Sample domain reset, sampled as its reset status
pll_a_lock        1      in         PLL A lock, sampled for STATUS
pll_b_lock        1      in         PLL B lock, sampled for STATUS
link_up           1      out        Usb link up, in the mem domain
domain_reset      2      out        Solve (bit 0) and sample (bit 1) reset requests, from flops
================  =====  =========  ==============================================================
