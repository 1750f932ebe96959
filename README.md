# Cofferdam-TCU

Cofferdam-TCU is the texture-coordinate transform and derivative unit of a
GPU pixel front end. It takes the interpolator's 256-bit stream of gradient
and quad beats, transforms texture coordinates and their screen-space
gradients by the active 4x4 texture matrix, projects them, and sends each
pixel's u, v, w and six derivatives to the texture address unit. The design
is a control top (`tcu_top`) with two 64 x 256 coefficient banks over sixteen
hardened pixel tiles (`tcu_tile`), built on ASAP7 for 1.06 GHz.

![Top level after detailed routing (top-route-12, clean_build_3's route stage, 459.216 x 449.010 um): the control band with both banks and the keep-out at the northeast corner, over the 4 x 4 tile array; the channels between the columns are blocked for cells, the record OR links and the wire repeaters sit in the channels above the tiles, and the collector's column registers at the band's foot](doc/images/top_route.png)

![The signed-off top (top-route-12b, final stage with fill): the same outline, with the core filled](doc/images/top_final.png)

**Status: both levels are signed off on the latest clean build, and every
own check passes on it (clean_build_3, runs/clean_build_3.rst).** A fresh
clone of f6ffb0f with an empty `build/` ran `make signoff RECORD=1`. The
tile repeated tile-route-5 exactly and passed its sign-off (SIGNOFF PASS,
28 checks) and every own check. The top's global route did not repeat
clean_build_2's, and its final missed hold by 3.1 ps at FF on one
register input (sign-off's slack check alone); a last hold stage
(flow/top/eco_hold.tcl, f555011) put delay cells before five register
inputs, and make ran the top again from the stage before it. On that final,
top-route-12b, the top's sign-off at e243037 gave SIGNOFF PASS (30 checks,
`rebuilt` and DRC included): setup +5.2 ps at SS, hold +9.7 ps at FF, and
flat timing, clock slew, scan shift, four-state, SLVT share, floorplan,
latency and every test passed. The figures in runs/signoff.csv and in
doc/integration.rst come from that run. clean_build_2 (top-route-11d) was
the build before it. The RTL is frozen at 12bb759, with one change after
the freeze, the collector's column registers at 6219f5c (doc/plan.rst, RTL
freeze). The release 1.0 section below describes the earlier build that
was handed off.

## Release 1.0

Release 1.0 is the design of 9f6e9ca: the tile of tile-route-5 and the top
of top-route-10b, from clean_build_1 (runs/clean_build_1.rst), with the
views committed at 7a00dea and 1446a20. Both levels passed sign-off with
the release bars there, with flat timing as the one exception (-3.9 ps on
one endpoint, runs/release_1_0.rst). Its hand-off folder is built from
those databases by

    make handoff HANDOFF_TILE_RUN=tile-route-5 HANDOFF_TOP_RUN=top-route-10b \
        HANDOFF_TILE_COMMIT=543ad93 HANDOFF_TOP_COMMIT=c58a532 \
        HANDOFF_TILE_VIEWS_COMMIT=7a00dea HANDOFF_TOP_VIEWS_COMMIT=1446a20

and doc/integration.rst gives the integrator's figures. Its views carry no
OCV derate on their setup and hold arcs. clean_build_2 is the build that
closes flat timing, and its views are the ones in views/ now. Its hand-off
folder is built by

    make handoff HANDOFF_TILE_RUN=tile-route-5 HANDOFF_TOP_RUN=top-route-11d \
        HANDOFF_TILE_COMMIT=a571cf1 HANDOFF_TOP_COMMIT=dd55291 \
        HANDOFF_TILE_VIEWS_COMMIT=0ac2246 HANDOFF_TOP_VIEWS_COMMIT=3774663

which passed its checks at e584b9a (24 files and the manifest).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 943 ps at SS, 0.63 V, 100 C | setup +28.0 ps (sign-off) | tile-route-5 |
| Hold, tile | met at FF | +5.7 ps (sign-off) | tile-route-5 |
| Core clock, top | 943 ps | setup +5.2 ps at SS, +103.1 ps at TT, +156.2 ps at FF; hold +9.7 ps at FF (sign-off) | top-route-12b |
| Flat timing | setup and hold met across both levels | setup +5.2 ps at SS, hold +2.8 ps at FF (make flat-timing, every corner and mode) | top-route-12b |
| Throughput | 1000 accepted beats per 1000 cycles | 1000 | bench workload |
| Latency | equal for every quad, at most 44 | 40 in all runs | bench, scripts/check_latency.py |
| Tile size | about 28,000 cells (corrected to 32,400) | 32,622 synthesized, 35,659 routed | tile-route-5 |
| Top own logic | about 19,000 cells (corrected to 32,000, doc/plan.rst) | 31,942 synthesized (28,486 in the top and 3,456 in the record OR links) | top synthesis at 6219f5c |
| Whole unit | about 470,000 cells | 553,894 synthesized with 16 tiles | top and tile synthesis at 6219f5c |
| Scan | 8 chains a tile and 8 at the top, at most 800 flops | tile 8 of 514 (make check-floorplan-tile); top 7 of 741 to 742 and a ring chain of 579 (make check-floorplan-top); all 136 chains of the final top shift (make scan-shift-top) | tile-route-5, clean build's top placement, top-route-10b |
| SLVT share | at most 28% | tile 1.1%; top 3.9% of 47,836 cells (make check-vt-top) | tile-route-5, top-route-10b |
| Static IR drop | 0.75% tile, 2.25% top | tile within its limit (sign-off); top 1.74% VDD, 1.86% VSS (sign-off) | tile-route-5, top-route-12b |
| Clock transition | 90 ps on every clock pin (SDC); 60 ps at TT (sign-off) | tile passes (make clock-slew-tile); top 84.3 ps at SS, 80.9 at TT (make clock-slew-top), 45.6 ps at TT (sign-off) | tile-route-5, top-route-12b |
| Port register skew, top | 5% of the period (47.15 ps) | 43.8 ps at SS (sign-off) | top-route-12b |
| Fanout | at most 16 loads per tile register | 16 | scripts/check_fanout.py |
| Stage balance | no stage negative, none above 314 ps | make stage-balance on the routed tile | tile-route-5 |
| Outline | within 1.2:1, channels at most 12 um; die area goals 8,240 and 207,000 um2 | tile 98.388 x 83.700 um (1.18:1, 8,235.1 um2); top 459.216 x 449.010 um (1.02:1, 206,193 um2), channels 11.724 to 11.772 um (make check-floorplan-tile, check-floorplan-top) | tile-route-5, clean build's top floorplan |
| Tile power | | 12.30 mW on the workload at TT | tile-route-5 sign-off |
| Unit power | | 240.6 mW on the workload at TT, 210.8 mW of it in the tiles and banks (sign-off) | top-route-12b |

## What is closed and what is open

Closed:
- Specification, reference model, bit-exact unit vectors and case pool.
- Full-size RTL of both levels and the self-checking testbench, passing
  through sign-off with 100% line and branch coverage. A tile bench at the
  tile's pins (`res_valid` cycles, `res_data` zero, the matrix port in
  reset) runs in the tile's sign-off, and a tile monitor (make monitor,
  make test-monitor) catches the mutants that no port shows: clock-gate
  enables against the tile schedule and `mat_we` during reset
  (doc/verification.rst).
