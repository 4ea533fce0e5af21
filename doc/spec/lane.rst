.. ============================================================================
.. lane.rst  Solver lane algorithm, formats and registers
.. ============================================================================

Solver Lane
===========

Network model
-------------

A lane simulates one piecewise-linear network with up to 12 states (13 after the field update), 4 sources,
12 switches and 4 analog outputs. Each switch is a device of one of two kinds. A transistor conducts while its
gate is on. A diode conducts while it is forward biased. The switch vector ``s[11:0]`` holds the conducting
state of every device, and bit ``k`` belongs to switch ``k``.

A *coefficient set* holds the discretized network for one electrical connection. Several switch vectors can map
to one set, because a transistor and its antiparallel diode both close the same position. The topology table
maps each of the 4096 switch vectors to a set, or marks it invalid. Current direction, monitor signs and hints
are taken from the switch vector and never from the set index, so a lane stores the 27 connections of a
three-phase bridge (three legs, each high, low or open) in its 32 sets. Only the live flags belong to the set,
because whether a monitor can change sign depends on the connection alone.

Every diode ``k`` has a monitor ``y[k]``, which is its forward current when its position conducts and its
forward voltage when the position is open. A diode that is on must have ``y[k] >= 0`` and a diode that is off
must have ``y[k] <= 0``. For a diode whose antiparallel transistor is on, ``y[k]`` is the current that the
diode would carry, so its flip changes the switch vector but not the set.

Number formats
--------------

Every lane quantity is a 36-bit two's complement integer with the real value ``q * FS / 2**35``, where ``FS``
is the full scale of that quantity. The generator chooses the full scales and writes them into the image
metadata. The formats are listed in the following table.

=======================  ======  ===========================================================
Quantity                 Bits    Format
=======================  ======  ===========================================================
State ``x[i]``           36      signed, Q1.35 of the state's full scale
Source ``u[j]``          36      signed, Q1.35 of the source's full scale
Source change ``du[j]``  36      ``u`` at the window end minus ``u`` at the window start
Monitor ``y[k]``         36      signed, Q1.35 of the monitor's full scale
Output ``out[o]``        36      signed, Q1.35 of the output's full scale
Time within a step       17      unsigned, Q0.16 of one step, 0 to 65,536
Event fraction ``tau``   16      unsigned, Q0.16 of one step, 0 to 65,535
Coefficient              18      signed mantissa
Coefficient extension    9       signed, held in an 18-bit word
Row shift ``sh``         5       unsigned, 0 to 31
=======================  ======  ===========================================================

Two helper operations are used below. ``sat36(v)`` clamps ``v`` to the 36-bit range. ``round16(p)`` is
``(p + 2**15) >> 16`` with an arithmetic shift, which rounds half up.

Operand vector and rows
-----------------------

A pass broadcasts the operand vector ``v = [x[0..n-1], u[0..m-1], sat36(du[0..m-1] * 2**8)]`` one element per
cycle to every row multiplier. Its width is ``w = n + 2m``, at most 20 (21 after the field update). Column ``j``
of a row is the coefficient of ``v[j]``. For a segment that starts at time ``t`` within the step, the source
operands are ``u[j] = sat36(u0[j] + round16(du[j] * t))``, where ``u0`` is the source at the window start. The
source change is broadcast scaled by ``2**8`` because it is a few thousandths of full scale per step, and an
18-bit rounding of the unscaled value (1.9 mV in 500 V) would move a source-driven crossing by tens of
nanoseconds. The coefficients of the ``du`` columns are scaled by ``2**-8`` to match.

For a set with state matrix ``A`` and input matrix ``B``, the generator computes the exact discretization over
one step ``h = 1 us`` with sources linear within the step: ``Phi = exp(A h)``,
``G0 = integral over [0, h] of exp(A (h - s)) B ds`` and ``G1 = integral over [0, h] of exp(A (h - s)) B (s/h) ds``.
Then ``x(t + h) - x(t) = (Phi - I) x + G0 u + G1 du``. The row kinds are listed in the following table, with the
``du`` columns before their ``2**-8`` scaling.

======  ========================  =================================================================
Role    Name                      Columns ``x``, ``u``, ``du``
======  ========================  =================================================================
1       STATE ``i``               row ``i`` of ``[Phi - I, G0, G1]``, the state increment over a step
2       KROW ``k``                ``C[k] [Phi - I, G0, G1] + [0, 0, Du[k]]``, the monitor change
3, 4    CHI ``k``, CLO ``k``      ``[C[k], Du[k], 0]``, the fresh monitor value, main coefficient
5       CEXT ``k``                extension of the CHI and CLO coefficients
6       OUT ``o``                 ``[Cout[o], Dout[o], 0]``, the fresh output value
7       KOUT ``o``                ``Cout[o] [Phi - I, G0, G1] + [0, 0, Dout[o]]``, the output change
8       CURV ``i``                row ``i`` of ``[Phi - I - A h, G0 - B h, G1]``, the state curvature
======  ========================  =================================================================

The curvature row is the state increment less its first-order part, so the state within a step is placed on a
parabola through the segment start, its slope there and the end of the step. A straight line through the two
ends leaves a bias at every event that does not cancel. On the buck converter in discontinuous conduction it
moved the output voltage by 0.23 V (2 %) and the diode turn-off by about 100 ns.

All values are in the scaled units of their quantities, so a coefficient ``a`` between state ``x[j]`` and
monitor ``y[k]`` is ``a_physical * FS(x[j]) / FS(y[k])``.

Row arithmetic
--------------

