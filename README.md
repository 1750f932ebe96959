# Cofferdam-TCU

Cofferdam-TCU is the texture-coordinate transform and derivative unit of a
GPU pixel front end. It takes the interpolator's 256-bit stream of gradient
and quad beats, transforms texture coordinates and their screen-space
gradients by the active 4x4 texture matrix, projects them, and sends each
pixel's u, v, w and six derivatives to the texture address unit. The design
is a control top (`tcu_top`) with two 64 x 256 coefficient banks over sixteen
hardened pixel tiles (`tcu_tile`), built on ASAP7 for 1.06 GHz.

![Top level after detailed routing (top-route-8, 464.4 x 445.2 um): the control band with both banks and the keep-out at the northeast corner, over the 4 x 4 tile array; the channels between the columns are blocked for cells, the record OR links and the wire repeaters sit in the channels above the tiles, and the collector's column registers at the band's foot](doc/images/top_route.png)

**Status: the tile and the top are signed off (SIGNOFF PASS at both
levels); the own flat-timing and clock-tree slew checks stay open.**
The tile's sign-off run passes every check (SIGNOFF PASS, recorded in
runs/signoff.csv) on the routed tile of runs/tile-route-4.rst, again on
the frozen RTL, and again at 022f5d1 after the top's RTL change. The top
(top-route-8, runs/top_route_8.rst) is routed with no overflow and no
router markers on that tile's views, through its ECO, threshold-voltage and
last-violation stages, all from make. `signoff run signoff/tcu_top.toml
--record` on its final database passes every check: setup +4.0 ps at SS
(+97.6 ps at TT, +150.3 ps at FF), hold +10.1 ps at FF, no slew miss, DRC,
LVS and IR drop (1.69% VDD, 1.89% VSS) among them. Open, each in
signoff/pending: flat timing across both levels, which reads the tex_data
outputs and a few input and scan paths worse than the tiles' views do, and
the own clock-tree slew check (91.5 ps against 90 ps at one gate subtree's
root). The RTL is frozen at 12bb759, with one change after the freeze, the
collector's column registers at 6219f5c (doc/plan.rst, RTL freeze).
Figures below come from commit 6378f7e and later, from the runs named in
runs/README.rst; the top's routed figures from top-route-8, made by the
flow at 7e2ea3f (floorplan to routing), 7eccee5 (ECO and its
threshold-voltage stage) and 203d976 (last-violation stage and the final
stage).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 943 ps at SS, 0.63 V, 100 C | setup +30.5 ps (sign-off) | tile-route-4 |
| Hold, tile | met at FF | +5.7 ps (sign-off) | tile-route-4 |
| Core clock, top | 943 ps | setup +4.0 ps at SS, +97.6 ps at TT, +150.3 ps at FF; hold +10.1 ps at FF, +16.9 ps at TT, +18.1 ps at SS (sign-off, final database) | top-route-8 |
| Throughput | 1000 accepted beats per 1000 cycles | 1000 | bench workload |
| Latency | equal for every quad, at most 44 | 40 in all runs | bench, scripts/check_latency.py |
| Tile size | about 28,000 cells (corrected to 32,400) | 32,622 synthesized, 35,814 routed | tile-route-4 |
| Top own logic | about 19,000 cells | 31,942 synthesized (28,486 in the top and 3,456 in the record OR links) | top synthesis at 6219f5c |
| Whole unit | about 470,000 cells | 553,894 synthesized with 16 tiles | top and tile synthesis at 6219f5c |
| Scan | 8 chains a tile and 8 at the top, at most 800 flops | tile 8 of 514, all shift (scan-shift-tile); top 7 of 741 to 742 and a ring chain of 579; all 136 chains of the final top shift (scan-shift-top) | tile-route-4, top-route-7 |
| SLVT share | at most 28% | tile 0.9%; top 2.5% of 48,724 cells (make check-vt-top) | tile-route-4, top-route-8 |
| Static IR drop | 0.75% tile, 2.25% top | tile within its limit (sign-off); top 1.69% VDD, 1.89% VSS (sign-off; 2.29% and 2.99% on top-route-6) | tile sign-off, top-route-8 |
| Clock transition | 90 ps on every clock pin (SDC); 60 ps at TT (sign-off) | tile 70.2 ps at SS; top: sign-off's clock-pin check passes, and the own check reads 91.5 ps at SS at one gate subtree's root (make clock-slew-top, final database) | make clock-slew-tile, top-route-8 |
| Port register skew, top | 5% of the period (47.15 ps) | 25.9 ps (sign-off; clock skew 56.2 ps, latency 585.4 ps) | top-route-7 |
| Fanout | at most 16 loads per tile register | 16 | scripts/check_fanout.py |
| Stage balance | no stage negative, none above 314 ps | passes, reciprocal stage 0 at 280.6 ps | make stage-balance on tile-route-4 |
| Outline | within 1.2:1, channels at most 12 um | top 464.4 x 445.2 um (1.04:1), channels 11.8 to 11.9 um; tile 99.63 x 82.62 um | top floorplan |
| Tile power | | 12.34 mW on the workload at TT | tile sign-off |

## What is closed and what is open

Closed:
- Specification, reference model, bit-exact unit vectors and case pool.
- Full-size RTL of both levels and the self-checking testbench, passing
  through sign-off with 100% line and branch coverage.
