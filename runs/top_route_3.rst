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
