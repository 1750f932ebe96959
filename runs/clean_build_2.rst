clean_build_2
=============

The second clean build of both levels: a fresh clone of a571cf1 with
``build/`` empty at the start, the thread counts pinned (``THREADS`` 8 for
the tile, ``TOP_THREADS`` 12) and no database copied or edited by hand. It
started with one change to the flow against clean_build_1: the timing
views' setup and hold arcs carry the SDC's OCV derate. The last-violation
and last design-rule stages were changed while it ran, and make ran them
again from the database of the stage before (below). At 3774663 ``make
signoff RECORD=1`` found every build step up to date and passed.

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

The second pass of the last-violation stage (db9a1db) took the three delay
cells out (-116.3, -73.8 and -63.6 ps at their outputs), and its second
hold repair gave hold +10.0 ps with setup at -4.6 ps in the stage. Routed,
with 0 markers in the first attempt: setup -5.5 ps, hold +7.8 ps; the
threshold-voltage stage swapped 33 cells and the final stage read setup
-5.5 ps at SS (TNS -6 ps), hold +7.8 ps, on ``tex_data[51]`` and
``tex_data[4]``, whose cells were SLVT but their launching column
registers. Flat timing on a copy of that final read -9.4 ps at SS in
``func`` on the same endpoint: flat timing and sign-off read the port
budgets from the register nearest the mean clock arrival at SS alone
(``pix_data[87]``, 645.3 ps), the flow's own session from the one nearest
it at SS and FF together (``u_gradient.operand_b[25]``, 649.1 ps), so the
flow reads output ports about 4 ps better than sign-off does.

The third pass (cc6740c) sized cells on setup paths under 15 ps on the
extraction before the hold repair: setup +3.6 ps in the stage, 38 cells to
another footprint, routed with 0 markers in the first attempt (setup
-16.7 ps, hold +7.8 ps); the threshold-voltage stage swapped 34 cells, and
the final read setup +4.0 ps, hold +7.8 ps. Flat timing on it read
-0.1 ps at SS in ``func`` on ``tex_data[51]`` (one endpoint).

The last design-rule stage now also gives a register that launches a setup
path under 10 ps at SS its SLVT twin, and puts it back where an output then
falls under the 8 ps hold margin at FF (dd55291; the scan flops are not for
the resizer's use, so no earlier stage swaps them): 8 column registers
(``u_collect.column_q``), hold 12.1 ps and more at FF after the swap. The
final stage then read setup +5.3 ps at SS (TNS 0), hold +7.8 ps at FF,
47,250 standard cells of 7,299.1 um2 before fill.

The views of that final were written with the derate steps of the top's
444 inputs (up to 50.9 ps at SS on the ring ports, 29.5 ps at FF) and
committed at 3774663, and ``make signoff RECORD=1`` ran in the clone at
that commit, where every build step was already up to date.

Sign-off
--------

``make signoff RECORD=1`` at 3774663 (clone of its own, ``SIGNOFF_JOBS``
10). Every build step was up to date, so no stage ran again.

* Tile (``signoff run signoff/tcu_tile.toml -j 10 --record``): **SIGNOFF
  PASS**, 28 checks, ``rebuilt`` 2 of 2; setup +28.0 ps at SS, hold
  +5.7 ps at FF, 12.30 mW, the same figures as tile-route-5.
* Top (``signoff run signoff/tcu_top.toml -j 10 --record``): **SIGNOFF
  PASS**, 30 checks, ``rebuilt`` 4 of 4, DRC included (1,685 s). Setup
  +6.1 ps at SS (``tex_data[145]`` from ``u_collect.column_q[145]``),
  +103.7 ps at TT, +155.4 ps at FF; hold +9.9 ps at FF; static IR drop
  1.74% on VDD and 1.86% on VSS against 2.25%; port register skew 38.9 ps
  at SS against 47.15 ps; clock pin slew 45.6 ps at TT against 60 ps;
  slew 310.3 ps at SS against 320 ps; 240.6 mW on the workload at TT,
  210.8 mW of it in the tiles and banks.

The project's own checks in the same run, and the tests that see each of
them fail on a bad input (every one passed; ``make signoff: every step
passed``):

==================  ================================================  =======
Check               Result                                            Verdict
==================  ================================================  =======
flat timing         setup +6.1 ps at SS in func (``tex_data[145]``),  PASS
                    +240.0 in shift, +103.7 and +155.4 ps at TT and
                    FF; hold +14.7 (SS), +10.0 (TT), +1.9 ps (FF)
clock slew, top     81.6 ps at SS, 74.2 at TT, 73.4 at FF, against    PASS
                    90 ps
clock slew, tile    84.6 ps at SS against 90 ps                       PASS
scan shift          tile 8 chains, top 136 chains                     PASS
four-state reset    tile, and top with its tiles and banks            PASS
stage balance       routed tile                                       PASS
SLVT share          tile 1.1%, top 3.9% of 48,122 cells, limit 28%    PASS
fanout              16 at most on the routed tile, limit 16           PASS
floorplan           both levels, layers and scan targets              PASS
latency             40 cycles for every quad, bound 44                PASS
==================  ================================================  =======

Flat timing's worst hold path runs from ``g_tile[3]``'s result register
``res_data[210]`` into ``u_collect.column_q[426]`` (+1.9 ps at FF), where
the flow's session on the tiles' views reads +11.3 ps. The derate step
covers the views' setup and hold arcs, not their clock-to-output arcs, and
the 9.4 ps between the two figures on this path were not traced further.

Not run
-------

At e584b9a the tile's release run (``signoff run signoff/tcu_tile.toml
--release -j 6``) passed (SIGNOFF PASS, 29 checks), and ``make handoff``
built the folder from this build's final databases (24 files and the
manifest). The top's release run (``signoff run signoff/tcu_top.toml
--release -j 8``) passed too (SIGNOFF PASS, 31 checks, DRC in 2,074 s).
The build was not one uninterrupted make: the
last-violation stage was changed twice and the last design-rule stage once
after the tile and the top's earlier stages had run, and make ran each
again from the database of the stage before it.