For STATE, KROW, OUT and KOUT rows the operand is rounded to 18 bits and the row is scaled by its shift.

.. code-block:: text

   hi[j]  = clamp((v[j] + 2**17) >> 18, -2**17, 2**17 - 1)
   acc    = sum over j of c[j] * hi[j]                          (exact)
   result = sat36(acc << (8 - sh))             if sh <= 8
            sat36((acc + 2**(sh - 9)) >> (sh - 8))   if sh > 8

The generator sets ``c[j] = round(a[j] * 2**(10 + sh))`` with the largest ``sh`` for which every ``|c[j]|`` of
the row is at most ``2**17 - 1``.

Every word of a row is rounded to the same step ``2**-(10 + sh)``, which the largest coefficient sets, so a
column much smaller than that keeps only a few significant bits. The error of a STATE row repeats at every step
with similar operands, so it adds up over an interval rather than averaging out. On bridge_rc it moves the diode
events by up to 17 ns, which the Lane Alternatives section analyzes together with the extended form that removes
the error.

A fresh monitor value ``y0[k]`` is formed from three partial products so that it is right to ``2**-21`` of its
full scale, because a diode voltage near a slow crossing must be timed within one gate sample.

.. code-block:: text

   hf[j]   = v[j] >> 18                       (floor, 18 bits)
   lf[j]   = (v[j] >> 1) & (2**17 - 1)        (bits 17 to 1, unsigned)
   acc_hi  = sum of c[j] * hf[j]
   acc_lo  = sum of c[j] * lf[j]
   acc_ext = sum of e[j] * hf[j]
   z       = acc_hi * 2**17 + acc_lo + acc_ext * 2**8
   y0[k]   = sat36((z + 2**(8 + sh)) >> (9 + sh))

The generator sets ``r = round(a[j] * 2**(19 + sh))``, then ``c[j] = floor((r + 256) / 512)`` and
``e[j] = r - 512 c[j]``, so ``e[j]`` lies in -256 to 255. The three rows share ``sh``, chosen as for the other rows.

Rows of the revised lane
------------------------

The revised lane is withdrawn in favour of the lean lane (Coefficient memory of the lean lane section), and the
generator keeps its rows below for the checks that use them.

The revised lane keeps a dense row only for the state increment. The slope at a segment start, the fresh
monitor values and the outputs come from the continuous-time network of the set, whose rows are sparse, so each
is held as a list of at most ``n + m`` terms, one for each column of ``x`` and ``u`` that the broadcast of its
round carries. The generator makes these rows for every set besides the rows of the
present image, which stay as they are. Their placement in the coefficient memories is not fixed yet. The row
kinds of a set are listed in the following table, with ``P`` and ``Pu`` the entry projection of the set and the
``du`` columns before their ``2**-8`` scaling.

===========  =======  =============================================  ===========================  ==========
Row          Count    Coefficients over ``x``, ``u``, ``du``          Arithmetic                   Identity
===========  =======  =============================================  ===========================  ==========
STATE ``i``  n        row ``i`` of ``[Phi - I, G0, G1]``, dense      plain, fresh when extended   none
SLOPE ``i``  n        row ``i`` of ``[A P h, (A Pu + B) h, Bd]``     plain, sparse                none
MONITOR      live     ``[C[k], Du[k], 0]``                           fresh, sparse                per set
OUTPUT       outputs  ``[Cout[o], Dout[o], 0]``                      plain, sparse                per set
===========  =======  =============================================  ===========================  ==========

The slope row gives ``h`` times the time derivative of the state at a segment start, so the curvature term of a
rollback is ``dx - s``. It is taken after the entry projection, as the CURV row is, so that both agree.

Terms
~~~~~

A term holds a coefficient and the number of its operand. The operand numbers do not depend on ``n``, so the
12-state and 13-state images share them. They are listed in the following table. Numbers 21 to 31 are unused.

=========================  ============
Operand                    Number
=========================  ============
State ``x[i]``             ``i``, 0 to 12
Source ``u[j]``            ``13 + j``
Source change ``du[j]``    ``17 + j``, broadcast as ``sat36(du[j] * 2**8)``
=========================  ============

The fields of a sparse row are listed in the following table.

=============  ======  ==================================================================
Field          Bits    Meaning
=============  ======  ==================================================================
shift          5       row shift ``sh``, as for the dense rows
terms          5       number of terms, 0 to ``n + m`` (17 at most)
identity       5       row identity (MONITOR and OUTPUT rows)
coefficient    18      signed mantissa, per term
extension      9       signed, -256 to 255, per term of a MONITOR row
operand        5       operand number, per term
=============  ======  ==================================================================

A SLOPE or OUTPUT row is evaluated with the plain arithmetic of the Row arithmetic section, and a MONITOR row
with the fresh arithmetic, in both cases with ``j`` running over the terms and ``v[j]`` the operand that the term
names. The coefficients are rounded as for the dense rows, with the shift chosen over the whole row. A term is
kept where its word, or its main word and extension, is not zero. A row with more than ``n + m`` such terms is
refused by the generator, which names the set and the row.

Error bounds
~~~~~~~~~~~~

Let ``a[j]`` be the exact scaled coefficient of column ``j`` and ``V[j]`` the largest magnitude of its operand in
LSBs, below ``2**35 - 2**17``. The error of a row result, in LSBs of the result, is bounded as follows, with the
sums taken over every column whose exact coefficient is not zero, so that a coefficient rounded to zero counts.

