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

=============  ========  ======================================================  =======================
Command        Code      Action                                                  Reply body
=============  ========  ======================================================  =======================
READ           ``0x0000``  Read one 32-bit register or memory word                  4 bytes of data
WRITE          ``0x8000``  Write one 32-bit register or memory word                 empty (ack)
BLOCK_READ     ``0x1nnn``  Read (nnn + 1) x 16 bytes of capture memory              block header, data,
                                                                                  block trailer
OPEN_SESSION   ``0x2000``  Start a host session, clear the saved retry state       4 bytes (identity word)
=============  ========  ======================================================  =======================

Any other code is answered with status ``0x01``. Bits 11 to 0 of READ, WRITE and OPEN_SESSION must be zero.

Status codes
------------

The status codes are listed in the following table.

======  ==================  ===============================================================
Code    Name                Meaning
======  ==================  ===============================================================
0x00    OK                  Executed
0x01    BAD_COMMAND         Unknown command code or nonzero reserved bits
0x02    BAD_ADDRESS         Address not mapped, not word aligned, or unit not built
0x03    READ_ONLY           Write to a read-only register
0x04    LANE_RUNNING        Coefficient, table, state or configuration write to a running lane
0x05    PROTECTED           Flash erase or program of the golden region or the top sector
0x06    BAD_LENGTH          Block read not 16-byte aligned or past the end of capture memory
0x07    IN_RESET            The clock domain behind the address is in reset
0x08    TIMEOUT             The unit behind the address did not answer in time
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

Block replies
-------------

A block reply body holds an 8-byte header, the data, and an 8-byte trailer. The header holds the capture record
number (16 bits), a reserved field (16 bits, zero) and the start address (32 bits). The trailer holds the record
number again (16 bits), a reserved field (16 bits, zero) and the capture write count (32 bits). The write count
is the number of 16-byte units that capture has written into the current record since it was armed. It does not
wrap, and it is sampled after the last SDRAM read of the block. The host accepts the block only if the trailer's
record number equals the header's and no unit of the block was overwritten, which the host checks from the
write count, the ring size and the block's position in the record.

Cable pull
----------

A clock monitor in the mem domain declares the usb clock lost when it sees no usb clock edge for 64 mem cycles
(640 ns, about 38 usb clock periods). It then aborts any reply in progress, drops a partial request, and holds
the usb clock domain and both halves of both crossing FIFOs in reset together until the usb clock has run
again for 256 of its cycles. The saved sequence number, CRC and reply are kept, so a request retried after the
cable is plugged in again gets the saved reply. The solver lanes, samplers and DAC units never see a cable pull.

Address map
-----------

The top byte of the 32-bit address selects a region, as listed in the following table. Every address is a byte
address of a 32-bit word, so bits 1 and 0 must be zero.

=============  =====================================================  ===========
Top byte       Region                                                 Clock
=============  =====================================================  ===========
``0x00``       System: identity, status, framing counters, run control  mem
``0x10``-``0x15``  Lanes 0 to 5: registers, memories, counters         solve
``0x18``       Scenario control and source generators                 solve
``0x20``       Capture (not built)                                    mem
``0x30``       DAC channels: source select, gain, offset              mem
``0x40``       Monitors and scope triggers (not built)                solve
``0x50``       Interlock (not built)                                  solve
``0x60``       Flash access (not built)                               mem
=============  =====================================================  ===========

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