- The tile, reshaped to 1.18:1, from synthesis to GDS and views in the
  clean build, signed off, with the project's own checks on it. Its views
  (LEF, Liberty at SS, TT and FF) are committed in views/, and its sign-off
  holds them equal to the rebuilt ones (SIGNOFF PASS with `rebuilt`, 28
  checks, on tile-route-5 at 7a00dea).
- The project's own scripts, each with a `test-` target that must see it
  fail on a bad input: latency, stage balance, SLVT share, register fanout,
  floorplan and scan targets of both levels (outline within 1.2:1, channels
  within 12 um), scan shift simulation, four-state reset simulation, flat
  timing and clock-tree slew. Flat timing now sets the port budgets in a
  session of the top alone, as sign-off does (make test-flat-budgets):
  read in the flat session, the SDC had counted them from a tile's
  register, 44.7 ps later at SS, which made tex_data miss by 40 ps.
- `make signoff` (flow/signoff.mk): both levels to GDS and views, both
  sign-off runs and every own check, listing every failing step.
- `make handoff` (flow/handoff.mk): GDS, LEF, netlists, Liberty, SPEF and
  SDC of both levels with a generated manifest, and a LEF check.
  Built from the clean build's final databases (24 files and the
  manifest, runs/release_1_0.rst).
- Both levels from one clean build (clean_build_2): the tile from an empty
  `build/`, equal to tile-route-5 in every report, and the top on the
  tile's derated views, routed without overflow or markers, its ECO and
  last-violation stages routed again only on the nets that they changed.
  `make signoff RECORD=1` at 3774663 passes every step: both sign-off runs
  (SIGNOFF PASS, 28 and 30 checks, `rebuilt` included), flat timing at SS,
  TT and FF in `func` and `shift`, clock slew at both levels (top 81.6 ps
  at SS against 90 ps), scan shift and four-state at both levels, SLVT
  share, fanout, stage balance, latency and the floorplan and scan targets
  (runs/clean_build_2.rst).
- Timing views with the SDC's OCV derate on their setup and hold arcs
  (scripts/view_derate.tcl and scripts/view_derate.py, make
  test-view-derate). On the earlier top-route-10b they moved the worst tile
  input from +13.4 ps to -2.3 ps, against -3.9 ps in flat timing.
- The top of clean_build_1 (top-route-10b), signed off and handed off as
  release 1.0 (runs/clean_build_1.rst, runs/release_1_0.rst).
- CI runs coverage with the function's sign-off, and the builds beside it.

Open:
- clean_build_3's top was not one uninterrupted make: the last hold stage
  was added after its first final missed hold, and make ran the top again
  from the stage before it (runs/clean_build_3.rst). The release runs and
  `make handoff` were not run on clean_build_3; the last build that passed
  them is clean_build_2 (e584b9a).
