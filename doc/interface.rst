Cofferdam-TCU interface
=======================

This note fixes what ``tcu_top`` shows at its ports and in its main registers,
cycle by cycle. The beat and ring layouts, the arithmetic and the rules of the
sections Input framing, Credits, Pair rotation, Slots and banks, and Matrix
ring and swap are those of the Cofferdam-TCU specification and are not
repeated here. Where this note is more exact, it is the reference for
verification.

A cycle is a period of ``clk`` and is named by the rising edge that ends it.
A signal is "high in cycle n" when it is high at that edge, and a register
loaded at edge n shows its new value in cycle n + 1. Ring cycles are counted
the same way on ``ring_clk``.

Ports
-----

==================  =====  =====  ==========  ==========================================================
Port                Dir    Width  Clock       Meaning
==================  =====  =====  ==========  ==========================================================
``clk``             in     1                  core clock, 943 ps or slower
``ring_clk``        in     1                  ring clock, 4 ns or slower, asynchronous to ``clk`` at any ratio
``rst_n``           in     1      async       core reset, active low
``ring_rst_n``      in     1      async       ring reset, active low
``in_valid``        in     1      clk         a beat is offered
``in_ready``        out    1      clk         the beat offered in this cycle is taken (register output)
``in_first``        in     1      clk         gradient beat
``in_last``         in     1      clk         last beat of the primitive
``in_data``         in     256    clk         gradient or quad beat
``tex_valid``       out    1      clk         output beat (register output)
``tex_data``        out    480    clk         two pixel records and the tag, zero while ``tex_valid`` is low
``tex_credit``      in     1      clk         one credit returned in this cycle
``ring_in_valid``   in     1      ring_clk    ring beat
``ring_in_data``    in     44     ring_clk    value, element, commit, reject, hop count
``ring_out_valid``  out    1      ring_clk    forwarded ring beat (register output)
``ring_out_data``   out    44     ring_clk    zero while ``ring_out_valid`` is low
``scan_en``         in     1                  scan shift, also the test enable of every clock gate
``scan_in``         in     136                bits 0 to 7 top chains (7 on ``ring_clk``), bit 8 + 8k + j chain j of tile k
``scan_out``        out    136                as ``scan_in``, with bits 0 to 7 at 0 until the chains are stitched
==================  =====  =====  ==========  ==========================================================

Every output is driven by a register, except ``tex_data[431:0]``, each bit the
OR of two column registers, and ``scan_out[135:8]``, each a tile's chain
output ANDed with ``scan_en``. ``scan_in`` and ``scan_out`` bits of
tiles that are not built (``TILES`` of 12 or 14) are unused and read 0.

Quad timing
-----------

The quad's first beat is accepted in cycle 0 and goes to pair p, its second
beat goes to pair p + 1 (modulo the number of pairs).

=====  ============================================  ========================================================
Cycle  Register or port                              Content
=====  ============================================  ========================================================
0      ``in_valid``, ``in_ready``                    first beat accepted, two credits taken
1      input register                                first beat, while the second beat is accepted on the port
2      ``pix_valid`` of tiles 2p and 2p + 1          first beat in the tiles (tile cycle n = 2)
2      column pixel and epoch registers              pixel A in the even column, pixel B in the odd column
3      the same for pair p + 1                       second beat
24     bank ``ce_in``, ``addr_in``                   read of the slot's word for the first beat (25 for the second)
25     bank ``rd_out``                               coefficient word
26     coefficient word register                     word of the first beat
27     column coefficient registers                  F20 coefficients, sampled by the tiles (n + 25)
38     tile ``res_valid``, ``res_data``              records of the first beat (n + 36)
39     ``tex_valid``, ``tex_data``                   first output beat
40     ``tex_valid``, ``tex_data``                   second output beat
=====  ============================================  ========================================================

Every quad sees these offsets. The quad sequence number in ``tex_data``
counts quads whose second output beat has left since ``rst_n``, so both beats
of a quad carry the same number. The last-quad bit of the first beat is taken
from the second beat's ``in_last`` when that beat is in the input register.

The interpolator must offer the second beat in cycle 1. If it does not,
``in_ready`` stays high and the second beat is taken when it comes. It then
goes to pair p + 1, leaves 39 cycles after its own acceptance, and the first
beat's last-quad bit reads 0.

Primitive timing
----------------

A gradient beat that opens a primitive with quads is accepted in cycle g.