.. code-block:: text

   plain:  sum of ( |c[j]| * 2**(7 - sh) + |c[j] * 2**-(10 + sh) - a[j]| * V[j] )  + 1/2 if sh > 8
   fresh:  sum of ( |r[j] * 2**-(19 + sh) - a[j]| * V[j]
                    + (512 |c[j]| + |e[j]| * (2**18 - 1)) * 2**-(19 + sh) )         + 1/2

In the plain bound the first part is the rounding of the operand to 18 bits and the second the rounding of the
coefficient, at most ``2**-(11 + sh)`` of the operand. In the fresh bound the coefficient is rounded to
``2**-(20 + sh)`` of the operand, and the bits that the low form and the extension leave out add less than
``2**(8 - sh)`` LSBs a term. The bound of each kind is given in the following table in full-scale units for
operands at full scale, with ``t`` terms and ``S`` the sum of ``|a[j]|``.

==========  ==================================================  ==========================================
Row         Bound                                               Requirement
==========  ==================================================  ==========================================
SLOPE       ``S * 2**-18 + t * 2**-(11 + sh)``                  none beyond the dense rows
MONITOR     ``t * 2**-(20 + sh) + t * 2**-(27 + sh)``           ``2**-21`` for a fresh value
OUTPUT      ``S * 2**-18 + t * 2**-(11 + sh)``                  as the OUT rows of the present image
==========  ==================================================  ==========================================

The generator evaluates the bound of every MONITOR row with the states at full scale and the sources over their
declared ranges, and refuses a row whose bound exceeds ``2**-21`` of its full scale. A row of at most 15 terms
whose coefficients are all below 4 in scaled units has ``sh >= 5`` and always meets it. A row of 16 or 17 terms
needs the bound.

Row identities
~~~~~~~~~~~~~~

Every MONITOR and OUTPUT row of a set has an identity from 0 to 31, numbered for each monitor and each output on
its own in the order of the sets. Two sets give a row the same identity exactly when its shift and its terms
(operand, coefficient and extension) are equal. The fresh value is then the same in both sets, so the lane can
carry the monitor's value over an event between them. A dead monitor has no row and no identity, so a monitor
that becomes live at an event is always formed fresh.

Extended STATE rows
~~~~~~~~~~~~~~~~~~~

The rounding of a STATE word repeats at every step with similar operands, so it is a bias that accumulates while
the set is held, and on bridge_rc it moves the diode events by up to 17 ns (Lane Alternatives section, extended
state rows). The generator therefore gives a STATE row an extension word per column where its bias can reach the
accuracy target. An extended row is evaluated with the fresh arithmetic from its main words and 9-bit
extensions, as in the extended form of the Lane Alternatives section.

For a set with exact STATE rows ``M`` and written rows ``M'``, each step adds ``(M' - M) v`` to the state, and
the set's own dynamics carry it on, so after ``N`` steps at steady operands the error is ``S_N (M' - M) v`` with
``S_N`` the sum of ``Phi**k`` for ``k`` from 0 to ``N - 1``. Seen through the state part ``Cx[k]`` of a live
monitor of the set, with every operand at its largest, row ``i`` contributes

.. code-block:: text

   b[k, i] = |(Cx S_N)[k, i]| * sum over j of |M'[i, j] - M[i, j]| * V[j]

where ``V`` holds the states at full scale, the sources at the ends of their declared ranges and the source
changes at the largest change of a sine in one step. The rows are extended in descending order of their largest
``b``, and the generator stops as soon as the sum of ``b[k, i]`` over the rows is at most ``2**-21`` for every
live monitor, with extended rows counted at their own rounding. A row whose extension does not lower its bias is
skipped. ``N`` is the ``bias_interval`` of the network's lane section, 10,000 steps by default, which is half a
period of 50 Hz mains and the longest that a rectifier holds one set. A set whose sum stays above ``2**-21`` with
every useful row extended is listed by the generator. A set without a live monitor gets no extension, because no
crossing is timed in it.

On bridge_rc the criterion selects the rows given in the following table, in full-scale units.

=====  ==========================  ============  ============  ==========  ======================
Set    Conducting diodes           ``b``, ls     ``b``, cdc    Extended    Sum after, largest
=====  ==========================  ============  ============  ==========  ======================
0      none                        0             3.74e-7       none        3.74e-7
1      d1, d3                      1.68e-4       7.48e-7       both        5.90e-7, above
2      d2, d3 (charging)           6.85e-6       5.99e-6       both        2.69e-8
3      d1, d4 (charging)           6.85e-6       5.99e-6       both        2.69e-8
4      d2, d4                      1.68e-4       7.48e-7       both        5.90e-7, above
=====  ==========================  ============  ============  ==========  ======================

Both rows of the two charging sets are extended, and the set with every diode off keeps its plain rows, which
agrees with the float lane's finding that only the words of the charging sets move the bridge's events out of
one gate sample. From 300 V and 10 A with the source held at 300 V, 2,700 steps of the charging set's plain
rows move the inductor current, which is the monitor of the conducting diodes, by more than five times
``2**-21`` of its full scale, and the extended rows by less than a quarter of it (unit test of the generator).

Coefficient memory
------------------

Each of the 24 row multipliers reads its own 1024 x 18 memory, one EBR. The word address is
``(set * B + batch) * 32 + column``, where ``B`` is the number of batches (1, 2 or 4), so a lane holds 32, 16 or 8
sets. Columns 0 to ``w - 1`` hold coefficients, columns ``w`` to 30 are zero, and column 31 holds the multiplier's
descriptor for that set and batch. The descriptor fields are listed in the following table.