- The top's global route does not repeat at a fixed thread count:
  clean_build_3 read setup -29.0 ps where clean_build_2 read -21.3 ps from
  the same clock-tree database, so two builds of one commit differ from
  there on.

Weaknesses found and not yet mended:
- The flow's timing sessions load SS and FF together, so `at_mean_arrival`
  picks the register nearest the mean at both corners as the budgets'
  reference, where sign-off and flat timing pick the one nearest it at SS
  alone. On clean_build_2 the two lay 3.8 ps apart, so the flow read the
  `tex_data` outputs about 4 ps better than sign-off did. The last
  design-rule stage's register swaps covered it there.
- The views' clock-to-output arcs are the late ones, so a hold check on
  the views at the next level up is optimistic. `write_timing_model`
  writes one arc for each output and edge, from the late analysis, and the
  kit's pin capacitances are ranges, so the early arrival is shorter even
  at one corner without derate: on the tile's `res_data[210]` at FF,
  190.8 ps early against 198.9 ps late, the view's value (up to 9.5 ps on
  the tile's outputs; read by the views stage of 59fab18 on a rebuild of
  tile-route-5 at f6ffb0f, which writes both to `views_raw/`). With the
  SDC's early derate that is 7.7 ps (181.2 ps against 0.95 x 198.9 ps) of the 9.4 ps between flat timing's
  hold of +1.9 ps at FF from `g_tile[3]`'s `res_data[210]` into
  `u_collect.column_q[426]` and the +11.3 ps that the flow's session on the
  views read. A second timing group with the early values, added by hand
  to a copy of the view, was ignored by OpenSTA's early analysis, so one
  Liberty file a corner cannot carry both. Flat timing is the check that
  sees it. At the top's own outputs the gap is far larger: each bit of
  `tex_data[431:0]` is the OR of a near and a far column register, and the
  view's arc lies 117.9 to 237.6 ps after the early arrival at FF on
  top-route-12b (doc/integration.rst, Known limitations).
- The last-violation stage judges its hold repair on estimates for the nets
  that it changes: on clean_build_3 it read +10.0 ps at FF where its route
  left -1.5 ps (`in_valid` to `u_input.expect_q[1]`). The last hold stage
  mends such misses after the route.
- The ECO stage's repair is judged on the global router's estimates after
  its own global route: it read hold +10.0 ps where the reroute's
  extraction read -16.4 ps on the same `ring_out_data` paths on
  clean_build_1, and the last-violation stage mended them.
- A net that ends on a tile's own north-edge pin from south of the tile
  does not count as crossing it, so the global-route stage leaves it on M2
  to M5 up the vertical channels; the last-violation stage's repeaters
  north of the pins stand in (36 on clean_build_2).
- The hold repair of the last-violation stage still runs with
  `-allow_setup_violations` first. Its delay cells that break setup are
  taken out and hold is repaired again without the flag.

## Building

The project needs the machine's tools: `signoff` (the project's sign-off),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 and the ASAP7 platform under `$FLOW_HOME`.

Test command (the landing check): `make ci`

| Target | What it builds |
|---|---|
| `make synth-tile`, `make place-tile` | tile netlist and placed database |
| `make synth-top`, `make place-top` | top netlist and placed database |
| `make route-tile`, `make views-tile`, `make signoff-tile` | routed tile, its views (setup and hold arcs with the SDC's derate; `make test-view-derate` checks the patch on a bad view) and its sign-off run |
| `make check-latency`, `make stage-balance`, `make check-vt`, `make check-fanout` | the project's own checks; each has a `test-` target that runs it on a bad input |
| `make scan-shift-tile`, `make four-state-tile`, `make clock-slew-tile` (and `-top`), `make flat-timing` | netlist simulations and timing checks of the final databases |
| `make route-top`, `make eco-top`, `make final-top`, `make views-top` | the top through detailed routing, its ECO on the routed database (repair and incremental reroute of the changed nets, each detailed-route attempt in a process of its own, then threshold-voltage swaps without a wire), the last-violation stage and its threshold-voltage pass, the last design-rule swaps (SLVT twins of the drivers of slew or capacitance misses and of the registers that launch the last setup paths), GDS and views |
| `make signoff` | everything above and both sign-off runs (`RECORD=1` records them), outside CI |
| `make ci` | model checks, sign-off of lock, design, bench, mutants and coverage, and beside it the tile through global placement with its checks and the early sign-off of both levels |
| `make check-floorplan-tile`, `make check-floorplan-top`, `make monitor`, `make test-monitor` | floorplan and scan targets of each level, and the tile monitor on the RTL and on its mutant cases |
| `make handoff` | the hand-off folder of both levels with its manifest (build/handoff) |

`build/` holds every generated file and is not committed.

## Documents

- doc/plan.rst: the specification, with number formats, beat layouts, rules,
  cycle budget, clocks, scan and floorplan.
- doc/interface.rst: what is seen at the ports and registers.
- doc/design_review.rst: the plan's review and where each case is tested.
- doc/verification.rst: the testbench's runs and checks, mutants, coverage and known weaknesses.
- doc/integration.rst: notes for the shader-engine integration.
- runs/: the run table and run records.
