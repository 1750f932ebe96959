top_floorplan
=============

First floorplan, pin placement, macro placement and power grid of
``tcu_top`` (``make floorplan-top``), built on the stand-in tile abstract
from ``scripts/make_tile_stub.tcl`` and then on the first synthesized top.

Floorplan
---------

The script takes the tile size from the LEF and derives every other figure
from a few parameters: 10 um channels, a 57 um band, 15 um margins on the
west and east edges and 10 um on the south edge, and the 40 um keep-out.
Tile pitches are rounded up to a grid that keeps tiles on rows, sites and
the M5 tracks of their pins (0.432 um in x, 2.16 um in y), so no channel
comes out narrower than asked.

===========================  =============================================
Item                         Value
===========================  =============================================
Die                          381.024 x 430.110 um (0.164 mm2, 1.13:1)
Band                         57.0 um, 17.0 um of it below the keep-out
Tile (stand-in)              79.920 x 79.920 um
Channels                     10.368 um between columns, 10.800 um between
                             rows, 10.230 um between the array and the band
Banks                        ``u_bank_0.u_ram`` MY at (145.152, 382.320),
                             ``u_bank_1.u_ram`` R0 at (202.608, 382.320)
Register gap between banks   24.206 um, both pin edges facing it
Keep-out                     (341.024, 390.110) to the die's corner, M1 to M7
Utilization                  3,785 um2 of cells and taps in 56,100 um2 free
                             of macros and keep-out (6.7%), about 20% of the
                             band alone
===========================  =============================================

The banks sit against the north edge, so the 8.9 um below them stays free
for the east-west wiring to the collector. Rows under the keep-out are cut
by hand, since ``cut_rows`` ignores placement blockages and the grid then
found 221 endcaps and taps there on no supply.

With the first floorplan the tile rows were snapped one by one, and the
channels came out at 8.64, 10.80, 10.80 and 9.15 um. Rounding the pitch up
instead gave the channels above.

The script stops when the eastern column's tile pins would reach under the
keep-out. With the stand-in, they end at x = 340.236 um, 0.788 um short of
the keep-out at 341.024 um.

Pins
----

=======  =====  ================  ===============================================
Edge     Pins   Layers            Place
=======  =====  ================  ===============================================
West     309    M4, M6            the band, ring interface at its north end, then
                                  ``clk``, ``rst_n`` and the input stream
East     527    M4, M6            from 1 um below the keep-out down, 0.072 um apart,
                                  37.9 um in all, 11.7 um of it beside row 0
South    273    M5                each tile's chains under its own column, top
                                  chains and ``scan_en`` in the west margin
=======  =====  ================  ===============================================

Power grid
----------

==========  =========  ==========  ===================================
Layer       Width      Pitch       Where
==========  =========  ==========  ===================================
M1, M2      0.018 um   0.54 um     rails in the band and channels
M5          0.12 um    5.4 um      band and channels, over the banks
M6          0.288 um   5.4 um      band and channels
M7          0.544 um   10.8 um     whole die but the keep-out, over tiles
M8, M9      1.6 um     10.8 um     whole die
==========  =========  ==========  ===================================

Each net has one strap a pitch, VSS 5.4 um from VDD. The tiles' M6 straps
take vias from M7 (cut pitch 0.078 um), and the banks' M4 straps from the
M5 straps that cross them. ``check_power_grid`` found every shape and
instance of VDD and VSS connected.

The grid is fed at bumps: each rail has a bump every 50 um in x and y, VSS
offset by 25 um in both from VDD (VDD at 25 + 50i, VSS at 50 + 50i, in x
and y alike), with 16 um pads. The sources are points on every M9 strap of
the bump's net that passes under its pad, at the pad's centre line. On this
die that is 56 bumps a rail, 88 points for VDD and 80 for VSS, written by
``make bumps-top`` as a ``[power.sources]`` table.

Picture
-------

``build/tcu_top/2_floorplan.png`` (cell outlines, pins on M4 to M6 and the
keep-out, supply straps hidden).

Not checked
-----------

* The drop is not yet computed. The pattern follows the closing notes,
  where a 16 um pad at a 50 um pitch read 1.3% at 1.6 W/mm2.
* The real tile abstract may put its pins and supply straps elsewhere. The
  script reads the tile's size and pin reach from its LEF and does not
  depend on the stand-in's pin order.