========  ======  ========================================================================
Bits      Field   Meaning
========  ======  ========================================================================
17:14     role    0 unused, 1 STATE, 2 KROW, 3 CHI, 4 CLO, 5 CEXT, 6 OUT, 7 KOUT, 8 CURV
13:10     index   state ``i``, monitor ``k`` or output ``o``
9:5       sh      row shift
4:0       --      zero
========  ======  ========================================================================

The multipliers form six quads, and multiplier ``p`` is position ``p mod 4`` of quad ``p / 4``. A quad has one
of three layouts. A state quad holds STATE ``i``, CURV ``i``, STATE ``j`` and CURV ``j``. A monitor quad holds KROW, CHI, CLO and CEXT of one
monitor in positions 0 to 3, and its CEXT coefficients are zero when the row needs no extension. An output quad
holds OUT ``a``, KOUT ``a``, OUT ``b`` and KOUT ``b``. The generator places the state quads first, then the output
quads, then one monitor quad for every live monitor of the set, and fills ``B`` batches of six quads in that
order. Unused positions have role 0 and zero coefficients.

A monitor is live in a set if its sign can change there. The generator marks a monitor dead only when its
value depends on sources alone and its sign is fixed over the declared source ranges. A dead monitor is
consistent by construction, because the generator lists a switch vector as valid only when every dead monitor
has the sign that the vector requires.

Coefficient memory of the lean lane
-----------------------------------

The lean lane of the Grassbird HIL Architecture (section 3.3) keeps the 24 coefficient memories of 1024 x 18
words, one for each multiplier, and reads all of them at one address in every cycle. Multipliers ``2q`` and
``2q + 1`` form pair ``q``. A set takes ``S`` words at the base address ``s * S`` in every memory, where ``s`` is
the set and the stride ``S`` is the size of the largest set of the image. The first five words of a set are its
header, and its rounds follow in a fixed order. The present lane keeps the layout of the Coefficient memory
section until the lean lane replaces it.

Rounds
~~~~~~

A round broadcasts one operand vector two columns a cycle, the even column to the even multiplier of every
pair and the odd column to the odd one. The rounds of a set are listed in the following table in their order in
memory. A set holds the dense round and the output round always, and the others where its rows need them.

==========  ======================================  ====================  ==========================================
Round       Operand vector, in column order         Words                 Rows
==========  ======================================  ====================  ==========================================
Dense       ``u(t)``, ``sat36(du * 2**8)``, x       ``ceil((n + 2m)/2)``  STATE, dense CHANGE, EXTENSION, then SLOPE
                                                                          and fresh rows on the slots left
Extension   as the dense round                      ``ceil((n + 2m)/2)``  EXTENSION words that found no slot, then
                                                                          SLOPE and fresh rows
Change      ``sat36(du * 2**8)``, ``dx * 2**k``     ``ceil((n + m)/2)``   CHANGE rows of every live monitor, when
                                                                          ``n + d > 12``
Slope       ``u(t)``, x                             ``ceil((n + m)/2)``   SLOPE rows that found no slot, then fresh
                                                                          rows
Fresh       ``u(t)``, x                             ``ceil((n + m)/2)``   fresh rows of four monitors, up to three
                                                                          rounds
Output      ``u0 + du``, x at the step end          ``ceil((n + m)/2)``   OUTPUT rows on pairs 0 to ``o - 1``, scrub
                                                                          rows on the pairs after them
==========  ======================================  ====================  ==========================================

Word ``i`` of a round in memory ``2q + b`` holds the coefficient that the row on pair ``q`` applies to column
``2i + b`` of the round's operand vector, and zero where the row has no term or the pair no row. The change
round broadcasts ``dx`` as the rounded upper 18 bits of ``sat36(dx * 2**k)``, with the set's gain ``k`` the
largest, up to 15, for which no ``dx`` reaches full scale with the states at full scale and the sources over
their declared ranges, and 0 where a ``dx`` can exceed full scale itself. Its ``dx`` columns carry ``2**-k`` to
match. A row placed on a round without ``du`` columns must have no ``du`` term, and the generator refuses the
image otherwise.

Rows
~~~~

The row kinds are listed in the following table. Every row takes one slot (one pair) except a fresh row, which
takes three adjacent pairs. The coefficients are those of the Solver Lane rows of the same name, in the column
order of their round.

======  ============  =====================================================  ===========  =====================
Role    Row           Coefficients                                           Arithmetic   Carried
======  ============  =====================================================  ===========  =====================
1       STATE         row ``i`` of ``[Phi - I, G0, G1]``                      plain        every pass
2       EXTENSION     low word of the STATE row ``i``                        extended     optional
3       CHANGE        ``C [Phi - I, G0, G1] + [0, 0, D]`` (dense), or         plain        every pass
                      ``[D, C 2**-k]`` on the change round
4       SLOPE         row ``i`` of ``h [A P, A Pu + B]``                      plain        optional
5, 6    FRESH,        ``[C, D]``, main word, on the floor and the low form   fresh        at an event, and by
        FRESH_LOW     of the operand                                                      the scrub
7       FRESH_EXT     ``[C, D]``, 9-bit extension, on the floor form          fresh        with rows 5 and 6
8       OUTPUT        ``[Cout, Dout]``                                        plain        once per step
======  ============  =====================================================  ===========  =====================

An extended STATE row adds its EXTENSION row to its own sum before the shift. With ``r[j] =
round(a[j] * 2**(27 + sh))``, the main word is ``c[j] = (r[j] + 2**16) >> 17`` and the low word ``e[j] = r[j] -
c[j] * 2**17``, in -65,536 to 65,535, with ``sh`` the largest shift that keeps every ``|c[j]| <= 2**17 - 1``.
Both words take the rounded upper 18 bits ``hi[j]`` of the operand.

