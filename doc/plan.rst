Cofferdam-TCU specification
===========================

Cofferdam-TCU is the texture-coordinate transform and derivative unit of the
pixel front end. It takes one 256-bit stream from the interpolator, carrying a
gradient beat per primitive followed by that primitive's 2x2 quads, transforms
the texture coordinates and their screen-space gradients by the active 4x4
texture matrix, projects them, and sends each pixel's projected coordinates and
six derivatives to the texture address unit. The GPU carries 48 of these units,
one per texture pipe.

The unit is built as two levels. ``tcu_top`` holds the input interface, the
gradient transform, two coefficient banks, the dispatch and collection logic,
the matrix ring node and sixteen instances of the hardened tile ``tcu_tile``.
Each tile is one pixel lane and takes a pixel every eight cycles.

Targets
-------

========================  ==========================================================
Item                      Target
========================  ==========================================================
Core clock ``clk``        943 ps (1.06 GHz) at SS, 0.63 V, 100 C
Ring clock ``ring_clk``   4 ns, asynchronous to ``clk``
Uncertainty               ``clk`` 28 ps setup, 8 ps hold; ``ring_clk`` 100 ps
Modes                     ``func``; ``shift`` with both clocks at 10 ns
Hold                      met at SS and FF
Latency                   40 cycles for every quad, bound 44
Throughput                one quad per two input beats, primitives of 8 quads or more
Scan                      8 chains a tile, 8 at the top, at most 800 flops each
Vt                        SLVT at most 28% of each partition's cells, LVT base
Static IR drop            0.75% in a tile, 2.25% at the top (3% in all)
Fanout                    tile register outputs drive at most 16 loads after placement
========================  ==========================================================

Number formats
--------------

FP32
~~~~

FP32 values use the IEEE 754 single layout. The unit departs from IEEE 754 in
the following ways, and every operation below follows them.

* An input whose exponent field is 0 is read as a zero of the same sign
  (subnormals are flushed).
* Every result is rounded to nearest, ties to even, as if the exponent range
  were unbounded. If the rounded magnitude is below 2^-126 the result is a zero
  with the sign of the exact result. If it is 2^128 or more the result is an
  infinity with that sign.
* A sum (``fadd``, ``fma2``, ``f20_fms``) whose exact value is zero gives +0.
  A product whose exact value is zero gives a zero whose sign is the XOR of the
  operand signs.
* Any NaN operand, infinity times zero, and the sum of infinities of opposite
  sign give the canonical NaN, ``32'h7FC00000``. Otherwise an infinite operand
  or product gives an infinity of its sign (in ``f20_fms`` the product is
  ``-b*c``).

F20 (1-8-11)
~~~~~~~~~~~~

The derivative format has a sign (bit 19), an 8-bit exponent with bias 127
(bits 18:11) and an 11-bit fraction (bits 10:0), so its significand is 12 bits
wide and its exponent range is that of FP32. The rules above apply with a 12-bit
significand. The canonical F20 NaN is ``20'h7FC00``.

``cvt20(x)`` rounds an FP32 value to F20: zeros and infinities keep their sign,
a NaN gives the canonical F20 NaN, and a finite value is rounded to nearest even
at fraction bit 12, with a carry into the exponent and an infinity if the
exponent reaches 255.

Operations
~~~~~~~~~~

=====================  ===============================================================
Operation              Result
=====================  ===============================================================
``fma2(a, b, c, d)``   a*b + c*d, computed exactly and rounded once to FP32
``fadd(a, b)``         a + b, rounded once to FP32
``fmul(a, b)``         a * b, rounded once to FP32
``recip(q)``           the seed and Newton-Raphson rule below
``f20_fms(a, b, c)``   a - b*c on F20 operands, computed exactly and rounded once to F20
``f20_mul(a, b)``      a * b on F20 operands, rounded once to F20
=====================  ===============================================================

A matrix row ``r`` applied to a vector ``x`` (four FP32 values) is

``row(M, r, x) = fadd(fma2(M[r][0], x[0], M[r][1], x[1]), fma2(M[r][2], x[2], M[r][3], x[3]))``

