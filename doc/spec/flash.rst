.. ============================================================================
.. flash.rst  Configuration flash, access unit and image layout
.. ============================================================================

Configuration Flash
===================

The configuration flash holds two images of the device. The update image sits at address 0, where the device
starts after power-up, and the golden image sits at its own address behind it. A jump table in the top 256
bytes of the flash sends the device to the golden image when the update image fails its check during
configuration, so a failed or interrupted update still boots. The host writes the update region through the
flash access unit (``flash_access``, region ``0x60``, mem domain). Erase and program requests to the golden
region and to the top sector are refused with PROTECTED, so the golden image and the jump table can only be
written by a programmer on the configuration port. Booting is silicon behaviour and is not simulated.

Flash layout
------------

The flash is assumed to be a 128 Mbit (16 MB) SPI NOR part with 256-byte pages, 4 KB sectors and 64 KB blocks,
and 24-bit addresses. Its regions are listed in the following table.

=====================  ======================  ==========  ===================================================
Region                 Addresses               Bytes       Host access
=====================  ======================  ==========  ===================================================
Update image           ``0x000000-0x3FFFFF``   4 MB        read, program, erase
Golden image           ``0x400000-0x7FFFFF``   4 MB        read only (PROTECTED)
Free                   ``0x800000-0xFEFFFF``   8,128 KB    read, program, erase
Top sector             ``0xFF0000-0xFFFFFF``   64 KB       read only (PROTECTED), jump table at ``0xFFFF00``
=====================  ======================  ==========  ===================================================

The region size follows from the largest bitstream of the LFE5U-85F. ecpmulti rewrites every image it places
without compression, so the compressed size of the image's own bitstream (1,780,165 bytes in run 7 of the place
and route record, commit b5bd0e4) does not bound it. The uncompressed configuration memory of the device is
1,927,725 bytes for every design, and each initialized block RAM adds 2,318 bytes. Both figures come from the two
small designs of the image tests, built with ``ecppack`` without ``--compress`` at commit 04387ec, one of them
with an initialized DP16KD, and the tests check them on every run. With all 208 block RAMs initialized an image
is at most

.. code-block:: text

   1,927,725 + 208 x 2,318 + 256 (pad ahead of the image)  =  2,410,125 bytes

against a region of 4,194,304 bytes, a margin of 1,784,179 bytes (43% of the region). The region start must be
a multiple of 64 KB, because the boot address in a bitstream holds only address bits 23 to 16, so the smallest
region would be 37 blocks (2,424,832 bytes). The region is rounded up to 4 MB, the next power of two, which
keeps both images on round addresses and leaves half of the flash free. The image of the field update has the
same bound, because it is built for the same device.

Image assembly
--------------

``make -f flow/flash.mk flash-image`` builds the flash file ``build/flash/grassbird_flash.bin`` from two
bitstreams (``FLASH_UPDATE``, by default the bitstream of ``make pnr``, and ``FLASH_GOLDEN``, by default the same
file), and ``tools/flash_image.py check`` must pass on the result before the target completes. The assembly
uses ecpmulti (``--flashsize 128``) twice, because the installed ecpmulti accepts ``--golden`` only together
with at least one ``--address``. The first run places the update image at 0 and the golden image at
``0x400000``, each with the other's address as its boot address for a refresh. The second run adds the golden
image a second time at ``0x800000`` to reach the jump table, and only its top 256 bytes are kept. The file is
padded with ``0xFF`` to the full 16 MB.

The jump table is a small bitstream with the preamble, a control register write and a jump command (``0x7E``)
whose operand is the flash read code ``0x03`` and the address ``0x400000``.

The check reads the file and fails on each of the following:

* a file longer than the flash or one that cannot be read;
* a jump table without its preamble or jump command, with a code other than a flash read, or with a target
  other than ``0x400000``;
* an image whose 256-byte pad holds data, with no preamble within its first 1,024 bytes, or with a device ID
  other than the LFE5U-85F (``0x41113043``);
* an image that does not end with the program-done command (``0x5E``), or whose last byte that is not
  ``0xFF`` lies beyond its region;
* an image whose refresh boot address is not the other image's (``0x400000`` in the update image, 0 in the
  golden image), or whose frames are compressed so that the boot address cannot be read;
* data in the free area.

ecpmulti writes every image uncompressed, so the eight boot address bits sit at fixed offsets after the
preamble. The offsets were found by assembling with each address bit set in turn, and a test compares them
with ecpmulti at two addresses that set every bit once to 0 and once to 1. The check does not prove that the
device falls back to the golden image, which is silicon behaviour.

Flash access unit
-----------------