================  ==========================================================================
Cycle             Event
================  ==========================================================================
g                 slot allocated and a pending swap taken
g                 operands of issue 1 captured
g + 1             issue 1 at ``tcu_fma2``, and the earliest first beat of a quad
g + 1             active matrix and epoch change at the end of the cycle if the swap was taken in g
g + 1 to g + 16   issues 1 to 16, issue j forming half (j - 1) mod 2 of word (j - 1) / 2
g + 2k + 9        word k of the coefficient word staged (k = 0 to 7)
g + 15            last cycle in which the gradient unit holds ``in_ready`` low
g + 16            earliest next gradient beat, and the gradient unit is idle (a pending swap can be taken)
g + 24            bank write to bank (slot bit 0) at ``addr_in`` (slot bits 6:1)
================  ==========================================================================

Word k holds ``W[k]`` in bits 32k + 31 to 32k. A gradient beat with
``in_last`` high opens a primitive without quads. It takes no slot, starts no
issue and leaves the 16-cycle interval as it was, but it can take a pending
swap.

in_ready
--------

``in_ready`` for cycle x + 1 is decided in cycle x from the state after the
beat accepted in cycle x.

======================  ====================================================================
Next beat expected      ``in_ready`` in cycle x + 1 is high when
======================  ====================================================================
gradient                a matrix is held or the swap was taken in cycle x - 1, no gradient
                        beat with quads was accepted in cycles x - 14 to x, and fewer than
                        128 slots are held after the release of cycle x
quad first beat         the credit count in cycle x is 2 or more, the pair in turn is free in
                        cycle x + 1 and the pair after it is free in cycle x + 2
quad second beat        always
======================  ====================================================================

``in_ready`` is low from the cycle in which the core enters reset (Resets,
below) and stays low until the core holds a matrix. A pair is free in a cycle
when it has taken no beat in the seven cycles before. The credit count in
cycle x does not include a credit returned in cycle x.

Credits
-------

The count is a register, 64 after ``rst_n``. At the end of every cycle it
becomes

``count' = (count == 64 ? 64 : count + tex_credit) - 2 * take``

where ``take`` is 1 when a quad's first beat is accepted in the cycle. A
credit returned in the cycle of a take is counted (net minus one). A credit
returned while the count is 64 is dropped, also in a cycle with a take, which
leaves 62. ``tex_credit`` is ignored while the core is in reset, and the
count is held at 64.

Pairs and tile ports
--------------------

With P = ``TILES`` / 2 pairs, the turn starts at pair 0 after ``rst_n`` and
moves one pair for each quad beat accepted. Discarded beats and gradient beats
do not move it. Pair p is tiles 2p (pixel A) and 2p + 1 (pixel B). The first
ceil(P / 2) pairs are the western pairs.

========  ==================  ==================  ====================  ====================
TILES     Column 0 (even)     Column 1 (odd)      Column 2 (even)       Column 3 (odd)
========  ==================  ==================  ====================  ====================
16        0, 2, 4, 6          1, 3, 5, 7          8, 10, 12, 14         9, 11, 13, 15
14        0, 2, 4, 6          1, 3, 5, 7          8, 10, 12             9, 11, 13
12        0, 2, 4             1, 3, 5             6, 8, 10              7, 9, 11
========  ==================  ==================  ====================  ====================

=========================================  ===============================================================
Tile port                                  Driven by
=========================================  ===============================================================
``rst_n``                                  the tile's own register in the reset pipeline
``pix_valid``                              the tile's own register, high in c + 2 for a beat accepted in c
``pix_data``, ``pix_epoch``                the column's registers, loaded in c + 1 for beats of its pairs
``coef_data``                              the column's register, loaded in c + 26 for beats of its pairs
``mat_we``, ``mat_bank``, ``mat_index``,   the column's registers, written during a matrix load
``mat_data``
``scan_en``, ``scan_in``                   the ports
=========================================  ===============================================================

The column registers hold their value between loads. A tile samples them
only in the cycles that its contract names. Every tile result passes through
its column's OR chain and its column's register at the foot of the band,
then the OR of its parity (columns 0 and 2 to pixel A, columns 1 and 3 to
pixel B) on the way to the ``tex_data`` pins. ``tex_valid`` is taken from
the tag line, which holds a valid bit for every beat up to the output
register, loaded in the same cycle as the column registers. The tiles'
``res_valid`` is high in the same cycle by the tile contract and is not
read by the top.