.. code-block:: text

   z      = 2**17 * sum of c[j] * hi[j]  +  sum of e[j] * hi[j]
   result = sat36((z + 2**(sh + 8)) >> (sh + 9))

The low word removes the rounding of the coefficient, which is the part that accumulates while a set is held,
and the operand keeps its 18-bit rounding.

Slots
~~~~~

The generator places the rows of a set in the following order. The STATE rows take pairs 0 to ``n - 1`` of the
dense round. When ``n + d <= 12`` the CHANGE rows of the ``d`` live monitors follow them in the dense round,
and otherwise they take pairs 0 to ``d - 1`` of the change round. The EXTENSION words of the chosen rows come
next and spill into the extension round. The SLOPE rows fill the slots left in the last dense round and then a
slope round. The fresh rows follow, three pairs each, in the last dense round, in the slope round and then in
fresh rounds of four, with the monitors that the events into the set change most often placed first. The output
round holds the OUTPUT rows and, on pairs ``o`` on, ``floor((12 - o) / 3)`` scrub rows, which repeat the fresh rows
of the monitors with the shortest refresh intervals. Every live monitor has its fresh row in one of the first
places whether or not the scrub is chosen, because a monitor whose row identity changes at an event is formed
fresh in the pass after it.

Set header
~~~~~~~~~~

Header word 0 of a set holds the fields of the following table, one word in each memory. Memories 18 to 23 hold
zero.

=======  =======  ===================================================================================
Memory   Bits     Field
=======  =======  ===================================================================================
0        1:0      dense and extension rounds (1 or 2)
0        2        extension round present
0        3        change round present
0        4        slope round present
0        6:5      fresh rounds (0 to 3)
0        9:7      choice of optional rows, bit 7 EXTENSION words, bit 8 SLOPE rows, bit 9 scrub
0        13:10    gain ``k``
1        9:0      words of this set
2        9:0      stride ``S``, equal in every set
3        6:0      publish cycle of a step without events
3        8:7      gate events that a step resolves, 0 to 3
3        10:9     diode events that a step resolves, 0 to 3
3        11       a gate event can enter the set
3        12       a diode event can enter the set
4        7:0      publish cycle of a step with one gate event, 255 when none can enter
5        7:0      publish cycle of a step with one diode event, 255 when none can enter
6 + k    17       monitor ``k`` live
6 + k    16:12    row identity of monitor ``k`` (Row identities section)
6 + k    11:6     refresh interval ``N`` of monitor ``k``, in segments, at most 63
6 + k    5:3      round that holds the fresh row of monitor ``k``, counted from 0 in the set
=======  =======  ===================================================================================

Header words 1 to 4 hold the row descriptors. The descriptor of the row on pair ``q`` in round ``r``, counted
from 0 in the set, is header word ``1 + floor(r / 2)`` of memory ``2q + (r mod 2)``, so a set has at most eight
rounds. Its fields are listed in the following table, and an unused pair has a zero descriptor.

=======  ==========  ============================================================================
Bits     Field       Meaning
=======  ==========  ============================================================================
17:14    role        role of the Rows table, 0 unused
13:10    index       state ``i``, monitor ``k`` or output ``o``
9:5      sh          row shift
4:0      identity    row identity of a fresh row (roles 5 to 7), zero otherwise
=======  ==========  ============================================================================

Choice of optional rows
~~~~~~~~~~~~~~~~~~~~~~~

The EXTENSION words, the SLOPE rows and the scrub rounds cost cycles, so the generator chooses them per set
against the window of 89 cycles. It counts the cost of a step with a closed form of the schedule model's stage
costs (``row_latency`` 6, ``shifters`` 4, ``fresh_combine`` 1, ``judge`` 2, ``test_latency`` 4, ``pick`` 1,
``divide`` 4, ``lookup`` 3, ``rollback_weight`` 2, ``rollback_tail`` 4, ``source_lead`` 3, ``carry_latency`` 3,
``difference`` 1, ``token`` 11). Rounds issue in the order dense, extension, fresh, change and slope, each at the
later of its operands and the end of the round before. The change round starts no earlier than ``floor(m / 2)``
cycles before the first ``dx`` is ready, because its ``du`` columns go first, and the cycle of the test against
the known time is taken as free. A row of round ending in cycle ``c`` that leaves the
shifters as the ``r``-th of its round is ready in ``c + 6 + ceil(r / 4) - 1``. A pass that starts in cycle
``p`` then gives, with ``Y`` the later of its last monitor change and its last fresh value,

.. code-block:: text

   decision      = max(Y + 4, 11 for the first pass)
   gate event    rollback from R = max(dx ready, ec ready with SLOPE rows, array free)
   diode event   rollback from R = max(Y + 2 + 1 + 4, dx or ec ready, array free),
                 set known at Y + 2 + 1 + 3
   next pass     p' = max(set known, R + 3, R + X - m)
   finish        rollback from R, output round from max(R + B, R + X - floor(m / 2))
   publish       max(decision + 1, last output round cycle + 6 + ceil(o / 4) - 1)