- The tile from synthesis to GDS and views, signed off (SIGNOFF PASS), with
  the project's own checks passing on it: stage balance, clock-tree slew,
  scan shift, four-state reset, fanout and SLVT share.
- The project's own scripts: latency, stage balance, SLVT share, register
  fanout, floorplan and scan targets, scan shift simulation
  (scripts/scan_shift), four-state reset simulation (tb/four_state), flat
  timing (scripts/flat_timing.py) and clock-tree slew (scripts/clock_slew.py),
  each with a `test-` target that must see it fail on a bad input. Flat
  timing and its test ran on the routed top (runs/top_route_4.rst), and flat
  timing again on top-route-5 to top-route-8 (runs/top_route_8.rst). The scan
  trace's pass through gates that shift mode holds open has a case of its
  own (tests/cases/scan_held_gate.v), which passes only through that gate and
  fails once the gate is blocked (`make test-scan-shift`).
- `make signoff` (flow/signoff.mk): both levels to GDS, both sign-off runs and
  every own check, listing every failing step.

- The top through detailed routing (no overflow, no markers), its ECO,
  threshold-voltage and last-violation stages and GDS, all from make
  (runs/top_route_8.rst). Its views (LEF, Liberty at SS, TT and FF, each in
  a session of its own, from the constraints without the clock ports'
  driving cell) were written again on top-route-8's final database with the
  commands of `make views-top`.
- Static IR drop at the top: 1.69% on VDD and 1.89% on VSS (top-route-8). The worst points
  of top-route-6 sat on single rails without vias (the first rail above
  each tile pin strip, the rail touching each bank's halo); those rows are
  cut from the floorplan.
- The record links from the far rows no longer miss: the collector's
  register sits before the OR between columns, one a column at the foot of
  the band (the one RTL change after the freeze, doc/plan.rst).
- On the final top: all 136 scan chains shift (make scan-shift-top), no
  control output is unknown after reset (make four-state-top), and the
  SLVT share is 2.5% (make check-vt-top), on top-route-8's final database.

- The top's sign-off (SIGNOFF PASS, runs/top_route_8.rst): setup, hold
  and slew met at every corner in both modes after the last-violation stage
  (buffers at the drivers of 14 band nets with slew misses, 64 hold cells,
  routed incrementally). The record links and every other net across a
  tile run on M6 and M7 (flow/top/read.tcl, nets across the tiles).

Open (each in signoff/pending):
- The global-route stage gives the M6 to M7 range to the record links
  alone; the ECO reroutes every net across a tile on it. The range at
  global route for all of them was run once on the same tree (no
  overflow, 9% less wire, setup -20.5 ps against -60.9 ps on its routes)
  and not yet taken through routing.
- The ECO reroutes the whole top, since routing only the touched nets left
  893 markers on top-route-6 that did not clear; the clock nets that it
  does not touch keep their wires.
- Flat timing across both levels (make flat-timing), run on top-route-8's
  database before its last-violation stage: setup -40.4 ps at SS in func
  (184 endpoints, the tex_data pins), +67.6 ps at TT; hold -18.0 ps at FF
  in func (15 endpoints) and -11.5 to -15.9 ps at the other corners. Its run
  on the final database was stopped to free the machine for sign-off.
- The own clock-slew check (make clock-slew-top) on the final top: 91.5 ps
  at SS against the SDC's 90 ps at the east coefficient gate's subtree
  root; 74.1 ps at TT and 74.0 ps at FF; sign-off's own clock checks pass.
- The mutation checks pass their thresholds with survivors that
  doc/verification.rst argues one by one. Tile mutant 104 (a tile's
  `res_valid`) shows at no top port; the four-state bench checks it instead.
- The tile's outline is 1.21:1 (99.63 x 82.62 um). The 1.2:1 outline limit is
  taken as the die's, which is 1.04:1.

## Building

The project needs the machine's tools: `signoff` (the project's sign-off),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 and the ASAP7 platform under `$FLOW_HOME`.

Test command (the landing check): `make ci`

| Target | What it builds |
|---|---|
| `make synth-tile`, `make place-tile` | tile netlist and placed database |
| `make synth-top`, `make place-top` | top netlist and placed database |
| `make route-tile`, `make views-tile`, `make signoff-tile` | routed tile, its views and its sign-off run |
| `make check-latency`, `make stage-balance`, `make check-vt`, `make check-fanout` | the project's own checks; each has a `test-` target that runs it on a bad input |
| `make scan-shift-tile`, `make four-state-tile`, `make clock-slew-tile` (and `-top`), `make flat-timing` | netlist simulations and timing checks of the final databases |
| `make route-top`, `make eco-top`, `make final-top`, `make views-top` | the top through detailed routing, its ECO on the routed database (repair and whole reroute, then threshold-voltage swaps without a wire), GDS and views |
| `make signoff` | everything above and both sign-off runs, outside CI |
| `make ci` | model checks, sign-off of lock, design, bench and mutants, tile through global placement with its checks, early sign-off of both levels |

`build/` holds every generated file and is not committed.

## Documents

- doc/plan.rst: the specification, with number formats, beat layouts, rules,
  cycle budget, clocks, scan and floorplan.
- doc/interface.rst: what is seen at the ports and registers.
- doc/design_review.rst: the plan's review and where each case is tested.
- doc/verification.rst: the testbench's runs and checks, mutants, coverage and known weaknesses.
- doc/integration.rst: notes for the shader-engine integration.
- runs/: the run table and run records.
