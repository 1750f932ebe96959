release_1_0
===========

Release 1.0 is the clean build of clean_build_1.rst: the tile of
tile-route-5 and the top of top-route-10b, each with its committed views.
We ran the release bars of sign-off on both levels and built the hand-off
folder in the clean clone, at 4c4cde6 for the tile and the hand-off and at
1446a20 for the top (with runs/signoff.csv as recorded there, equal to its
committed copy at 7dcf543). No stage of either level ran again for the
release.

Sign-off with the release bars
------------------------------

==========  =========================================  ====================
Level       ``signoff run ... --release``               Verdict
==========  =========================================  ====================
tcu_tile    -j 6, report in build/signoff/             SIGNOFF PASS, 29
            tcu_tile_release                           checks
tcu_top     -j 8, report in build/signoff/             SIGNOFF PASS, 31
            tcu_top_release                            checks
==========  =========================================  ====================

The tile's run passed ``rebuilt`` 4 of 4 and ``record`` 17 of 17; not
applicable were frozen, macros, antenna, levels and faults. Its figures are
those of tile-route-5: setup +28.0 ps, hold +5.7 ps, 12.30 mW, die
8,235.1 um2.

At the top every check passed, ``rebuilt`` (the committed LEF and Liberty
at SS, TT and FF equal to the rebuilt ones) and ``record`` (every figure
within its tolerance of runs/signoff.csv) included. Not applicable were
frozen, antenna (the kit has no antenna rules) and faults. The top's
figures are those of its recorded sign-off run: setup +6.9 ps at SS, hold
+7.8 ps at FF, 240.5 mW on the workload at TT, die 206,193 um2.

Hand-off
--------

``make handoff HANDOFF_TILE_RUN=tile-route-5 HANDOFF_TOP_RUN=top-route-10b
HANDOFF_TILE_COMMIT=543ad93 HANDOFF_TOP_COMMIT=c58a532
HANDOFF_TILE_VIEWS_COMMIT=7a00dea HANDOFF_TOP_VIEWS_COMMIT=1446a20`` wrote
build/handoff with 24 files and its manifest: GDS, LEF, netlists with and
without supply pins, Liberty and SPEF at SS, TT and FF, and the SDC of both
levels in ``func`` and ``shift``. The LEF check passed on both abstracts.

The one exception
-----------------

Flat timing across both levels (make flat-timing) misses setup by 3.9 ps
at SS in ``func`` on one endpoint, ``scan_in[86]`` into ``g_tile[9]``'s
``scan_in[6]``, where the top's sign-off on the tile's views reads
+13.4 ps. It was missed on three builds (-54.1 ps on top-route-8, -12.5 ps
on top-route-10, -3.9 ps on top-route-10b). Every other corner and mode
meets setup, and hold is met everywhere. The tile's views carry no OCV
derate, which accounts for the 17.3 ps between the two figures
(clean_build_1.rst, Next). It stays in signoff/pending.

Not run
-------

The whole ``make signoff`` from an empty build folder was not run at one
commit. The clean build's stages ran at the commits that clean_build_1.rst
names for each, and sign-off and the own checks ran on its final
databases. The top's ECO stage ran before its own count of markers was
narrowed to the detailed router's (adaef37), which does not change its
result, and was not run again.