where the rollback issues ``B = 2`` cycles and its states are ready ``X = 5`` cycles after its first (``B = 3``
and ``X = 6`` with SLOPE rows, which add the weight ``g`` and the products ``ec g``), the carried monitors take
one more issue cycle and are ready three cycles after it, and a pass after an event issues the fresh rounds of
its changed monitors. A monitor is changed at an event when it is live in the new set and was not live in the
old one or had another row identity there. With SLOPE rows every live monitor is changed, because a carried
value ``y0 + f dy`` would miss the monitor's curvature ``C ec g``. The changed count of an event kind is the
largest over the events of that kind that enter the set, found from every listed vector through the hints with
every legal gate vector (gate) and every live diode flip (diode), and a step takes its first pass, its events and
its finish in the shape of the set.

The choice runs as follows.

1. The set's figures are counted without optional rows: the publish cycle of a step without events and, for
   each event kind that can enter the set, the events of that kind (up to three) whose step publishes within 89
   cycles.
2. A set whose step without events, or whose cheapest event (the smallest changed count of its cheapest kind),
   does not publish within 89 cycles is refused, with the cycles needed and the window in the message.
3. The EXTENSION words, then the SLOPE rows, then the scrub are added in turn where the set needs them. Each is
   kept when no event kind resolves fewer events with it than in step 1 and the step without events still fits.
   The scrub adds to the first pass the fresh rows of the monitors that the output round has no scrub slot for,
   those in the slots of the dense and slope rounds and one fresh round.

The set needs EXTENSION words for the STATE rows that the extension criterion of the Extended STATE rows
section selects with the low-word form in place of the 9-bit form, SLOPE rows where its curvature rows are not
zero, and the scrub where it has a live monitor. For each kind left out the generator reports the bound of the
following table, in full-scale units.

=============  ============================================================================================
Kind           Bound reported when left out
=============  ============================================================================================
EXTENSION      accumulated bias ``sum over i of b[k, i]`` of the plain STATE rows over ``bias_interval``
               steps, largest over the live monitors
SLOPE          ``max over i of (1/4) sum over j of |ec[i, j]| V[j]``, the linear rollback against the
               curvature form, since ``g = f (1 - f) <= 1/4``, with the state that sets it
scrub          ``bias_interval * max over k of e[k]``, the carried drift of a monitor between refreshes
=============  ============================================================================================

Here ``e[k]`` is the plain bound of the monitor's CHANGE row (Error bounds section), with the ``dx`` operands at
``2**k`` times their largest value, plus half an LSB for ``round16(f dy)``. It is the drift of one segment, and
the refresh interval is ``N = min(63, floor(2**-21 / e[k]))``.

Sets held
~~~~~~~~~

A set takes ``S = 5 + D ceil((n + 2m) / 2) + (C + L + F + 1) ceil((n + m) / 2)`` words, with ``D`` the dense and
extension rounds, ``C``, ``L`` and ``F`` the change, slope and fresh rounds. The store holds ``min(32,
floor(1024 / S))`` sets at the image's stride. The sizes at full size are listed in the following table.

=========================================  ====  ====  ====  ====  =====  ====
Shape                                      D     C     L     F     S      Sets
=========================================  ====  ====  ====  ====  =====  ====
n 12, m 4, 8 live, no optional rows        1     1     0     2     47     21
n 12, m 4, 8 live, every optional row      2     1     1     2     65     15
n 12, m 4, 12 live, no optional rows       1     1     0     3     55     18
n 12, m 4, 12 live, every optional row     2     1     1     3     73     14
=========================================  ====  ====  ====  ====  =====  ====

The test networks take 9 to 16 words a set and hold 32 sets. A 13-state set needs the held-operand cycle of the
field update, and the generator refuses to write a lean image for more than 12 states.

Figures of the test networks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The choice on the test networks is listed in the following table (``tools/coefgen.py --lean-report``). Gate and
diode give the fewest events of that kind over the sets and the latest publish cycle of a step with one event.

================  ====  ======  =====  ====  ======  =======  ========================================
Network           Sets  Stride  Held   Idle  Gate    Diode    Optional rows
================  ====  ======  =====  ====  ======  =======  ========================================
buck_dcm          3     9       32     22    3, 37   3, 42    every kind where needed
inverter_rl       27    16      32     24    3, 42   2, 49    every kind where needed
bridge_rc         5     11      32     22    --      3, 45    every kind where needed
full_size         6     47      21     38    1, 75   1, 88    none
nine_terms        1     21      32     30    --      --       SLOPE rows
twelve_monitors   8     --      --     --    --      --       refused (set 0, one diode event 97)
================  ====  ======  =====  ====  ======  =======  ========================================

On full_size each kind costs an event. The extension round and the slope round lengthen every pass by 10 and 8
cycles, and the scrub round puts 8 cycles into the first pass, which the diode event at 88 cycles cannot spare.
The bounds left out there are up to ``2.9e-3`` for the EXTENSION words, ``4.5`` for the SLOPE rows on the
snubber capacitor ``cs`` (100 ns against a 1 us step) and ``1.8`` for the scrub over 10,000 steps, whose
monitors have ``N = 0`` and so drift beyond ``2**-21`` in one segment. The snubber also sets the gain of every
full_size set, because its ``dx`` can reach twice its full scale, so ``k = 0`` and the ``dx`` operands of the
change rows are rounded to ``2**-18`` of full scale for every state. The twelve_monitors network enters its set
with every diode off only by a diode event that changes all twelve monitor rows, which takes three fresh rounds,
so no event into that set fits the window.

Topology table and hints
------------------------

The topology table has 4096 entries of 6 bits, indexed by the switch vector. Bit 5 is the valid flag and bits
4 to 0 are the set. The lane configuration holds a device kind for every switch (none, transistor or diode), a
gate map that names the transistor driven by each of the lane's 8 gate inputs, and a hint for every switch.
The hint holds an own-diode index with a present flag, an on mask (bits 11:0) and an off mask (bits 23:12).