so each row is two fused two-term products, each rounded once, then one FP32
add.

Reciprocal
~~~~~~~~~~

For a normal FP32 ``q`` with sign ``s``, biased exponent ``e`` and fraction
``f``, let ``M = 2^23 + f`` and ``i = f[22:15]``. The seed table has 256
entries of 12 bits:

``S[i] = floor((2^22 + 513 + 2i) / (2 * (513 + 2i)))``

which is 2^21 / (513 + 2i) rounded half up, a value from 4088 down to 2050 that
reads as ``S / 2^12``. One Newton-Raphson step is done in exact integer
arithmetic:

* ``E = 2^36 - M * S`` (the error term, 35 fraction bits)
* ``Y = S * E`` (the refined reciprocal of the significand, 47 fraction bits)

``Y`` is below 2^47, and bit 46 or bit 45 is its leading one. ``Y`` is rounded
to nearest even at 24 significant bits from that leading one. The biased result
exponent is ``253 - e`` when bit 46 leads and ``252 - e`` when bit 45 leads,
plus one if rounding carries out of the significand. A result exponent below 1
gives a zero of sign ``s``. ``recip(+-0)`` is an infinity of that sign,
``recip(+-inf)`` a zero of that sign, and ``recip(NaN)`` the canonical NaN.

Pixel arithmetic
~~~~~~~~~~~~~~~~

For a pixel ``p = (s, t, r, q)`` under matrix ``M`` and the eight F20
coefficients ``c[0..7]`` of its primitive (below):

* ``s' = row(M, 0, p)``, ``t' = row(M, 1, p)``, ``r' = row(M, 2, p)``,
  ``q' = row(M, 3, p)``