Tile contract
-------------

The tile timing contract of the specification holds at every tile's own
pins, and the top's benches cannot see those pins, so the tile has a bench of
its own. Here a pixel with ``pix_valid`` high in cycle n is in tile cycle t
in cycle n + t, as long as the tile's ``rst_n`` is high in cycles n to
n + t - 1. A pixel that meets a cycle with ``rst_n`` low leaves the tile
without a result. No port of the tile takes a transfer while the tile is in
reset.

=========================================  =========================================================================
Port                                       Rule
=========================================  =========================================================================
``res_valid``                              high in exactly the cycles in which a pixel is in tile cycle 36, once
                                           ``rst_n`` has been low
``res_data``                               the pixel's record while ``res_valid`` is high, and zero while it is low,
                                           except in the cycle after the first cycle of a reset, which can still
                                           carry the record whose ``res_valid`` the reset cancelled
``mat_we``                                 high in cycle m with ``rst_n`` high in m writes ``mat_data`` into element
                                           ``mat_index`` of bank ``mat_bank`` at the end of cycle m + 1. With
                                           ``rst_n`` low in m it writes nothing
``mat_bank``, ``mat_index``, ``mat_data``  ignored while ``mat_we`` is low, so they may hold any value then
``pix_data``, ``pix_epoch``                sampled in tile cycle 0 only
``coef_data``                              sampled in tile cycle 25 only
=========================================  =========================================================================

Clock gates
~~~~~~~~~~~

Every register group of the tile except the fused two-term unit and the adder
sits behind a clock gate. With ``scan_en`` low, each gate's enable is high in
exactly the cycles in which a pixel is in one of the tile cycles below, and
low in every other cycle, so no group loads while no pixel is in its unit.
The cycles follow from the tile schedule and the unit latencies of the
specification. The first half of a row leaves the multiply-add one cycle
before the adder issue that takes it, so the first-half register loads in
cycles 6, 8, 10 and 12.

====================================================  ==============  ===================================
Gate                                                  Tile cycles     Register group
====================================================  ==============  ===================================
``u_pixel_gate``                                      0               pixel and epoch
``u_transform.u_operand_gate``                        1 to 8          operands of issues 2 to 9
``u_transform.u_low_gate``                            6, 8, 10, 12    first half of a row
``u_reciprocal.u_capture_gate``                       10              q'
``u_reciprocal.u_run_gate``                           14 to 17        reciprocal pipeline
``u_reciprocal.u_load_gate``                          18              1/q'
``u_project.g_row[0..2].u_gate``                      12, 14, 16      s', t', r'
``u_project.u_run_gate``                              19 to 23        multiplier pipeline
``u_project.g_coord[0..2].u_coord_gate``              22, 23, 24      u, v, w and their F20 copies
``u_coef_gate``, ``u_reciprocal.u_narrow_gate``       25              coefficients, F20 copy of 1/q'
``u_derivative.u_operand_gate``                       26 to 28        lane operands of issues 27 to 29
``u_derivative.g_lane[a].g_hold[0..1].u_gate``        33, 34          first two results of each lane
====================================================  ==============  ===================================

The gate of element e in bank b is open in cycle m + 1 exactly when
``mat_we`` is high in cycle m with ``rst_n`` high, ``mat_bank`` = b and
``mat_index`` = e.

Slots and banks
---------------

The k-th primitive with quads after ``rst_n`` gets slot k mod 128. A slot is
held from the cycle its gradient beat is accepted up to the cycle in which
the second output beat of its last quad has ``tex_valid`` high, and is free
from the next cycle. Slots are released in the order they are taken.

The gradient unit writes only in cycle g + 24, and beats read in c + 24 and
c + 25. The specification shows that a read and a write never meet in one
bank. If they did, the write would take place and the beat would read the
old contents of the written address.

Matrix
------

Ring node
~~~~~~~~~

Each beat is judged in the ring cycle in which it arrives, against the lock
and the marks as they stand at the start of that cycle, by the table of the
specification. A consumed beat changes the shadow, the marks and the lock at
the end of that cycle. Forwarded beats leave in the next ring cycle.

===========  =========  ==========  ====================================================
Node state   Shadow     Request     Leaves the state when
===========  =========  ==========  ====================================================
unlocked     written    low         a commit beat is consumed (to request)
request      locked     high        the synchronized acknowledgement is seen high
release      locked     low         the synchronized acknowledgement is seen low
===========  =========  ==========  ====================================================

