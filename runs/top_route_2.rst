top_route_2
===========

Global routing of ``tcu_top`` on the tile's M5 pin row, with the records
ORed by column in the channels (``tcu_record_or``) and every tile R0. The
figures are the global router's overflow before any extra iteration
(``GRT_ITERATIONS=0``), from placement, so that pin rows can be compared
quickly.

================================  ============  ============  ============
Figure                            60 um row     72 um row     97 um row
================================  ============  ============  ============
Tile abstract                     tile's own    stand-in      stand-in
M2 overflow                       29,559        18,625        see below
M3 overflow                       105,655       71,739
M5 overflow                       114,191       102,911
M7 overflow                       5,219         2,979
Total overflow                    275,796       205,432
M7 usage                          24.2%         27.8%
================================  ============  ============  ============

The congestion picture of the 60 um run (``5_1_groute_probe_congestion.png``
under the top's build folder) shows vertical overflow inside the tiles of
rows 0 to 2 only, over the x range of their pins, and none over row 3, which
no trunk crosses. Each listed gcell over a tile has a vertical capacity of 4
and a demand of 5 to 7, and its nets are column record bits and the column's
shared input buses. Over a tile only M7 is free, and the global router gives
it about 7 tracks per um, while a column carries 546 wires over rows 0 to 2.
Over 60 um that is 9.1 a um. Widening the row to 72 um cut the overflow by a
quarter, which fits that cause. The tile's pins now spread over 97 um (5.6
wires a um), and the eastern column's trunk leaves the band below the
keep-out.

The run on the clock-tree database with 60 um pins and 30 extra iterations
was stopped at iteration 15 after 25 minutes, once the pin row was changed.

The clock tree of the same placement put the registers between 632 and
764 ps at SS (131 ps of spread) with or without ``-balance_levels``, and
hold repair with the kit's hold cells added about 3,700 cells instead of
10,148 (56,695 instances, hold +3.0 ps). Setup after the tree read -43.8 ps,
from ``tex_credit`` on the east edge to the credit counter in the west of the
band, whose registers sit on an early leaf.