When transistor ``T`` turns off and its own diode is absent or off in the old vector, it carried forward
current, so the diodes in its on mask are switched on. When transistor ``T`` turns on, the diodes in its off
mask are switched off. When diode ``D`` turns on at a crossing, the diodes in its on mask are switched on, and
when it turns off, the diodes in its off mask are switched off. A diode's masks name its series partners (the
diode of the other leg of a rectifier bridge, for example), which would otherwise be found one retry later.
Any remaining inconsistency is found by the consistency check.

Step algorithm
--------------

Every step starts at a window boundary with the consistent vector ``s``, its set ``c``, the state ``x`` and the
sources ``u0`` and ``du`` of the window. The edge records of the window are processed in time order. A record
with sample index ``k`` has the time ``t_g = (k * 65536 + 75) / 150`` (integer division). The step runs as
follows, with the segment start ``t = 0``, the event count ``e = 0`` and the operands of the segment at ``t``.

1. *Pass.* The active rows of set ``c`` are evaluated at the segment start, giving ``dx``, ``ec``, ``y0``,
   ``dy``, ``out0`` and ``dout``.
2. *Consistency check.* A live monitor ``k`` of diode ``k`` has a forbidden sign when the diode is on and
   ``y0[k] < 0``, or off and ``y0[k] > 0``. A monitor with a forbidden sign is inconsistent if
   ``|y0[k]| > BAND``, or if ``|y0[k]| <= BAND`` and ``dy[k]`` has the forbidden sign too. A monitor with an
   allowed sign is consistent. Judging a near-zero monitor by its slope avoids flipping a diode that turns on
   at zero current but reads a small rounding residue below zero, and a monitor on the allowed side is left
   to the detection below so that it is timed. If every monitor is consistent the segment is accepted.
   Otherwise every inconsistent diode is flipped, the retry count of the event is raised, the new vector is
   looked up, and the pass is repeated at the same point. When the retry count exceeds ``RETRY_LIMIT`` the
   step is cut (cause RETRY).
3. *Detection.* A live monitor crosses if the diode is on with ``y0 >= 0`` and ``y1 = y0 + dy < 0``, or off with
   ``y0 <= 0`` and ``y1 > 0``. Its fraction is ``tau = min(65535, floor(|y0| * 65536 / |dy|))``, and it is a
   candidate if ``t + tau < 65536``. The next unprocessed edge record is a candidate with ``tau = t_g - t``. The
   earliest candidate wins. An edge record wins a tie, and among diodes the lowest index wins. Without a
   candidate the step is finished.
4. *Event limit.* If three events have already been accepted in this step, the step is cut (cause FOURTH).
5. *Rollback.* With ``g = round16(tau * (65536 - tau))``, the state rolls back to the event by
   ``x[i] = sat36(x[i] + round16(dx[i] * tau) - round16(ec[i] * g))``, where ``ec`` is the curvature row result,
   and ``t = t + tau``.
6. *Switch update.* An edge record applies its gate vector through the gate map and the hints. A diode
   crossing flips that diode and applies its hint.
7. *Lookup.* If the new vector is invalid in the table, or the record carries the shoot-through flag, the lane
   keeps ``s`` and ``c``, latches a lane fault, counts the cause, treats the event as consumed and repeats the
   pass at ``t`` in the old set. Otherwise the event is accepted, ``e`` is raised, and the lane continues at
   step 1 with the new vector and set at ``t``. A shoot-through record is counted as SHOOT_THROUGH alone,
   whatever the table holds for its vector.
8. *Finish.* With ``r = 65536 - t`` and ``g = round16(r * (65536 - r))``, the end state is
   ``x[i] = sat36(x[i] + round16(dx[i] * r) - round16(ec[i] * g))`` and the output is
   ``out[o] = sat36(out0[o] + round16(dout[o] * r))``, both from the last accepted segment. A step without an
   event has ``r = 65536`` and ``g = 0``, so its end state is exact. The output is interpolated on a straight line,
   which errs by less than one DAC code on the test networks.

A step is cut when it would need a fourth event, exceeds the retry limit or runs out of cycles. A cut step is
finished from its last accepted segment (step 8) and counted by cause. Its time is never stretched. The gate
vector of the last record of the window is then applied at the boundary as one gate event through the hints.
The next step checks that vector in its first pass. If the vector is invalid, or its retries exceed the limit,
the lane keeps the last consistent vector and latches a lane fault.

Cycle budget
------------

The lane counts solve cycles from the start of each step. Before it starts a pass, it checks that the pass and
the finish fit in the remaining budget, and cuts the step (cause CYCLES) otherwise. The budget is
``CYCLE_BUDGET`` less the cycles by which the step started after the earliest start phase, so a step that keeps
it publishes by the same solve phase however late its token or source answer came (Step deadline of the I/O
Timing section). The check
takes the pass cost for ``MONITOR_QUADS`` monitor quads, the largest number in any batch of any set of the
image, which the generator writes into ``SHAPE``. The costs
of every stage are fixed and given in the cycle table of the lane microarchitecture, so the bit-exact model
reproduces the cut exactly.

Counters and faults
-------------------

Each lane has 32-bit saturating counters of steps, accepted events, gate events, diode events, retries, cuts by
cause (FOURTH, RETRY, CYCLES), invalid vectors, shoot-through records and gate records dropped beyond 16 in a
window. Two 16-bit words hold the cycles of the last step and the largest cycle count. A ``CONTROL`` write with
COUNTER_CLEAR set clears the counters and both words. The first fault cause is latched in ``STATUS`` until the
host clears it. A lane keeps running with a latched fault.

