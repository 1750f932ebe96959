clean_build_3
=============

The third clean build of both levels: a fresh clone of f6ffb0f with
``build/`` empty at the start and the thread counts pinned (``THREADS`` 8
for the tile, ``TOP_THREADS`` 12), run as one ``make signoff RECORD=1``
(``SIGNOFF_JOBS`` 10). Its flow was that of clean_build_2's signed-off
top, so it was meant to repeat clean_build_2. The tile did; the top did
not, and its sign-off missed hold on one endpoint. A last hold stage was
added (f555011), and make ran the top again from the stage before it.

Tile
----

Synthesis to GDS and views took 27 minutes. The views equal the committed
ones of tile-route-5 byte for byte (LEF and the three Liberty files), and
the tile's sign-off run (``signoff run signoff/tcu_tile.toml -j 10
--record``, at f6ffb0f) gave **SIGNOFF PASS** (28 checks passed, 6 not applicable),
with tile-route-5's figures: setup +28.0 ps at SS, hold +5.7 ps at FF,
12.30 mW, static IR drop 0.38%. Every own check of the tile in the same
make passed: floorplan, stage balance, clock slew, scan shift, four-state
reset, fanout and SLVT share.

Top (top-route-12)
------------------

Placement and the clock tree repeated clean_build_2 (setup +40.0 ps after
placement; +8.8 ps and hold +5.3 ps after the tree's repair). Global
routing did not: from the same clock-tree database, with the same inputs
and thread count, it read setup -29.0 ps at SS (TNS -598 ps) where
clean_build_2 read -21.3 ps, and every stage after it differs. The global
router's result at 12 threads is thus not repeatable here, and the flow's
claim that a run repeats exactly at a fixed thread count holds for the tile
only. Both routes ended with no overflow.

==================================  ===============  ===============
Stage (flow's figures)              top-route-11     top-route-12
                                    (clean_build_2)  (clean_build_3)
==================================  ===============  ===============
Global route, setup at SS           -21.3 ps         -29.0 ps
Detailed route, setup / hold        -59.1 / -24.8    -54.1 / -28.7 ps
ECO repair, setup / hold            -48.4 / +10.0    -16.4 / +10.0 ps
ECO route (markers 0)               -53.6 / -5.2     -56.8 / -5.7 ps
ECO's threshold-voltage stage       -4.6 ps          -13.8 ps (1,012
                                                     cells)
Last-violation route                -16.7 / +7.8     -13.2 / -1.5 ps
Last design-rule stage              +5.3 / +7.8      +1.8 / -1.5 ps
==================================  ===============  ===============

The last-violation stage took out two delay cells of its first hold repair
that broke setup on the ``in_valid`` tree (-127.8 and -81.2 ps at their
outputs) and repaired hold again, which it read at +10.0 ps. Its route
left ``in_valid`` to ``u_input.expect_q[1]`` at -1.5 ps at FF, a path
with +155.7 ps of setup at SS: the stage judges the repair on the
extraction with estimates for the nets that it changes. The last
design-rule stage gave 8 launching registers their SLVT twins (setup
-13.2 ps to +1.8 ps). A sign-off run of the slack check alone on that
final (``--only slack``) read setup +5.2 ps and hold -3.1 ps at FF and
-3.3 ps at TT on ``u_input.expect_q[1]``, +0.7 ps at SS, and the make was
stopped there.

The last hold stage (flow/top/eco_hold.tcl, f555011) takes each register
input under 10 ps of hold at SS or FF whose setup at SS stays over 30 ps
and puts the smallest delay cell that brings it to the margin right before
the pin; only the new cells' nets are routed again. On this database it
set an HB2xp67 before ``u_input.expect_q[1]`` (hold +15.6 ps, setup
+115.4 ps) and an HB1xp67 before four more pins.

Sign-off
--------

The make ran again from the last hold stage at f555011 (``make final-top
views-top``): the stage's route ended with 0 markers in its first attempt,
setup +1.8 ps at SS and hold +10.0 ps at FF on the flow's figures, and the
final read the same (47,154 standard cells of 7,274.6 um2 before fill). The
top's views of that final are committed at e243037, and the top's steps of
``make signoff`` ran in the clone at that commit (``make signoff-run-top
RECORD=1 SIGNOFF_JOBS=8`` beside the own checks, one after another).

* Top (``signoff run signoff/tcu_top.toml -j 8 --record``): **SIGNOFF
  PASS**, 30 checks passed (``rebuilt`` and DRC included; frozen, antenna,
  faults and record not applicable). Setup +5.2 ps at SS, +103.1 ps at TT,
  +156.2 ps at FF; hold +23.7 ps at SS, +13.8 ps at TT, +9.7 ps at FF;
  static IR drop 1.74% on VDD and 1.86% on VSS; port register skew 43.8 ps
  at SS against 47.15 ps; clock pin slew 45.6 ps at TT against 60 ps;
  240.6 mW on the workload at TT, 210.8 mW of it in the tiles and banks.
  runs/signoff.csv is that run's.

==================  ================================================  =======
Check               Result                                            Verdict
==================  ================================================  =======
flat timing         setup +5.2 ps at SS in func, +103.1 at TT, +156.2  PASS
                    at FF; hold +14.6 (SS), +9.9 (TT), +2.8 ps (FF),
                    from ``g_tile[1]``'s ``res_data[204]`` into
                    ``u_collect.column_q[420]``
clock slew, top     84.3 ps at SS, 80.9 at TT, 81.7 at FF, against    PASS
                    90 ps
scan shift, top     136 chains                                        PASS
four-state, top     top with its tiles and banks                      PASS
SLVT share, top     3.8% of 48,026 cells, limit 28%                   PASS
floorplan, top      outline, channels, keep-out, pins, scan targets   PASS
latency             40 cycles for every quad, bound 44                PASS
tests               every ``test-`` target of ``make signoff``,       PASS
                    monitor and test-monitor
==================  ================================================  =======

``check-latency`` first ran before the sign-off run had written its bench
logs and failed on their absence, as it must; run again after it, it
passed.

The early and late clock-to-output arrivals that the views stage now writes
(``views_raw/*.c2q.csv``) show the late arc of each ``tex_data[431:0]``
bit 117.9 to 237.6 ps after the early arrival at FF, since each bit is the
OR of a near and a far column register, and at most 17.6 ps on the other
outputs.

Not run
-------

The release runs (``signoff run --release``) and ``make handoff`` were not
run on this build. The build was not one uninterrupted make: the last hold
stage was added after the first final, and make ran the top again from the
stage before it.