A hop-0 beat with reject clear that arrives in the request or release state
is forwarded with reject set and its element is marked. This covers commit
beats, so a commit that meets a swap in progress is rejected and must be
retried. Beats with reject set, or with a hop count above 0, pass as in the
specification in every state.

Core
~~~~

The request is synchronized into ``clk`` (two registers) and the
acknowledgement into ``ring_clk`` (two registers).

==============  ================================================================================
Core state      Behaviour
==============  ================================================================================
idle            waits for the request seen high with the settle count at 0, then copies the
                shadow into the core copy at the end of that cycle (cycle x)
load            cycles x + 1 to x + 16 load the mat registers, so ``mat_we`` is high in cycles
                x + 2 to x + 17, element i in cycle x + 2 + i, into bank not(epoch)
ready           from cycle x + 17, waits for the swap
acknowledge     raises the acknowledgement and waits for the request seen low, then lowers it
==============  ================================================================================

In the load and ready states the core returns to idle if it sees the request
low in any cycle. It then keeps its active matrix and epoch, and bank writes
already made stay in the spare bank, which no pixel reads.

The swap is taken in the first cycle s of the ready state in which

* a matrix is held and a gradient beat that opens a primitive (with or
  without quads) is accepted, with the gradient unit idle (Primitive timing), or
* no matrix is held, in which case s = x + 17.

The active matrix, the epoch and the held flag change at the end of cycle
s + 1, and the acknowledgement is high from cycle s + 2. Quad beats accepted
from s + 1 on carry the new epoch. Issues 1 and 2 of a primitive that swaps
take their matrix operands from the core copy. After a first swap without a
matrix, ``in_ready`` can be high from cycle x + 19.

The settle count is 8 after each swap (from cycle s + 2) and 15 after
``rst_n``, and counts down once a cycle. The shadow is copied only with the
count at 0, so the spare bank is written at the earliest 12 cycles after the
swapping gradient beat, after the last pixel of the old epoch has read its
bank in cycle s + 9 at the latest.

Resets
------

Both resets are asynchronous at the pin and pass two synchronizing registers.
If ``rst_n`` is first low in cycle k and first high again in cycle m, the
core reset register is high in cycles k + 3 to m + 2 and every register with
a reset is loaded with its reset value at those edges. The tiles' ``rst_n``
registers follow the same cycles. If ``ring_rst_n`` is first low in ring cycle
k and first high in ring cycle m, the ring node is in reset in ring cycles
k + 2 to m + 1.

=====================  ============================================  ============================================
Reset                  Clears                                        Keeps
=====================  ============================================  ============================================
``rst_n`` alone        expected beat (gradient), ``in_ready``,       shadow, lock, request and marks of the ring
                       credits (64), pair turn and busy counts,      node, bank contents, tile matrix banks,
                       slots (next 0, none held), gradient unit,     core copy and active matrix (unused until
                       tag line, tiles, sequence number (0), core    the next swap)
                       matrix state (idle, no matrix, epoch 0),
                       acknowledgement, ``tex_valid``
``ring_rst_n`` alone   lock, request, marks, ``ring_out_valid``      shadow contents, everything on ``clk``
                       and ``ring_out_data``
both                   all of the above                              shadow contents, bank contents
=====================  ============================================  ============================================

==================  ==========================  ============================  ==================================
Reset               Minimum length              Other clock                   Note
==================  ==========================  ============================  ==================================
``rst_n``           8 ``clk`` cycles            need not run                  ``clk`` must run
``ring_rst_n``      8 ``ring_clk`` cycles and   ``clk`` must run              ``ring_clk`` must run
                    8 ``clk`` cycles
both                8 cycles of each clock      both run                      may start and end in any order
==================  ==========================  ============================  ==================================

At power-up, ``rst_n`` is released only after ``ring_rst_n`` has been low for
its minimum length with ``ring_clk`` running. ``rst_n`` alone is allowed once
the ring node has been reset.

``ring_rst_n`` needs 8 ``clk`` cycles because the core must see the request
low and lower the acknowledgement while the ring node is still in reset.
Otherwise a commit that follows the reset could meet a stale acknowledgement.

Handshakes during and after a reset:

* ``in_ready`` is low from cycle k + 3, the cycle in which the core reset
  register rises, to at least m + 3. Beats accepted in cycles k to k + 2 are
  dropped with every quad in flight. No beat is accepted while the core is
  in reset.