Lane registers
--------------

The lane registers occupy the region of lane ``L`` (top byte ``0x10 + L``). Offsets are given in the following
table. Writes marked *halted* are refused with LANE_RUNNING while the lane runs.

============  ==============  ======  =======  ====================================================
Offset        Name            Access  Halted   Fields
============  ==============  ======  =======  ====================================================
0x00_0000     CONTROL         RW      no       0 RUN, 1 FAULT_CLEAR (write 1), 2 COUNTER_CLEAR (write 1)
0x00_0004     STATUS          RO      --       0 running, 1 fault, 15:8 first fault cause, 31:16 window
0x00_0008     SHAPE           RW      halted   3:0 n, 6:4 m, 12:8 w, 15:14 batch code (0: 1, 1: 2, 2: 4),
                                                 19:16 RETRY_LIMIT, 22:20 MONITOR_QUADS,
                                                 31:24 CYCLE_BUDGET
0x00_000C     BAND            RW      halted   31:0 consistency band, in monitor LSBs
0x00_0010     SWITCH_INIT     RW      halted   11:0 switch vector taken when RUN is set
0x00_0014     SWITCH_VECTOR   RO      --       11:0 current vector, 20:16 current set
0x00_0018     DEVICE_KIND     RW      halted   2 bits per switch, 0 none, 1 transistor, 2 diode
0x00_001C     GATE_MAP        RW      halted   4 bits per gate input, transistor index, 15 unused
0x00_0040+4k  HINT[k]         RW      halted   11:0 on mask, 23:12 off mask, 27:24 own diode,
                                                 28 own diode present
0x00_0080     STEPS           RO      --       counter
0x00_0084     EVENTS          RO      --       counter
0x00_0088     GATE_EVENTS     RO      --       counter
0x00_008C     DIODE_EVENTS    RO      --       counter
0x00_0090     RETRIES         RO      --       counter
0x00_0094     CUT_FOURTH      RO      --       counter
0x00_0098     CUT_RETRY       RO      --       counter
0x00_009C     CUT_CYCLES      RO      --       counter
0x00_00A0     INVALID_VECTOR  RO      --       counter
0x00_00A4     SHOOT_THROUGH   RO      --       counter
0x00_00A8     CYCLES_LAST     RO      --       15:0 cycles of the last step
0x00_00AC     CYCLES_MAX      RO      --       15:0 largest step cycle count
0x00_00B0     OVERFLOW        RO      --       counter
0x01_0000+8i  STATE[i]        RW      halted   +0 bits 31:0, +4 bits 35:32 (read sign-extended),
                                                 a write of +4 stores state ``i`` with the last
                                                 +0 word written to any state. The low word is
                                                 undefined before the first +0 write since
                                                 configuration.
0x02_0000+8o  OUTPUT[o]       RO      --       same layout, output at the last boundary
0x10_0000     COEFF           RW      halted   (p * 1024 + address) * 4, bits 17:0
0x20_0000     TOPOLOGY        RW      halted   entry * 4, bits 5:0
============  ==============  ======  =======  ====================================================

Fault causes are 1 invalid vector, 2 retry limit and 3 shoot-through.

COEFF and TOPOLOGY are zero after configuration and are written only by the host. Neither a halt nor a solve
reset clears them, so a network loaded after another must write every word of its image, zeros included, or
the words of the earlier network remain. A lane loaded this way computes the same steps as after a fresh
configuration.

Sources
-------

Scenario control holds up to four sources per lane in region ``0x18``, at offset ``L * 0x100 + j * 0x20`` for
source ``j`` of lane ``L``. Its registers are listed in the following table. They are written only while the lane
is halted.

=======  ==========  ===============================================
Offset   Name        Meaning
=======  ==========  ===============================================
0x00     MODE        0 zero, 1 constant, 2 sine, 3 zero
0x04     OFFSET_LO   bits 31:0 of the 36-bit offset
0x08     OFFSET_HI   bits 35:32 of the offset, read sign-extended
0x0C     AMPL_LO     bits 31:0 of the 36-bit amplitude
0x10     AMPL_HI     bits 35:32 of the amplitude, read sign-extended
0x14     PHASE       32-bit phase at the first window (reads the current phase)
0x18     FREQUENCY   32-bit phase increment per window
=======  ==========  ===============================================

Each half of OFFSET and AMPL is stored as it is written, so the value is complete after both writes. Every
accepted source write restarts the lane's sources at PHASE.

The source value at the start of window ``k`` counted from RUN is computed from the phase
``p = PHASE + k * FREQUENCY`` (modulo ``2**32``). A quarter-wave table ``S[i] = round(2**27 * sin(pi/2 * i/4096))``
for ``i`` from 0 to 4096 is interpolated linearly, which keeps the sine within ``2**-24`` of its amplitude.

.. code-block:: text

   q  = p >> 30
   a  = p & (2**30 - 1);     if q is odd: a = 2**30 - a
   i  = a >> 18;             f = a & (2**18 - 1)
   s  = S[i] + ((S[min(i + 1, 4096)] - S[i]) * f + 2**17) >> 18
   if q >= 2: s = -s
   u  = sat36(OFFSET + ((AMPL * s + 2**26) >> 27))      sine mode
   u  = OFFSET                                           constant mode

The lane takes ``u0`` from window ``k`` and ``du = u(k + 1) - u(k)`` for step ``k``.
