# Cofferdam-TCU

Cofferdam-TCU is the texture-coordinate transform and derivative unit of a
GPU pixel front end. It takes the interpolator's 256-bit stream of gradient
and quad beats, transforms texture coordinates and their screen-space
gradients by the active 4x4 texture matrix, projects them, and sends each
pixel's u, v, w and six derivatives to the texture address unit. The design
is a control top (`tcu_top`) with two 64 x 256 coefficient banks over sixteen
hardened pixel tiles (`tcu_tile`), built on ASAP7 for 1.06 GHz.

![Top level after placement on the tile's own abstract (457.5 x 438.2 um): control band with both banks and the keep-out at the northeast corner, over the 4 x 4 tile array](doc/images/top_place.png)

**Status: not signed off.** The tile is routed and its sign-off run passes
every check but one hold endpoint at FF (0.5 fs short) and the record, which
needs a recorded run. The top is placed with its clock tree built, but its
global route still overflows, so it has no final database and its sign-off
checks on layout stand in signoff/pending. Figures below come from commit
f56c8cc and later, from the runs named in runs/README.rst.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 943 ps at SS, 0.63 V, 100 C | setup +0.87 ps after routing (sign-off) | tile-route-1, sign-off of tcu_tile |
| Hold, tile | met at FF | -0.5 fs on one port path (sign-off), ECO in progress | tile-route-1 |
| Core clock, top | 943 ps | placed -64.1 ps (first-row scan inputs); +4.0 ps setup and +6.0 ps hold after the tree; not routed | top-place-2, top-cts-1 in runs/README.rst |
| Throughput | 1000 accepted beats per 1000 cycles | 1000 | bench workload |
| Latency | equal for every quad, at most 44 | 40 in all twelve runs | bench, scripts/check_latency.py |
| Tile size | about 28,000 cells (corrected to 32,400) | 32,426 synthesized, 36,084 placed | tile-synth-2, sign-off |
| Top own logic | about 19,000 cells | 28,547 synthesized | top synthesis |
| Whole unit | about 470,000 cells | 547,363 synthesized with 16 tiles | doc/plan.rst, Sizing |
| Scan | 8 chains a tile and 8 at the top, at most 800 flops | tile 8 of 509 to 510; top 7 of 679 to 680 and a ring chain of 579 | tile-place-4, top-cts-1 |
| SLVT share | at most 28% | tile 2.0% after routing | tile-route-1 |
| Static IR drop | 0.75% tile, 2.25% top | tile 0.31% (2.2 mV); top not run | sign-off of tcu_tile |
| Fanout | at most 16 loads per tile register | 16 | scripts/check_fanout.py |
| Stage balance | no stage negative, none above 314 ps | reciprocal stage 0 at 315.4 ps | scripts/stage_balance.py |
| Outline | within 1.2:1, channels at most 12 um | top 457.5 x 438.2 um (1.04:1), channels 10.1 to 10.2 um | top floorplan |
| Tile power | | 12.4 mW on the workload at TT | sign-off of tcu_tile |

## What is closed and what is open

Closed:
- Specification, reference model, bit-exact unit vectors and case pool.
- Full-size RTL of both levels and the self-checking testbench (twelve runs),
  passing through sign-off with 100% line and branch coverage and mutants
  at 30 of 30 over all modules and 18 of 20 in control logic.
- The tile from synthesis to GDS: placement, clock tree, routing with no
  router markers, DRC and LVS clean in the sign-off run.
- The top's floorplan, pins, banks, grid, placement and clock tree.

Open (each in signoff/pending):
- Top routing: global routing overflows by about 155,000, and the detailed
  router cannot reach the tile's M4 pins (runs/top_route_1.rst). The tile's
  north-edge pins must move from M4 and M6 to the vertical layer M5. Until
  then the top has no final database, GDS or sign-off run.
- The tile's last hold endpoint (an ECO stage, flow/tile/eco.tcl) and the
  recorded sign-off row.
- Reciprocal stage 0 is 1.4 ps too light for the stage-balance rule.
- Flat timing, the scan shift simulation, the four-state reset simulation and
  the clock-slew check are not written yet.
- RTL freeze is not declared.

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
