clean_build_2
=============

The second clean build of both levels: a fresh clone of a571cf1 with
``build/`` empty at the start, the thread counts pinned (``THREADS`` 8 for
the tile, ``TOP_THREADS`` 12) and no database copied or edited by hand. The
only change to the flow against clean_build_1 is in the timing views: their
setup and hold arcs now carry the SDC's OCV derate. Commits after a571cf1
that the clone took before make reached the stages they touch are named
below; they change committed views and records only.

What changed and why
--------------------

``write_timing_model`` writes every arc as an underated session sees it. At
the top, the SDC's derate reaches the tile view's clock-to-output arcs,
which are cell arcs there, but not its setup and hold arcs, which are
checks. A flat session sees the same check with the tile's data path late
and its clock path early (setup), or the reverse (hold), so the top read a
path into a tile better than flat timing did by the derate of both paths:
17.3 ps on clean_build_1's last flat miss.

The views stage now runs a second session a corner
(scripts/view_derate.tcl). Its SDC is the views SDC with the port budgets
counted from the clock port (the views SDC counts them from a register's
clock pin, whose own derated latency would enter the figure). For each
input port it reads the worst setup and hold slack, for a rising and a
falling input, with the SDC's derates and with none (``unset_timing_derate``
in the same session); scripts/view_derate.py adds the difference to that
port's setup and hold tables in the view and checks the result. ``make
test-view-derate`` sees the check refuse a raw view and a table of steps
that leaves out an input.

Read on the clean_build_1 databases before this build (tile-route-5's tile,
top-route-10b's top; 4 threads):

* The tile's steps: 338 inputs, up to 20.4 ps at SS (``rst_n``) and 12.5 ps
  at FF; ``scan_in[6]`` 16.0 ps (rise) and 16.8 ps (fall) for setup at SS.
* The raw view written by the new stage equals the committed view of
  tile-route-5 byte for byte (FF), so only the added steps differ.
* The top's routed database of top-route-10b read with the derated tile
  views (the flow's own timing session, flow/top/read.tcl's
  ``open_routed``): setup -2.3 ps at SS on ``g_tile[9]``'s ``scan_in[6]``,
  where the raw views read +13.4 ps and flat timing -3.9 ps; the next
  endpoints +4.5 ps (``g_tile[1]``'s ``scan_in[5]``) and +5.4 ps
  (``g_tile[11]``'s ``scan_in[6]``). The views and flat timing now differ
  by 1.6 ps on that path, against 17.3 ps.

Tile
----

The tile's stages repeat tile-route-5 exactly: every report from
synthesis to global route equals clean_build_1's byte for byte (32,622
cells synthesized, 0 router markers), and the views stage's raw Liberty
files and the LEF equal the committed ones of tile-route-5. The derate steps
of the tile's inputs reach 20.4 ps at SS (``rst_n``), 12.5 ps at FF. The
first sign-off run of the tile (without ``--record``) passed every check
but ``drc`` and ``lvs``, which had no GDS yet since only the views had been
built, and ``rebuilt``: the raw views had been written beside the views as
``tcu_tile_*.raw.lib``, which the check's pattern takes for built views
(6 built against 3 committed). The raw views and the steps now go to
``views_raw/`` (982cced).

Top (top-route-11)
------------------

==================================  ===============  ===============
Stage (flow's figures)              top-route-10b    top-route-11
                                    (clean_build_1)
==================================  ===============  ===============
Placement, setup at SS              +40.0 ps         +40.0 ps
Clock tree after repair             +1.9 / +6.2 ps   +8.8 / +5.3 ps
(setup at SS / hold at FF)
Global route, setup at SS           -16.1 ps         -21.3 ps
Detailed route, markers             0                0
Detailed route, setup / hold        -55.0 / -17.5    -56.6 / -24.8 ps
ECO repair, setup / hold            -33.3 / +10.0    -48.4 / +10.0 ps
ECO route (markers 0)               -40.5 / -16.4    -53.6 / -5.2 ps
ECO's threshold-voltage stage       1,221 cells,     949 cells,
                                    +5.3 ps          -4.6 ps
==================================  ===============  ===============

The first pass of the last-violation stage (at a571cf1) repeated 36 tile
inputs north of their pins and buffered 27 nets, then repaired hold with
``-allow_setup_violations``: the repair set an HB4xp67 behind the
``in_last`` port, whose only load is the wire buffer at the root of the
whole ``in_last`` tree, for the hold of ``beat_last`` and
``u_input.expect_q[0]`` (about 17 ps short without it). The operand clock
gate's enable behind the same tree then read -116.3 ps at SS in the stage,
-29.3 ps after legalization on the placed database and -100.9 ps routed
(the delay cell 144.9 ps on its routed wire). Threshold-voltage swaps
(200 cells) left setup at -100.9 ps, TNS -783 ps, and the final stage
kept it (47,252 standard cells). The stage now takes out every new delay
cell whose output misses setup at SS and repairs hold a second time without
breaking setup (db9a1db); on the same database, as a dry run, it took out
three cells (-116.3, -73.8 and -63.6 ps) and the second repair brought hold
to +10.0 ps with setup back at -4.6 ps, the figure before the repair. The
build went on from that stage at db9a1db.
