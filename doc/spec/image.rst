.. ============================================================================
.. image.rst  Coefficient image and network description files
.. ============================================================================

Coefficient Image
=================

The coefficient generator turns a network description into a coefficient image, which the host loads into a
halted lane with WRITE requests, and a metadata file, which the models and the reference read. The image is a
text file with one write per line. Lines starting with ``#`` are comments. Every other line has three fields
separated by spaces, as in the following table.

=======  ============  ===================================================================
Field    Format        Meaning
=======  ============  ===================================================================
region   ``lane`` or   ``lane`` is the region of the target lane (top byte ``0x10 + L``),
         ``source``    ``source`` is the lane's part of scenario control (region ``0x18``,
                       offset ``L * 0x100`` added)
offset   6 hex digits  byte offset within the region
data     8 hex digits  the 32-bit word to write
=======  ============  ===================================================================

The writes come in this order: ``SHAPE``, ``BAND``, ``DEVICE_KIND``, ``GATE_MAP``, ``HINT[0]`` to ``HINT[11]``
(diodes included), ``SWITCH_INIT``, the initial states, the sources, ``LEG_PAIRS``, the topology table (every
entry, invalid ones as zero) and the coefficient memories (every word of every multiplier up to the last used
set). The loader then sets ``RUN``. The same image loaded twice gives the same lane contents, because every word
is written.

``LEG_PAIRS`` belongs to the lane's gate sampler, which flags a record as a shoot-through when both gates of a
pair are on. It is written as a ``source`` line at offset ``0x80`` from the legs of the network, one byte per
pair, as listed in the following table. A pair whose two gates are equal is unused, so the bytes of absent legs
are written as zero.

=========  ==============================================
Bits       Field
=========  ==============================================
8p+2:8p    gate ``a`` of leg ``p``, ``p`` from 0 to 3
8p+6:8p+4  gate ``b`` of leg ``p``
others     zero
=========  ==============================================

The metadata file is JSON and holds the network name, the shape, the full scale and name of every state,
source, monitor and output, the switch names and kinds, the gate map, the legs and their ``LEG_PAIRS`` word, the
hint of every switch, the list of valid switch vectors with their sets, and the generator's checks. The metadata
of an image with extended state rows, which only the bit-exact model executes (Lane Alternatives section), also
holds the key ``state_rows`` with the value ``extended``. The key is absent for an image of the lane's own form.
