# Cofferdam-TCU

Cofferdam-TCU is the texture-coordinate transform and derivative unit of a
GPU pixel front end. It takes the interpolator's 256-bit stream of gradient
and quad beats, transforms texture coordinates and their screen-space
gradients by the active 4x4 texture matrix, projects them, and sends each
pixel's u, v, w and six derivatives to the texture address unit. The design
is a control top (`tcu_top`) with two 64 x 256 coefficient banks over sixteen
hardened pixel tiles (`tcu_tile`), built on ASAP7 for 1.06 GHz.

![Top level after detailed routing (top-route-6, 464.4 x 445.2 um): the control band with both banks and the keep-out at the northeast corner, over the 4 x 4 tile array; the channels between the columns are blocked for cells, the record OR links and the wire repeaters sit in the channels above the tiles, and the collector's column registers at the band's foot](doc/images/top_route.png)

**Status: the tile is signed off, the top is routed but not signed off.**
The tile's sign-off run passes every check (SIGNOFF PASS, recorded in
runs/signoff.csv) on the routed tile of runs/tile-route-4.rst, again on
the frozen RTL, and again at 022f5d1 after the top's RTL change. The top is routed with no overflow and no router markers on
that tile's views (top-route-6, runs/top_route_6.rst). `signoff run
signoff/tcu_top.toml --record` on it, without its ECO stage, passes DRC,
LVS, routing, grid, parasitics, placement, macros, the logic and function
checks and the timing constraints checks; slack (setup at SS, hold),
electrical (slew), clocks (clock-pin slew at TT on one leaf) and IR drop
stay open, each in signoff/pending with its figures. That whole run ended
SIGNOFF FAIL: clocks, IR and levels failed before their rows were on the
pending list (levels because the tile's sign-off record predated the
collector's RTL change). `signoff run --only clocks,ir` with the rows in
place then ended with both OPEN, the tile's whole run on the current RTL
ended SIGNOFF PASS again, and `signoff run --only levels` on the top then
passed. The ECO stage's database was not signed off: its
reroute left 209 hold-buffer nets without wires (found by sign-off, fixed in
the stage since). The RTL is frozen at 12bb759, with one change after the
freeze, the collector's column registers at 6219f5c (doc/plan.rst, RTL
freeze). Figures below come from commit 6378f7e and later, from the runs
named in runs/README.rst; the top's routed figures from 4332f8c and later.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 943 ps at SS, 0.63 V, 100 C | setup +30.5 ps (sign-off) | tile-route-4 |
| Hold, tile | met at FF | +5.7 ps (sign-off) | tile-route-4 |
| Core clock, top | 943 ps | setup -98.6 ps at SS, +23.9 ps at TT, +94.0 ps at FF; hold -7.0 ps at FF (sign-off, routed without its ECO) | top-route-6 |
| Throughput | 1000 accepted beats per 1000 cycles | 1000 | bench workload |
| Latency | equal for every quad, at most 44 | 40 in all runs | bench, scripts/check_latency.py |
| Tile size | about 28,000 cells (corrected to 32,400) | 32,622 synthesized, 35,814 routed | tile-route-4 |
| Top own logic | about 19,000 cells | 31,942 synthesized (28,486 in the top and 3,456 in the record OR links) | top synthesis at 6219f5c |
| Whole unit | about 470,000 cells | 553,894 synthesized with 16 tiles | top and tile synthesis at 6219f5c |
| Scan | 8 chains a tile and 8 at the top, at most 800 flops | tile 8 of 514, all shift (scan-shift-tile); top 7 of 741 to 742 and a ring chain of 579; all 136 chains of the routed top shift (scan-shift-top) | tile-route-4, top-route-6 |
| SLVT share | at most 28% | tile 0.9% | tile-route-4 |
| Static IR drop | 0.75% tile, 2.25% top | tile within its limit (sign-off); top 2.29% VDD, 2.99% VSS (sign-off; 1.98% and 1.82% on top-route-5) | tile sign-off, top-route-6 |
| Clock transition | 90 ps on every clock pin (SDC); 60 ps at TT (sign-off) | tile 70.2 ps at SS; top 76.1 ps at TT on 4 register pins (sign-off), 118.6 ps at SS at a clock gate subtree's root (make clock-slew-top) | make clock-slew-tile, top-route-6 |
| Port register skew, top | 5% of the period (47.15 ps) | 32.2 ps (sign-off; clock skew 55.9 ps, latency 610.8 ps) | top-route-6 |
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
  timing again on top-route-5 and top-route-6 (runs/top_route_6.rst). The scan
  trace's pass through gates that shift mode holds open has a case of its
  own (tests/cases/scan_held_gate.v), which passes only through that gate and
  fails once the gate is blocked (`make test-scan-shift`).
- `make signoff` (flow/signoff.mk): both levels to GDS, both sign-off runs and
  every own check, listing every failing step.

- The top through detailed routing (no overflow, no markers), GDS and its
  views (LEF, Liberty at SS, TT and FF, each in a session of its own). On
  top-route-6 its sign-off run passes DRC, LVS, routing, grid, parasitics,
  macros, placement, equivalence, gate simulation, crossings and the rest
  of the logic and constraint checks (runs/top_route_6.rst).
- The record links from the far rows no longer miss: the collector's
  register sits before the OR between columns, one a column at the foot of
  the band (the one RTL change after the freeze, doc/plan.rst).

Open (each in signoff/pending):
- The top's timing on the routed layout without its ECO
  (runs/top_route_6.rst): setup -98.6 ps at SS in func, on the 151
  tex_data pins that the column registers now drive across the band (a
  NAND2x1 that joins two columns drives a long wire) and on 86 register
  and tile endpoints (the tile scan inputs from the south edge, up to
  376 um; the coefficient and matrix buses to the far row); met at TT
  (+23.9 ps) and FF; hold -7.0 ps at FF; 330 pins over the slew limit, at
  repeaters on wires that routed longer than placement estimated.
- Clock-pin slew 76.1 ps at TT on four registers of one leaf just below
  bank 0 (sign-off's limit is 60), and static IR drop 2.29% on VDD and
  2.99% on VSS against 2.25% (1.98% and 1.82% on top-route-5): the column
  registers crowd the band's foot, column 1's under bank 0.
- The ECO stage (make eco-top) repairs the extracted timing (setup -78.7
  ps, hold +6.3 ps before rerouting on top-route-6), but the reroute of the
  whole top that it needs to route clean read -108.1 ps and -10.4 ps, and
  it had left 209 hold-buffer nets without wires, which only sign-off found.
  The stage now starts its incremental route before the repair and fails on
  any net without wires; run so, it left none and no marker, but read
  -112.3 ps and -8.0 ps: rerouting the whole top loses what the repair
  gains.
  `make final-top` goes through it; the signed-off GDS and views come from
  the final stage run by hand on the routed database (STEP_IN=5_2_route).
- Flat timing across both levels (make flat-timing) on the routed top:
  setup -127.5 ps at SS in func (311 endpoints), +7.6 ps at TT; hold
  -7.0 ps at FF (runs/top_route_6.rst).
- The own clock-slew check (make clock-slew-top) on the signed-off
  database: 118.6 ps at SS against the SDC's 90 ps at the root of the west
  pixel clock gate's subtree. On the ECO stage's database, with its
  repeaters on the two pixel gates' outputs, it passed at 85.5 ps.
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
| `make route-top`, `make eco-top`, `make final-top`, `make views-top` | the top through detailed routing, its ECO on the routed database, GDS and views |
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