The unit is an SPI master in mode 0 with a 256-byte page buffer (one DP16KD). Its serial clock is the mem
clock divided by four, 25 MHz, and leaves the device through the ``USRMCLK`` primitive on the configuration
clock pin. The data lines are the configuration pins of bank 8 (``flash_mosi``, ``flash_miso``), and
``flash_wp_n`` and ``flash_hold_n`` are driven high. The host loads the page buffer, writes the flash address and
then a command word, which starts the command. The commands and the SPI sequences they send are listed in the
following table. Every command except READ_STATUS first reads the flash status until its busy bit is clear.

=====  ============  ==============================================================================
Code   Command       SPI sequence after the busy wait
=====  ============  ==============================================================================
1      READ          ``0x03``, address, LENGTH + 1 bytes into the page buffer
2      PROGRAM       ``0x06``, ``0x05`` (write enable latch must be set), ``0x02``, address,
                     LENGTH + 1 bytes from the page buffer, then ``0x05`` until the busy bit is clear
3      ERASE_4K      ``0x06``, ``0x05``, ``0x20``, address, then ``0x05`` until the busy bit is clear
4      ERASE_64K     ``0x06``, ``0x05``, ``0xD8``, address, then ``0x05`` until the busy bit is clear
5      READ_ID       ``0x9F``, three bytes into IDENTITY
6      READ_STATUS   ``0x05``, one byte into STATUS bits 15 to 8, without the busy wait
=====  ============  ==============================================================================

Chip select stays high for at least 8 mem cycles (80 ns) between two frames and after a mem reset. A busy wait
ends with an error when the flash is still busy after 2^28 mem cycles (2.68 s, parameter ``POLL_LIMIT_BITS``
of 29), which is above the longest busy time of the assumed part (a 64 KB erase, 2 s). A write enable that the
flash does not confirm ends the command with an error before anything is programmed or erased. The page buffer
keeps its contents across commands and across a mem reset.

A program must stay within one page, because the flash wraps within its page. A request whose address bits 7 to
0 plus LENGTH (the byte count less one) pass 255 is refused with BAD_ADDRESS.

Protection
----------

PROGRAM, ERASE_4K and ERASE_64K are refused with PROTECTED when address bits 23 to 16 of the flash address are
``0x40`` to ``0x7F`` (golden region) or ``0xFF`` (top sector). A page, a 4 KB sector and a 64 KB block each lie
within one 64 KB block, so these bits decide for every byte that the command could change. A refused command
sends nothing to the flash and changes no register except REFUSED. READ, READ_ID and READ_STATUS are allowed at
any address.

SPI timing
----------

The unit drives the chip select, the data and the clock from mem-clock registers. The clock is high in the third
and fourth of the four mem cycles of a bit, and the data out changes when the clock falls. MISO is sampled at the
mem clock edge at which the clock falls again, which gives the flash output almost a whole serial period. The
path through ``USRMCLK`` to the clock pin has no timing model in nextpnr, so its delay beyond the routed route to
``USRMCLK`` is an assumption. The routed figures are those of the stand-in route of the External Interface
Budgets. The flash figures below are those of common 3.3 V 128 Mbit parts and are assumed, marked (A).

=====================================  ===================  ===============================
Quantity                               Value                Source
=====================================  ===================  ===============================
Serial clock                           25 MHz               mem clock / 4
Flash clock limit for ``0x03`` read    50 MHz               (A)
Register to ``USRMCLK``                4.83 to 5.39 ns      routed
``USRMCLK`` to the clock pin           0 to 10 ns           (A)
Board trace, each way                  0.2 to 0.6 ns        (A)
Flash clock to output valid            <= 8 ns              (A)
MISO input buffer                      0.92 to 0.97 ns      device
MISO route to its register             4.32 to 6.89 ns      routed
MOSI register to pad, with buffer      6.14 to 7.00 ns      routed and device
Data setup and hold at the flash       >= 3 ns              (A)
Chip select high time                  >= 50 ns             (A), the unit gives 80 ns
Page program, 4 KB erase, 64 KB erase  3 ms, 400 ms, 2 s    (A), maxima
=====================================  ===================  ===============================

The read path needs the clock path, the traces both ways, the flash output delay, the input buffer and the MISO
route to fit in one serial period less the setup of the sampling register, which is zero for a fabric register:

.. code-block:: text

   5.39 + 10 + 0.6 + 8 + 0.6 + 0.97 + 6.89  =  32.45 ns  <=  40 ns      (7.55 ns margin)