* ``mat_we`` is low at every tile from cycle k + 4 to m + 3. It can still be
  high in cycle k + 3, when the tiles' ``rst_n`` is already low, and the
  tiles drop that write (Tile contract, above). A load that the reset cuts
  therefore writes no element for a ``mat_we`` after cycle k + 2.
* ``tex_valid`` and ``tex_data`` are 0 from cycle k + 4 until the first quad
  accepted after the reset leaves. Output beats of cycles k to k + 3 belong
  to quads that the reset drops. A half-sent quad is not completed. The
  texture address unit must be reset with ``rst_n``.
* ``tex_credit`` is ignored in cycles k + 3 to m + 2.
* A core reset lowers the acknowledgement. If the request is still high when
  the core leaves reset (a commit not yet released by the ring node, swapped
  before the reset or not), the core takes it as a new commit once the settle
  count is 0 and swaps it in without a gradient beat. With the request high
  throughout, ``in_ready`` is high at the earliest in cycle m + 37.
  Otherwise ``in_ready`` stays low until the next commit has been swapped in.
  The core copies the shadow only while it sees the request high, and the
  shadow is locked whenever the request is high.
* Ring beats in ring cycles k + 2 to m + 1 of ``ring_rst_n`` are dropped:
  neither forwarded nor consumed. ``ring_out_valid`` is low in ring cycles
  k + 3 to m + 2. The first beat in ring cycle m + 2 is judged against an
  unlocked node without marks, so a hop-0 beat with reject clear is
  consumed. The ring master must be reset with the ring.
* A ring reset lowers the request. A core that is loading or ready abandons
  the load and keeps its matrix. A core that has swapped lowers the
  acknowledgement.

Registers
---------

============================  ================  =====  ==============  =========================================
Register                      Unit              Width  Reset           Meaning
============================  ================  =====  ==============  =========================================
``in_ready``                  ``u_input``       1      0               the port
``expect_q``                  ``u_input``       2      gradient        next beat expected
``count_q``                   ``u_credit``      7      64              credits held
``turn_q``                    ``u_dispatch``    P      pair 0          next pair, one-hot
``busy_q[p]``                 ``u_dispatch``    3      0               7 after a beat, then counts to 0 (free)
``next_slot_q``               ``u_slots``       7      0               slot of the next primitive with quads
``held_q``                    ``u_slots``       8      0               slots held
``busy_q``, ``step_q``        ``u_gradient``    1, 4   0, 0            issue sequence
``state_q``, ``index_q``      ``u_matrix``      2, 4   idle, 0         core handshake state, load element
``settle_q``                  ``u_matrix``      4      15              cycles before the next shadow copy
``held_q``                    ``u_matrix``      1      0               a matrix is held
``epoch``                     ``u_matrix``      1      0               bank of the active matrix in the tiles
``acknowledge``               ``u_matrix``      1      0               acknowledgement to the ring node
``locked_q``, ``request``     ``u_ring``        1, 1   0, 0            node state
``mark_q``                    ``u_ring``        16     0               elements rejected while locked
``sequence_q``                ``u_collect``     39     0               quad sequence number
``shadow``, ``copy_q``,       ``u_ring``,       512    none            matrices, element e in bits 32e + 31 to
``active``                    ``u_matrix``                             32e
============================  ================  =====  ==============  =========================================

Where requests meet
-------------------

=========================================================  ======================================================================
Requests                                                   Outcome
=========================================================  ======================================================================
bank read and write, same bank                             never meet (specification), and the write would win
commit beat and a swap in progress                         the shadow is locked, so the commit is rejected and marked
commit beat, other elements marked                         rejected without a mark, not written
ring beat at the edge that unlocks                         judged as locked
credit return and take, same cycle                         both counted
credit return at 64                                        dropped
gradient swap and load still running                       no swap until the load is done, and the beat is not held up
request falls during load or ready                         load abandoned, matrix and epoch kept
request seen low and a swapping gradient beat, same cycle  no swap, the load is abandoned and the primitive keeps the active matrix
``rst_n`` and an accepted beat                             beats of cycles k to k + 2 are dropped
``rst_n`` and a commit                                     a still-raised request is taken again after the reset
``ring_rst_n`` and a ring beat                             dropped in ring cycles k + 2 to m + 1
=========================================================  ======================================================================
