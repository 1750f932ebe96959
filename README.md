# Cofferdam-TCU

Cofferdam-TCU is the texture-coordinate transform and derivative unit of a
GPU pixel front end. It takes the interpolator's 256-bit stream of gradient
and quad beats, transforms texture coordinates and their screen-space
gradients by the active 4x4 texture matrix, projects them, and sends each
pixel's u, v, w and six derivatives to the texture address unit. The design
is a control top (`tcu_top`) with two 64 x 256 coefficient banks over sixteen
hardened pixel tiles (`tcu_tile`), built on ASAP7 for 1.06 GHz.

![Top level after detailed routing (top-route-8, 464.4 x 445.2 um, with the previous tile outline): the control band with both banks and the keep-out at the northeast corner, over the 4 x 4 tile array; the channels between the columns are blocked for cells, the record OR links and the wire repeaters sit in the channels above the tiles, and the collector's column registers at the band's foot](doc/images/top_route.png)

**Status: the tile is signed off at this commit; the top is not yet.** The
tile was reshaped to 98.388 x 83.700 um (1.18:1), within the specification's
1.2:1 outline limit, and its sign-off run on the clean build's tile passes
(SIGNOFF PASS, runs/clean_build_1.rst, tile-route-5). The top with the
reshaped tile was built in the same clean build up to its ECO stage: its
global route ended without overflow once M6 lost its 10% adjustment
(e2419e2), and detailed routing ended with no markers (setup -55.0 ps, hold
-17.5 ps; top-route-9). No route of the ECO that follows has ended clean
(top-route-9, 9b, 9c and 9d: 2,015, 1,033, 1,018 and 1,020 markers, most of
them in the 20 um above the top row of tiles; the last one a whole route
from a new global route, so the ECO's placement, not its incremental route,
is what fails). Lagging the top row's tile clocks by two stages cut the
ECO's hold repair from 1,069 delay cells to 205 and left setup at -33.3 ps
after repair instead of -83.4 ps. So no top of this commit has reached its
final stage or sign-off (runs/clean_build_1.rst). The last top sign-off
(SIGNOFF PASS, runs/top_route_8.rst) was on the previous tile outline
(1.21:1) and the flow at 7e2ea3f, 7eccee5 and 203d976. The RTL is frozen at
12bb759, with one change after the freeze, the collector's column registers
at 6219f5c (doc/plan.rst, RTL freeze). Tile figures below come from the
clean build at 543ad93 (tile stages; their inputs are unchanged since), top
figures from top-route-8 unless the row says otherwise.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 943 ps at SS, 0.63 V, 100 C | setup +28.0 ps (sign-off) | tile-route-5 |
| Hold, tile | met at FF | +5.7 ps (sign-off) | tile-route-5 |
| Core clock, top | 943 ps | setup +4.0 ps at SS, +97.6 ps at TT, +150.3 ps at FF; hold +10.1 ps at FF (sign-off, previous tile outline); with the reshaped tile routed at -55.0 ps and -17.5 ps, its ECO not yet routed clean | top-route-8, top-route-9 |
| Throughput | 1000 accepted beats per 1000 cycles | 1000 | bench workload |
| Latency | equal for every quad, at most 44 | 40 in all runs | bench, scripts/check_latency.py |
| Tile size | about 28,000 cells (corrected to 32,400) | 32,622 synthesized, 35,659 routed | tile-route-5 |
| Top own logic | about 19,000 cells (corrected to 32,000, doc/plan.rst) | 31,942 synthesized (28,486 in the top and 3,456 in the record OR links) | top synthesis at 6219f5c |
| Whole unit | about 470,000 cells | 553,894 synthesized with 16 tiles | top and tile synthesis at 6219f5c |
| Scan | 8 chains a tile and 8 at the top, at most 800 flops | tile 8 of 514 (make check-floorplan-tile); top 7 of 741 to 742 and a ring chain of 579 (make check-floorplan-top); all 136 chains of top-route-8's final top shift | tile-route-5, clean build's top placement, top-route-8 |
| SLVT share | at most 28% | tile 1.1%; top 2.5% of 48,724 cells | tile-route-5, top-route-8 |
| Static IR drop | 0.75% tile, 2.25% top | tile within its limit (sign-off); top 1.69% VDD, 1.89% VSS | tile-route-5, top-route-8 |
| Clock transition | 90 ps on every clock pin (SDC); 60 ps at TT (sign-off) | tile passes (make clock-slew-tile); top 91.5 ps at SS at one gate subtree's root (make clock-slew-top), before the tree stage sized the gates | tile-route-5, top-route-8 |
| Port register skew, top | 5% of the period (47.15 ps) | 25.9 ps (sign-off) | top-route-7 |
| Fanout | at most 16 loads per tile register | 16 | scripts/check_fanout.py |
| Stage balance | no stage negative, none above 314 ps | make stage-balance on the routed tile | tile-route-5 |
| Outline | within 1.2:1, channels at most 12 um; die area goals 8,240 and 207,000 um2 | tile 98.388 x 83.700 um (1.18:1, 8,235.1 um2); top 459.216 x 449.010 um (1.02:1, 206,193 um2), channels 11.724 to 11.772 um (make check-floorplan-tile, check-floorplan-top) | tile-route-5, clean build's top floorplan |
| Tile power | | 12.30 mW on the workload at TT | tile-route-5 sign-off |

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
  SDC of both levels with a generated manifest, and a LEF check; built so
  far only from top-route-8's databases.
- The ECO stages route again only the nets that they change, with one
  shared procedure (flow/top/eco_route.tcl: DRT-1231 retries, marker
  rounds, whole route); tried on top-route-8's routed database, 2,504 nets
  routed clean in 28 minutes (runs/clean_build_1.rst). On the clean build
  they have not ended clean (see Open).
- CI runs coverage with the function's sign-off, and the builds beside it.

Open (each in signoff/pending):
- The top with the reshaped tile: routed without overflow or markers, but
  no route of its ECO has ended clean (1,018 markers at best; a whole
  route from a new global route ends on 1,020, so the ECO's 295 new or
  resized cells make the placement fail where it routed clean without
  them). The next step is the top row's lag in the tree stage, so that the
  routed top leaves the ECO few hold misses (runs/clean_build_1.rst, Next).
  The top is therefore not signed off at this commit.
- Flat timing on top-route-8's final database: setup -54.1 ps at SS on four
  scan inputs into tiles, where the tile's views take every input arc at a
  BUFx4 edge and without the 5% derates; hold is met. The last-violation
  stage now repeats long single-load tile inputs, not yet run on a routed
  top.
- The own clock-slew check at the top (91.5 ps at SS on top-route-8); the
  tree stage now sizes the clock gates, not yet measured on a routed top.
- Worst paths after the tree: the tiles' scan inputs from the south edge
  to the tiles' north-edge pins (+1.9 ps at SS on the clean build's tree).
- Release 1.0 (the top's committed views with `[[rebuilt]]` entries,
  `signoff run --release` at both levels) waits for a signed-off top. The
  tile's release run passes on the clean build (SIGNOFF PASS with the
  release bars, 29 checks, runs/clean_build_1.rst).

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
| `make route-top`, `make eco-top`, `make final-top`, `make views-top` | the top through detailed routing, its ECO on the routed database (repair and incremental reroute of the changed nets, then threshold-voltage swaps without a wire), the last-violation stage, GDS and views |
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