Data out changes 20 ns before the rising clock edge at the flash and 20 ns after it. Setup at the flash keeps
20 ns plus the shortest clock path (5.03 ns with the trace) less the longest MOSI path (7.60 ns) and 3 ns, which
is 14.43 ns, and hold keeps 20 ns plus the shortest MOSI path (6.34 ns) less the longest clock path (15.99 ns)
and 3 ns, which is 7.35 ns. At 50 MHz (the mem clock divided by two) the read path would leave -12.45 ns with the
same figures, so the divider is four. These margins are recomputed by ``tools/io_budget.py`` from
``flow/io_budget.csv``. A program of a full page
takes (4 + 256) x 32 = 8,320 mem cycles (83 us) on the pins before the flash's own program time.

Reset
-----

The mem reset is asserted asynchronously, so chip select rises and the clock falls in the cycle in which the
reset arrives, and every command in progress is dropped. ``USRMCLKTS`` is driven from a flop that releases the
clock pin while the reset holds and drives it from the first cycle after. A frame cut inside a byte is ignored
by the flash. A page program cut at a byte boundary programs the bytes sent so far, and a program or erase that
was already running continues inside the flash. The unit therefore starts every later command with the busy wait, so the
first command after a reset waits for the flash instead of being ignored by it. After the reset STATUS reads
zero, the counters are cleared, and the first register request in the first cycle after the reset ends is
answered normally.

Verification
------------

``tests/test_flash.py`` runs the Verilator testbench ``tb/flash`` of the unit against the behavioural flash
(``tb/common/spi_flash_model.cpp``, a 128 Mbit part with busy times divided by 2,000 and a poll limit of
2^19 cycles). The model clears bits on program, erases to ``0xFF``, keeps the write enable latch, and reports as
an error a program or erase without write enable, any command other than ``0x05`` while busy, an unknown command,
a wrong frame length, a clock period below 20 ns, a chip select high time below 50 ns, the clock high when chip
select falls, and WP# or HOLD# low. Each of these checks is seen to fail once in the ``model_checks`` test. The
testbench tests are listed in the following table.

===================  ==========================================================================================
Test                 What is checked
===================  ==========================================================================================
identity             READ_ID and READ_STATUS
program_read_erase   4 KB and 64 KB erase, full and partial page program, program over programmed bits,
                     read back through the page buffer and against the model's memory, last update page
page_crossing        a program across a page boundary is refused with BAD_ADDRESS without a frame
protected            twelve program and erase requests in the golden region and the top sector are refused
                     with PROTECTED, the flash is unchanged and sees no frame, REFUSED counts them, and reads
                     of the golden region and writes next to both regions work
busy                 while an erase runs, COMMAND, ADDRESS and page buffer requests are refused with BUSY and
                     change nothing, STATUS and ADDRESS reads are answered
reset                a mem reset at sixteen points of a page program (ten chosen, one right after data byte 9,
                     six random), from the opcode to the busy wait after the data, releases chip select in the
                     reset cycle, the first request in the first cycle after the reset is answered, and the
                     next command waits for the flash; every byte of the page holds its old or its new value
poll_limit           a flash busy past the poll limit ends the command with an error, and the next command
                     waits for it
write_enable         a flash that ignores write enable ends a program with an error and no program frame
registers            unmapped and unaligned offsets, READ_ONLY and BAD_COMMAND, page buffer word 63
random               300 random programs, reads and 4 KB erases in the update, golden, free and top regions,
                     with resets during short programs, against a shadow of the flash contents; every
                     protected request refused and the whole flash equal to the shadow at the end
model_checks         every protocol check of the flash model on a bad sequence, and a good program
===================  ==========================================================================================

A second build of the testbench moves the start of the golden region to ``0x800000``, and its ``protected``
test is seen to fail.

A four-state run in Icarus (``tb/flash/tb_flash_xcheck.sv``) asserts the reset before the first clock edge and
fails when chip select, MOSI, WP#, HOLD#, the clock pin or ``reg_done`` is unknown, or ``reg_status`` is unknown
with ``reg_done``, over 10,000 cycles with three requests and two commands. The same run without the reset is
seen to fail. The run takes MISO as driven. A floating MISO does not show as an unknown control output, because
Icarus takes the else branch of an unknown condition, so the pull-up on ``flash_miso`` is what keeps the line
defined on the board.

The image tests build two small bitstreams for the LFE5U-85F in the test (yosys, nextpnr-ecp5 and ecppack, about
10 s each), one of them with an initialized block RAM. They assemble the flash file, check its layout and the
bitstream sizes of the region derivation, unpack the update image from the file with ecpunpack and compare its
block RAM contents with the input, compare the boot address offsets with ecpmulti, and show the check failing on
a retargeted and an erased jump table, a wrong boot address, compressed frames, an update image overrunning into
the golden region, a golden image overrunning its region, an erased golden region, a truncated update image and
a foreign device ID. The assembly refuses a bitstream larger than its region before ecpmulti runs, and the make
target builds the same file as the tool.
