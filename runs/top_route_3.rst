top_route_3
===========

The top on the signed-off tile's own views (pins over 97 um), from placement
to global route, with 11.8 um channels (die 464.4 x 445.2 um). Overflow is
the global router's before any extra iteration, from placement, as in
``top_route_2.rst``.

Cells between the columns
-------------------------

The first placement on the hardened tile read 145,743 of overflow, and the
congestion picture put almost all of it across the whole first tile row, as
horizontal overflow inside the tiles. The nets listed there were repeater
nets and shared input buses, and 3,811 cells sat in the channels between the
columns: 1,642 repeaters, 432 ``tex_data`` registers and some 180 column
bus registers. The band's wiring ran sideways over the tiles to reach them.
The floorplan now puts placement blockages on the stretches of those
channels beside the tiles and removes their row pieces, so that no tap or
legalized cell stays there. The legalizer may move a cell up to 100 um to
leave them (``DPL-0036`` at its default reach).

======================  ===========  ===========
Overflow by layer       before       after
======================  ===========  ===========
M2                      49,222       6,291
M3                      23,027       17,454
M4                      15,562       6,183
M5                      30,323       24,411
M6                      23,722       6,092
M7                      3,887        4,590
Total                   145,743      64,021
======================  ===========  ===========

What remained was mostly vertical, inside the tiles of rows 0 to 2, and the
nets listed there included 8,719 units on ``res_data``. Fenced to their
column only, 1,726 of the 3,456 record OR cells were placed in another row's
strip, 91 um from their tile on average, so a tile's record crossed the next
tile to reach them. Fences per tile made the placer diverge (``GPL-0304``),
so each OR cell is now set just above its tile's ``res_data`` pin and held
there through global placement; a column's record bit then runs straight up.

Clock tree
----------

Clock gates sized after the tree (to cure a 313 ps slew at an ICGx1 driving
its subtree's root) spread the registers from 131 ps to 286 ps at SS, so the
gates are now sized by their register count before the tree. On the
placement above, the registers spread over 76 ps at SS (663 to 739 ps) and
69 ps at FF, the tile pins over 16.6 ps, and hold repair needed about 3,000
cells with the kit's hold cells (hold +5.8 ps at FF).

Functional-mode scan outputs
----------------------------

After the tree, 54 of the tiles' 128 scan outputs missed setup in functional
mode by up to 116 ps::

    g_tile[1].u_tile/scan_out[4] (tcu_tile)   464.6 ps after the tile's clock pin
    wire20270, wire20269 (BUFx16f)            278.7 ps to the south edge
    scan_out[20]                              -90.6 ps against a 40% budget

A tile's clock-to-scan_out arc is about 465 ps at SS. The chains mean
nothing outside shift mode, so each tile's scan outputs now pass an AND with
``scan_en`` in the RTL, and functional mode holds them low.

Run on the frozen RTL
---------------------

The flow as committed at 1581454, from floorplan to global route, on the
frozen RTL and the signed-off tile's views (``make groute-top``,
``TOP_THREADS=8``).

==============================  ====================  ====================
Figure                          Placement             After the tree
==============================  ====================  ====================
Setup WNS at SS                 -30.8 ps              -69.1 ps
Setup TNS at SS                 -76 ps                -2,360 ps
Hold WNS at FF                  -76.6 ps (ideal)      -77.5 ps
Instances                       44,950                52,541
==============================  ====================  ====================

Global route overflow, before any extra iteration, was 110,351 on the
placement and 88,539 on the clock-tree database after its repair at global
route (M2 11,031, M3 29,922, M4 14,356, M5 19,651, M6 10,351, M7 3,228). The
vertical overflow is still inside the tiles of rows 0 to 2. The horizontal
overflow moved under the banks: 44,361 units at y = 370 to 380 um, at the top
of the first tile row and in the channel under the band, on the column
coefficient buses (``coef_data``), the records and their repeaters. The
coefficient registers sit in the middle of the band, next to the banks they
are read from, and the buses to the four columns fan out sideways there,
where the banks leave 10 um of band.

The tree placed the collector's ``tex_data`` registers at 918 ps at SS,
280 ps after the registers' mean (565 to 919 ps), and the worst setup paths
run from the far tiles into them and from the tiles to the scan outputs
(the latter are not paths in functional mode and are now set aside in the
flow). Hold repair stopped at -77.5 ps, on ``u_gradient`` registers.

The global route with 30 extra iterations was still at iteration 13 after
45 minutes when this record was written, so detailed routing did not start.

Column heads
------------

The column bus registers and their output inverters were then held at the
foot of the band above their first-row pins through global placement
(``fences.tcl``), on the same floorplan (``build/tcu_top_b``, the stages run
one by one).

==============================  ==============  ==============
Figure                          top-place-3     top-place-4
==============================  ==============  ==============
Setup WNS at SS, placement      -30.8 ps        +1.6 ps
Overflow, M2                    22,872          8,237
Overflow, M3                    30,625          24,332
Overflow, M4                    19,808          9,447
Overflow, M5                    20,775          20,683
Overflow, M6                    12,991          10,038
Overflow, M7                    3,280           2,656
Overflow, total                 110,351         75,393
Setup WNS on global routes      n/a             -12.6 ps
Setup WNS after the tree        -69.1 ps        -62.0 ps
Hold WNS after the tree         -77.5 ps        -153.8 ps
Register spread at SS           353 ps          371 ps
==============================  ==============  ==============

The horizontal overflow under the banks is gone. What is left is mostly
vertical, inside the tiles of rows 0 to 2. The tree still places the
collector's registers about 300 ps after the registers' mean (570.6 to
941.6 ps at SS), and hold repair stopped at its 30% cap with -153.8 ps.

Next steps
----------

* Balance the collector's registers into the tree, which also frees the
  hold repair. The clock path of ``tex_data[218]`` on ``top-cts-4`` shows
  where the time goes: the last register-side delay stage, set at the port
  buffer, drives the wire to the register tree's root buffer in the band
  (69.7 fF, 235.2 ps), and the level-4 branch buffer drives the wire to the
  collector's leaf buffer at the east end (78.6 fF, 316.0 ps). Both wires
  need repeaters. Moving the delay stages to the root buffer's end of the
  wire alone made it worse: one BUFx12f stage there added 301 ps (563.5 to
  864.3 ps), and the registers spread over 409 ps, so the flow keeps the
  stages at the port buffer until the root wire gets repeaters.
* Spread the vertical demand over the tiles: the trunks use M7 only, at
  about 7 tracks a um in the global router's count.
* Then route in detail, and ECO the last violations on the routed database.