* ``rq = recip(q')``
* ``u = fmul(s', rq)``, ``v = fmul(t', rq)``, ``w = fmul(r', rq)``
* ``rq20 = cvt20(rq)`` and ``u20, v20, w20 = cvt20(u), cvt20(v), cvt20(w)``
* for axis ``a`` (0 for x, 1 for y) and component ``k`` (0 for u, 1 for v,
  2 for w) the derivative is
  ``d[3a + k] = f20_mul(f20_fms(c[4a + k], x20_k, c[4a + 3]), rq20)``
  where ``x20_k`` is ``u20``, ``v20`` or ``w20``.

Gradient arithmetic
~~~~~~~~~~~~~~~~~~~

The gradient beat holds ``gx = (ds/dx, dt/dx, dr/dx, dq/dx)`` and
``gy = (ds/dy, dt/dy, dr/dy, dq/dy)``. The coefficient word of the primitive is
``W[4a + r] = row(M, r, g_a)`` for axis ``a`` and row ``r``, eight FP32 values,
and the coefficients sent to the tiles are ``c[k] = cvt20(W[k])``.

Beat layouts
------------

Input beat (``in_data``, 256 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============  ===================================  ==================================
Bits          Gradient beat (``in_first`` high)    Quad beat (``in_first`` low)
============  ===================================  ==================================
31:0          ds/dx                                 pixel A s
63:32         dt/dx                                 pixel A t
95:64         dr/dx                                 pixel A r
127:96        dq/dx                                 pixel A q
159:128       ds/dy                                 pixel B s
191:160       dt/dy                                 pixel B t
223:192       dr/dy                                 pixel B r
255:224       dq/dy                                 pixel B q
============  ===================================  ==================================

A quad takes two beats. Beat 0 carries pixels 0 (A) and 1 (B) of the quad,
beat 1 carries pixels 2 (A) and 3 (B).

Output beat (``tex_data``, 480 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ==========================================================
Bits       Field
=========  ==========================================================
215:0      pixel A record
431:216    pixel B record
438:432    slot of the quad's primitive
439        beat of the quad (0 or 1)
440        last quad of its primitive
479:441    quad sequence number, counted from 0 after ``rst_n``
=========  ==========================================================

A pixel record is 216 bits:

=========  ======================================
Bits       Field
=========  ======================================
31:0       u (FP32)
63:32      v (FP32)
95:64      w (FP32)
115:96     du/dx (F20)
135:116    dv/dx (F20)
155:136    dw/dx (F20)
175:156    du/dy (F20)
195:176    dv/dy (F20)
215:196    dw/dy (F20)
=========  ======================================

``tex_data`` is zero in every cycle in which ``tex_valid`` is low.

Ring beat (``ring_in_data``, ``ring_out_data``, 44 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ==========================================================
Bits       Field
=========  ==========================================================
31:0       value of the matrix element (FP32)
35:32      element index, ``4 * row + column``
36         commit
37         reject
43:38      hop count
=========  ==========================================================

Row 0 of the matrix gives s', row 1 t', row 2 r' and row 3 q'.
``ring_out_data`` is zero in every cycle in which ``ring_out_valid`` is low.

Coefficient bus (``coef_data``, 160 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bits ``20k+19:20k`` hold ``c[k]``, so c[0] to c[3] are dS'/dx, dT'/dx, dR'/dx
and dQ'/dx and c[4] to c[7] the same for y.

Tile timing contract
--------------------

A tile sees cycles at its ports. If ``pix_valid`` is high in cycle ``n``, the
tile samples ``pix_data`` and ``pix_epoch`` in that cycle, samples
``coef_data`` in cycle ``n + 25``, and drives the pixel's record on
``res_data`` with ``res_valid`` high in cycle ``n + 36``. ``pix_valid`` is high
at most once in any eight consecutive cycles. The tile registers ``mat_*`` on
entry, and ``mat_we`` in cycle ``m`` writes ``mat_data`` into element
``mat_index`` of bank ``mat_bank`` at the end of cycle ``m + 1``. A pixel with
epoch ``b`` reads bank ``b`` during cycles ``n + 1`` to ``n + 8``.

Top timing
----------

With a quad's first beat accepted in cycle 0 (``in_valid`` and ``in_ready``
both high), its second beat is accepted in cycle 1, the two pixel pairs reach
their tiles in cycles 2 and 3, and the output beats leave with ``tex_valid``
high in cycles 39 and 40. The latency, counted from the first input beat to
the last output beat, is 40 cycles for every quad.

Input framing
-------------

A primitive is one gradient beat (``in_first`` high) followed by 2N quad beats
(``in_first`` low), N from 0 up. ``in_last`` marks the primitive's final beat,
which is the gradient beat itself when N is 0. The top keeps the expected type
of the next beat: a gradient after reset and after a beat with ``in_last``, and
a quad beat otherwise. A quad's second beat is never refused.

============================================  ===============================================
Beat accepted                                 Outcome
============================================  ===============================================
gradient beat where a gradient is expected    opens a primitive; with ``in_last`` it has no quads
quad beat where a gradient is expected        discarded
gradient beat where a quad's first beat is    discarded; the open primitive stays open
expected
quad first beat                               its ``in_last`` is ignored
quad second beat                              taken as the quad's second beat whatever its
                                              ``in_first``; its ``in_last`` closes the primitive
============================================  ===============================================

``in_ready`` is a register output. It is low during ``rst_n`` and until the
core holds a matrix. Where a gradient is expected it is high when the gradient
unit can take a primitive (at least 16 cycles since the last gradient beat that
opened a primitive with quads) and the next slot is free. Where a quad's first
beat is expected it is high when the credit rule and the pair rule hold. After
a quad's first beat it is high.

Credits
-------

The credit count is 64 after ``rst_n``. Two credits are taken in the cycle a
quad's first beat is accepted, and one is returned in each cycle in which
``tex_credit`` is high. The count never exceeds 64, and a credit returned at 64
is ignored. A quad's first beat is accepted only if, counting the first beat
accepted in the cycle in which ``in_ready`` was decided, at least two credits
remain. A credit returned in that cycle is counted from the next. The texture
address unit must be reset with ``rst_n``.

Pair rotation
-------------

The sixteen tiles form eight pairs. Tile ``2p`` takes pixel A and tile
``2p + 1`` pixel B of every beat sent to pair ``p``. Quad beats go to the pairs
in turn, 0 to 7 and again 0, and a gradient beat does not advance the turn. A
pair is busy for eight cycles after it takes a beat. A quad's first beat is
accepted only when the next two pairs in turn are free in this cycle and the
next, so the quad's two beats go to two free pairs in consecutive cycles.

Slots and banks
---------------

Each primitive with quads gets the next of slots 0 to 127, in order. The bank is
slot bit 0 and the address is slot bits 6:1. The coefficient word is written in
cycle ``g + 24`` for a gradient beat accepted in cycle ``g``, and a quad beat
accepted in cycle ``c`` reads its word in cycle ``c + 24``. A slot is held from
its gradient beat until its last quad's second output beat has left. A gradient
beat is not accepted while the next slot is still held.

* Write before read: a quad beat is accepted at ``g + 1`` at the earliest, so
  its read comes at ``g + 25`` or later, after the write at ``g + 24``.
* No bank conflict: a bank is written only for a new primitive (cycle
  ``g + 24``) and the other bank's previous user is primitive P-1. The last
  read in the written bank belongs to primitive P-2, whose last quad beat was
  accepted before P-1's gradient beat, at least 16 cycles before P's gradient
  beat, so that read comes at least 17 cycles before P's write.
* No held slot is reused: a slot is reallocated after 127 other primitives with
  quads, at least 2,032 cycles, while a quad leaves within 44. The top also
  refuses a gradient beat whose slot is still held, so the rule does not rest
  on the interval alone.

Matrix ring and swap
--------------------

The ring node on ``ring_clk`` holds a 512-bit shadow matrix. A valid ring beat
is handled as follows.

=====================================================  ====================================================
Ring beat                                              Outcome
=====================================================  ====================================================
reject set                                             forwarded unchanged
hop count above 0, reject clear                        forwarded with the hop count lowered by one
hop 0, reject clear, shadow locked                     forwarded with reject set; the element is marked
                                                       as rejected
hop 0, reject clear, commit set, another element       forwarded with reject set and not written
marked as rejected
hop 0, reject clear, otherwise                         consumed: the value is written into the shadow and
                                                       the element's mark is cleared; with commit set the
                                                       shadow is locked and the request raised
=====================================================  ====================================================

Forwarded beats leave on ``ring_out`` one ring cycle after they arrive.

The request and acknowledgement are levels, each synchronized into the other
clock. The core reads the shadow only while it sees the request high. It loads
the tiles' spare banks over ``mat_*`` in 16 cycles, one element a cycle, keeping
its own copy, and waits until no pixel of the previous epoch can still read a
bank. At the next gradient beat that it accepts after that, it copies its copy
into the active matrix and flips the epoch, so that primitive's gradient and
pixels use the new matrix. The swap is allowed only when the gradient unit has
made all sixteen issues of the previous primitive. The core then raises the
acknowledgement. The ring node lowers the request when it sees the
acknowledgement, but keeps the shadow locked until it sees the acknowledgement
low again, and the core lowers the acknowledgement when it sees the request low.
If the request falls before the swap, the core abandons the load and keeps its
active matrix.

After ``rst_n`` the core holds no matrix. It takes a commit whose request is
still raised, and otherwise keeps ``in_ready`` low until the next commit has
been swapped in. Without a matrix, the first swap takes place as soon as the
load is done.

Cycle budget
------------

The coefficient word binds the schedule. A gradient beat accepted in cycle
``g`` is issued to the gradient unit's fused two-term unit in cycles ``g + 1``
to ``g + 16`` (four cycles deep), each pair of halves is added by the FP32
adder (three cycles deep), and the last sum is staged and written in cycle
``g + 24``. The first quad of the primitive can be accepted in cycle
``g + 1`` and reads its word 24 cycles after its acceptance, one cycle after
the write at the earliest.

==========================================  ================================
Step                                        Cycle (quad accepted in 0)
==========================================  ================================
input register, dispatch register           1, 2
tile input register (tile cycle 0)          3
transform issues, q' ready                  tile 0 to 7, about tile 8
reciprocal, 1/q' ready                      about tile 16
projection, u, v, w ready                   about tile 20 to 22
coefficients at the tile input register     tile 25
six derivative issues                       tile 25 to 30
tile output register                        tile 35 (top 38)
output beats 0 and 1                        39, 40
==========================================  ================================

The latency is 40 cycles against the bound of 44. The texture unit's return
slot relies on that bound, so extra stages cannot be bought elsewhere. The
four spare cycles are kept for a deeper cut of the 24-bit multiplies if the
stage-balance rule needs one.

Modes and clocks
----------------

========  ==========================  ======================================
Mode      Clocks                      Use
========  ==========================  ======================================
func      ``clk`` 943 ps,             normal operation
          ``ring_clk`` 4 ns
shift     both at 10 ns               scan shift with ``scan_en`` high
========  ==========================  ======================================

``clk`` enters at the west end of the control band. Its tree is an H-tree to
the sixteen tile clock pins (the middle of each tile's north edge) and to the
band's branches. Each tile pin is driven early by the tile's own insertion
delay, read from the tile's timing view, so that registers on both sides of
a tile boundary see the same edge. The exception is the top row of tiles,
whose results reach the collector's column registers over about 15 um where
the rows below take 100 um and more: its two leaf buffers take extra stages
until the row's outputs meet hold, which its outputs' setup slack (over
500 ps) and its inputs' hold slack (40 ps or more) allow (flow/top/eco.tcl,
top row lag; two stages on the clean build's routed top). The banks' clock
pins hang on the register tree. ``ring_clk`` reaches only the ring node.

Both resets are asynchronous at the pins and synchronized inside, so every
flip-flop has a synchronous reset or none. The clocks are unrelated. Four
signals cross between them: the two resets into their own domains, the commit
request into ``clk`` and the acknowledgement into ``ring_clk``, each through a
two-flop synchronizer. The locked shadow is read by the core only while the
synchronized request is high, so it is a qualified crossing.

Clock gates (``tcu_clock_gate``, an integrated clock gate whose test enable is
``scan_en``) enable the pipeline stage groups and the matrix banks.

Scan
----

Scan is full and uses location-ordered chains. Each tile has eight chains,
and the top has seven core chains and one ring chain, none over 800 flops.
``scan_in[7:0]`` and ``scan_out[7:0]`` are the top's chains (bit 7 on
``ring_clk``), and bit ``8 + 8k + j`` is chain ``j`` of tile ``k``. ASAP7 scan
flops have only an inverted output, so every chain inverts an odd or even
number of times, and the shift simulation reads the polarity from the netlist.

Tile schedule
-------------

The tile works in an eight-cycle frame, and its units are shared within the
frame. The fused two-term unit and the adder are busy at least four cycles in
eight and run on the free clock. Every other register group is clock-gated by
its load enable, and each of the 32 matrix elements has its own gate decoded
from ``mat_we``, ``mat_bank`` and ``mat_index``. The derivatives run on two
F20 lanes, one for each screen axis, because a single lane would have to fit
a fused subtract and a multiply into four stages between the coefficients'
arrival and the output register.

Cycle 0 below is the cycle in which ``pix_valid`` is high at the port, and
"end of" marks the edge at which a register is loaded.

==========================================  ===============
Step                                        Tile cycle
==========================================  ===============
pixel and epoch input register              end of 0
matrix and pixel operands                   1 to 8
``tcu_fma2`` issues (q, s, t, r rows)       2 to 9
``tcu_fadd`` issues                         7, 9, 11, 13
q', s', t', r'                              10, 12, 14, 16
``tcu_recip`` issue and result              14, 18
``tcu_fmul`` issues for u, v, w             19, 20, 21
u, v, w and their F20 copies                end of 22 to 24
``coef_data`` and the F20 copy of 1/q'      end of 25
derivative issues (both lanes)              27, 28, 29
derivatives out                             33, 34, 35
output register, ``res_valid``              end of 35, 36
==========================================  ===============

Arithmetic latencies are four cycles for ``tcu_fma2``, ``tcu_recip`` and
``tcu_f20_fms``, three for ``tcu_fadd`` and ``tcu_fmul``, and two for
``tcu_f20_mul``. Every pipeline register of an arithmetic unit is named
``stage<N>_<what>``, and the stage-balance script groups the routed tile's
timing endpoints by unit instance and stage number.

Sizing
------

The trial synthesis (flat, LVT at SS, tiles as black boxes at the top) gave
the counts below. The tile came out at 32,426 cells against the 28,000
planned, so the planned tile size is corrected to about 32,400 cells. Most of
the difference is the second F20 derivative lane (about 2,500 cells), which
the tile timing contract needs. The top's own logic held 28,547 cells
against 19,000 planned, and its planned size is corrected below.

=======  ===============  ================  ===================
TILES    Cells in all     Off 470,000       Quads per 8 cycles
=======  ===============  ================  ===================
12       417,659          -11.1%            3
14       482,511          +2.7%             3.5
16       547,363          +16.5%            4
=======  ===============  ================  ===================

Fourteen tiles would come nearest the planned 470,000 cells, but they take
3.5 quads per eight cycles, 875 input beats per 1000 cycles, against the
specification's throughput of one quad per two input beats (1000 per 1000).
We keep ``TILES`` at 16, which meets the throughput at 547,363 cells, and
neither pad nor cut the design to move the count.

Top logic size
~~~~~~~~~~~~~~

The top synthesis of the RTL after the freeze, with the collector change
listed under "RTL freeze", gives 31,942 cells for the top's own logic: 28,486
in ``tcu_top`` and 3,456 in the sixteen record links (``tcu_record_or``). This
is the netlist that ``top-route-6`` synthesized and ``top-route-8`` placed
again. The planned size of the top's own logic is corrected to about 32,000
cells. The gradient unit takes more than half of them, most of those in its
fused two-term unit with its two Booth arrays. With the tile at 32,622 cells
(``tile-route-4``), sixteen tiles and the top come to 553,894 cells, 17.8%
over the planned 470,000.

The cells of that netlist were split by unit as follows. A register counts
with the unit in its instance name (``u_gradient``, ``u_dispatch``,
``u_collect``, ``u_ring``, ``u_matrix``) or with the unit whose gated clock it
takes. Synthesis names some registers after the top-level wire they drive
(``pix_data``, ``shadow``), and these count with the unit that drives that
wire. A gate counts with the unit of the registers, macro pins and ports that
its output reaches through other gates, and with the unit that takes most of
them where they differ. A synthesis of ``tcu_gradient`` alone with the same
script gives 16,816 cells and 1,273 flops, within 0.6% of its row.

=================================================  ======  =====
Unit                                               Cells   Flops
=================================================  ======  =====
Gradient unit (``u_gradient``)                     16,782  1,266
Within it, the fused two-term unit (``u_fma2``)    11,658  412
Within it, the adder (``u_fadd``)                  1,979   140
Dispatch buses and tag delay line                  3,473   1,277
Collector's column registers                       2,778   991
Record links (``tcu_record_or``)                   3,456   0
Matrix (``u_matrix``)                              3,049   1,080
Ring node (``u_ring``)                             833     577
Input, credit, slots, fetch, resets, scan outputs  1,571   578
Total                                              31,942  5,769
=================================================  ======  =====

Floorplan
---------

The die is a control band along the north edge above a four by four array of
tiles. The band holds the top's own logic and both banks: the input interface
and the ring node at its west end, the gradient unit and the banks in the
middle, and the collector near the east end. The 40 x 40 um keep-out for the
shader engine's thermal sensor takes the band's east end, through M7, so the
tile array stays regular.

Tile size
~~~~~~~~~

The tile synthesis gives 32,622 cells (``tile-route-4``), against 28,000
planned, mostly from the second derivative lane. With scan flops the cell area
is 4,550 um2 (``make floorplan-tile``), and at the starting utilization of 58%
the core needs about 7,844 um2. The tile is made wider than tall, so that its
north edge holds the 97 um pin span and four tile widths come near four tile
heights and the band. The specification holds every hardened outline within
1.2:1, which at this area allows a tile of at most about 99.4 um across. The
core is set 14.6 um wider than tall (``width_over_height`` in the tile's flow
settings), which gives a core of 96.228 x 81.540 um and, with the 1.08 um
margin, a tile of 98.388 x 83.700 um (1.18:1).

The die follows from the tile. Tile pitches are a tile and an 11.7 um channel
rounded up to the 0.432 x 0.192 um placement grid, 110.160 um across and
95.424 um up. Across the die, the west margin of 15 um (15.120 um on the
grid), four columns and the east margin of 15 um give 459.216 um. Up the die,
the south margin of 10 um (10.176 um on the grid), four rows, the channel
under the band and the 57 um band give 449.010 um after rounding up to rows.
The die is 1.02:1 and 206,193 um2, within the top's die-area goal of 207,000
um2, and the tile's 8,235 um2 is within its goal of 8,240 um2.

The tile's signal pins lie on its north edge within the western 97 um on M5
(563 pins, about 0.17 um apart on M5 tracks), and its clock pin is in the
middle of that edge. M5 runs across the edge, so the top's router reaches each
pin along its own layer. Pins on M4 and M6, which run along the edge, had no
access point from the top. The global router gives a tile about 7 M7 tracks
per um, so a column's 546 trunk wires need some 80 um of the edge: over 60 um
the top's global route overflowed inside the tiles.

Array and band
~~~~~~~~~~~~~~

* Column 0 holds the even tiles of pairs 0 to 3 from north to south, column 1
  their odd tiles, and columns 2 and 3 the same for pairs 4 to 7.
* Channels are asked at 11.7 um. Rounding the pitches up to the grid makes
  them 11.772 um between columns and 11.724 um between rows, within the 12 um
  limit, and the channel under the band stays at 11.7 um.
* The band is 57 um tall, and 17 um of it lie below the keep-out for the
  east-west wiring to the collector and the east pins.
* The banks are not turned. One is placed R0 and one MY, so that their M4
  pin edges face the read and write registers between them.
* Each column is fed by a vertical M7 trunk over its tiles, and the top routes
  over the tiles on M7 only. Every tile is placed R0, so a shared input bus
  meets each tile of its column at the same x.
* A column returns one record bus. The OR of each tile's record with the
  column's records from further south is a small module placed in the channel
  above that tile, so over any row there are 216 record wires and the column's
  input buses, 546 wires in all. Each column's record is registered at the
  foot of the band above its column, and the collector ORs those registers'
  columns 0 and 2 into pixel A and 1 and 3 into pixel B on the way to the
  ``tex_data`` pins.
* The eastern column's pins reach under the keep-out's x range. Its trunk
  leaves the band through the 17 um strip below the keep-out.

Pins
~~~~

==========  =====================================================  ===========
Edge        Ports                                                  Layers
==========  =====================================================  ===========
west        clocks, resets, ``in_*``, ``ring_in_*``                M4, M6
east        ``tex_*``, ``ring_out_*``, below the keep-out and      M4, M6
            beside the first tile row
north       ``scan_en``, the top's chains (``scan_in`` and         M5
            ``scan_out`` 0 to 7), west of the keep-out
south       the tiles' chains (``scan_in`` and ``scan_out``        M5
            8 to 135), each tile's eight under its own column
==========  =====================================================  ===========

Power
-----

Tiles route M1 to M6 and have their supply pins on M6. The top carries M1
and M2 rails in the band and channels, M5 and M6 straps there, M7 straps over
the whole die but the keep-out, and M8 and M9 straps of 1.6 um at 10.8 um over
the whole die. The tiles' M6 pins take vias from M7, and the banks' M4 pins
from M5.

The static drop limit of 3% is shared, 0.75% inside a tile and 2.25% at the
top, because the drops add and the top's thin M9 dominates. The top is fed at
bumps: each rail has a bump every 50 um in x and y on a 16 um pad, VDD at
(25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 50 + 50j) um, and every M9
strap of the bump's net that passes under its pad takes a source point at the
pad's centre line. Each bank counts as 4 mW.

Reference model
---------------

The reference model in ``model/`` is plain Python 3.11 on raw bit patterns.
``tcu_arith.py`` holds the operations of "Number formats", computed exactly on
integers and rounded once, and ``tcu_model.py`` applies them to whole beats: it
returns a primitive's coefficient word and coefficient bus and the two pixel
records of a quad beat, and packs and unpacks output beats. Note that the
reciprocal rule is not exact at powers of two, so ``recip(1.0)`` is
``32'h3F7FFFC0`` (1 - 2^-18).

``python3 model/tcu_arith.py --self-test`` checks the operations against known
values. ``python3 model/gen_arith.py`` and ``python3 model/gen_cases.py`` write
the case files into ``tests/cases/`` from fixed seeds, and with ``--check`` they
compare the committed files with what they would write and exit with 1 on a
difference.

========================  ==========  ==================================================
File                      Lines       Line contents
========================  ==========  ==================================================
``arith_fma2.hex``        2,000       a b c d result
``arith_fadd.hex``        2,000       a b result
``arith_fmul.hex``        2,000       a b result
``arith_recip.hex``       2,000       q result
``arith_cvt20.hex``       2,000       x result (F20)
``arith_f20_fms.hex``     2,000       a b c result, all F20
``arith_f20_mul.hex``     2,000       a b result, all F20
``pool_matrices.hex``     64          element ``4 * row + column`` of matrix m at line 16m + element
``pool_gradients.hex``    64          gradient beat of primitive j at line j
``pool_beats.hex``        1,024       quad beat b of primitive j at line 16j + b
``pool_coef.hex``         256         coefficient bus of matrix m and primitive j at line 64m + j
``pool_records.hex``      4,096       {pixel B record, pixel A record} of matrix m, primitive j
                                      and beat b at line 1024m + 16j + b
========================  ==========  ==================================================

In the ``arith_`` files the fields are hex separated by one space, 8 digits for
FP32 and 5 for F20, and the first line is a comment starting with ``#`` that a
testbench must skip. The ``pool_`` files hold one hex value a line (8, 64, 64,
40 and 108 digits) under a first line starting with ``//``, which
``$readmemh`` accepts. Line numbers above count values and leave that first
line out. Matrix 0 is a projective texture matrix and matrix 1 the identity.
Primitives 7, 19, 28, 37, 46 and 55 carry special values, in order: q' exactly
zero, q' negative, overflow and flush, NaN and infinity inputs, subnormal
inputs, and rows that cancel exactly.
Primitives 3, 24, 31, 42, 51 and 60 are aimed at rounding corners that
random values seldom reach: an exact F20 tie of 1/q', a sticky bit that only
the lowest bit of the smaller product sets, and products that cancel down to
the last bit of the window. Their gradient beats carry the same sticky case
for the gradient unit under matrices 2 and 3.

RTL freeze
----------

The RTL is frozen at commit 12bb759, after the last changes that the layout
runs called for: the column record OR links, the tile's matrix port
register and the tiles' scan outputs held low outside shift mode. From here
an RTL change needs a reason from a report, a review or a failing test, and
its record names it.

Changes after the freeze:

* The collector's record register moved back across the ORs between
  columns, to one register a column at the foot of the band (864 flops in
  place of 432). Reason: the top's sign-off on top-route-5 read setup
  -100.8 ps at SS on 94 paths from the far tile rows through the column's
  links and then up to 220 um across the band into the ``tex_data``
  registers. The ports see the same values in the same cycles, so the
  latency stays 40 cycles; the bench, its coverage and the design check
  passed on the changed RTL (``signoff run --only design,bench,coverage``).

The outlines below are those of the current flow. The tile's comes from its
floorplan stage (``make floorplan-tile``). The top's comes from the arithmetic
of its floorplan script on that tile, as derived under "Tile size", and not
yet from a floorplan run. The floorplan check (``make check-floorplan-tile``)
fails an outline over 1.2:1.

==========  ==========  ==========  ===============  ======
Level       Width       Height      Area             Aspect
==========  ==========  ==========  ===============  ======
tcu_top     459.216 um  449.010 um  206,192.6 um2    1.02:1
tcu_tile    98.388 um   83.700 um   8,235.1 um2      1.18:1
==========  ==========  ==========  ===============  ======
