top_place_2
===========

Floorplan, scan and placement of ``tcu_top`` on the hardened tile's size and
pins (``make place-top``), after the output valid moved to the tag line. The
netlist is the new top synthesis (27,727 cells, 3,689 um2, 5,337 flops and
35 clock gates). Clocks are ideal, and in these runs the flow also took the
tiles' clock pins early by the tile's insertion at SS (see below). Setup is
at SS and hold at FF, both with 5% OCV, on placement parasitics.

Tile views
----------

The tile's views were not written yet. Its pins are final once its floorplan
is done, so the abstract was taken from its globally routed database with the
same command as the tile's own abstract (``make tile-early-abstract``) and
used with ``TILE_LEF=build/tcu_top/tile_early/tcu_tile.lef``. It has 564
signal pins on the north edge within x = 1.0 to 55.0 um, M6 and M4
alternating every 0.095 um, the clock pin at x = 49.55 um on M6, supply
straps on M6, and obstructions over the whole tile on M1 to M6. Timing still
comes from the stand-in's Liberty, which ``scripts/make_tile_stub.tcl`` now
writes with the tile's measured insertion (227 ps at SS) as a clock tree path,
and the stand-in's LEF has the real outline and pin layers.

Floorplan
---------

===========================  =============================================
Item                         Value
===========================  =============================================
Die                          457.488 x 438.210 um (1.04:1)
Tile                         99.144 x 82.620 um, rows 1 and 3 mirrored (MY)
Channels                     10.152 um between columns, 10.116 um between
                             rows, 10.206 um below the band
Banks                        ``u_bank_0.u_ram`` MY at (183.600, 390.720),
                             ``u_bank_1.u_ram`` R0 at (240.624, 390.720)
Utilization                  4,569 um2 of cells and taps in 63,737 um2 free
                             of macros and keep-out (7.2%)
===========================  =============================================

Tiles sit on a 0.192 um grid in y, which puts both pin layers of the tile on
the top's M4 and M6 tracks. Every second row is mirrored, so that the buses
to rows 1 and 3 pass over the eastern half of the tiles above them and those
to row 2 over the western half. Unmirrored, all four rows' pins fall in the
same 55 um of each column.

Scan
----

The floorplan swaps all 5,337 flops to SDFH, and placement stitches them by
location after global placement:

=====  ========  =======  ================================================
Chain  Clock     Flops    Ends
=====  ========  =======  ================================================
0      clk       679      ``u_reset.u_sync.meta_q`` / ``beat_data[255]``
1-6    clk       679-680  strips of equal count, west to east
7      ring_clk  579      ``u_ring_reset_sync.meta_q`` / ``u_ring.locked_q``
=====  ========  =======  ================================================

No chain ends on a synchronizer's first stage.

Results
-------

==========================  ==============  ==============  ==============
Figure                      Run a           Run b           Run c (kept)
==========================  ==============  ==============  ==============
Tile abstract               stand-in        stand-in        hardened pins
Rows 1 and 3                R0              R0              MY
Setup WNS at SS             -176.0 ps       +18.7 ps        +18.1 ps
Setup TNS at SS             -340,882 ps     0               0
Hold WNS at FF (ideal)      -93.0 ps        -90.2 ps        -80.5 ps
Instances                   49,769          50,131          51,530
==========================  ==============  ==============  ==============

Run a failed on two things, both fixed for run b:

* ``scan_out[6]`` missed by 176 ps. Its pin sat in the south edge's west
  margin and the chain ended in the band, 800 um of wire away. The top's scan
  pins now sit on the north edge above the band, chains 7 and 0 to 3 west of
  the banks and 4 to 6 east of them, with ``scan_en``.
* 4,807 endpoints were the scan enables of the flops, timed from
  ``scan_en`` at the functional period. Functional capture holds it low and
  shift runs at 10 ns, so the flow sets a setup false path from it after
  reading the constraints. Its hold stays timed.

Run c has 34,675 standard cells of 4,916 um2 without taps (8,691 of them
repair buffers) and 16,837 taps and endcaps, and meets the placement target
of -47 ps by 65 ps. The output valid from the tag line took the OR chain of
the last run out of the worst paths.

Hardened views
--------------

The tile's own views (LEF and Liberty at SS, TT and FF) appeared during the
work, and run d places on them with the same scripts. Their pins have the
same centres as the early abstract, with shorter shapes (M6 0.072 um, M4
0.084 um). The tile's insertion is 226.3 ps at SS and 135.6 ps at FF, its
clock-to-output 390.6 ps at SS, its input setup -96.7 ps and hold 131.6 ps.

==========================  ==============
Figure                      Run d
==========================  ==============
Setup WNS at SS             -64.1 ps
Setup TNS at SS             -1,486 ps
Hold WNS at FF (ideal)      -202.3 ps
Standard cells              36,015 of 5,600.3 um2 with taps, 0.9% SLVT
Instances                   52,871
==========================  ==============

Run d misses the placement target of -47 ps by 17 ps, on the tiles' scan
inputs. The ports of the first row's chains sit on the south edge under
their column, and the wire runs up the whole array, some 400 um, to the
tile's north edge, against the 40% input budget::

    scan_in[23] (in)                                    433.0 ^
    wire9044/Y (BUFx16f_ASAP7_75t_SL)                   466.9 ^
    place29812/Y (BUFx24_ASAP7_75t_SL)                  561.0 ^
    g_tile[1].u_tile/scan_in[7] (tcu_tile)              636.9 ^
    g_tile[1].u_tile/clk (tcu_tile)                     688.7 ^
    macro clock tree delay                     -174.3   514.4
                                                        -64.1   slack (VIOLATED)

With ideal clocks the timer itself takes the tile's clock pin early by the
clock tree path of the tile's Liberty (the ``macro clock tree delay`` line),
so the latency that the flow set on those pins counted the insertion twice
at every tile input, here by 174.3 ps. The flow no longer sets it. With the
propagated clock after the tree the line is gone, and the same path meets
with 26.9 ps to spare (``top_cts_1.rst``, run e). The scan ports of the
first row would still be better on the north edge.

Pictures
--------

``build/tcu_top/3_place.png``.

Not checked
-----------

* Hold before the tree means little, and the figures of all four runs carry
  the doubled insertion at the tile inputs.
