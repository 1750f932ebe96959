# Cofferdam-TCU

Cofferdam-TCU is the texture-coordinate transform and derivative unit of a
GPU pixel front end. It takes the interpolator's 256-bit stream of gradient
and quad beats, transforms texture coordinates and their screen-space
gradients by the active 4x4 texture matrix, projects them, and sends each
pixel's u, v, w and six derivatives to the texture address unit. The design
is a control top (`tcu_top`) with two 64 x 256 coefficient banks over sixteen
hardened pixel tiles (`tcu_tile`), built on ASAP7 for 1.06 GHz.

![Top level after placement, tiles as 80 x 80 um stand-in abstracts](doc/images/top_place.png)

**Status: not signed off.** Both levels are synthesized and placed at the
real clock, the testbench passes on the RTL, and the tile is being taken
through routing. No level has a SIGNOFF PASS yet. Figures below come from
the commit that states them and the run named in runs/.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 943 ps at SS, 0.63 V, 100 C | tile placed WNS +8.4 ps, top see runs/ | tile-place-4 |
| Hold | met at FF | tile placed +0.1 ps (ideal clocks) | tile-place-4 |
| Throughput | 1000 accepted beats per 1000 cycles | 1000 | bench workload |
| Latency | equal for every quad, at most 44 | 40 for every quad in all twelve runs | bench |
| Tile size | about 28,000 cells | 33,207 cells placed, 99.1 x 82.6 um | tile-place-4 |
| Top own logic | about 19,000 cells | 28,547 cells synthesized | top synthesis |
| Scan | 8 chains a tile, at most 800 flops | 8 chains of 509 to 510 | tile-place-4 |
| SLVT share | at most 28% | 0.3% (tile, placed) | tile-place-4 |
| Outline | within 1.2:1 | see doc/plan.rst, Floorplan | top floorplan |

## What is closed and what is open

Closed:
- Specification, reference model, bit-exact unit vectors and case pool.
- Full-size RTL of both levels, lint-clean, and the self-checking testbench
  (twelve runs) passing through `signoff run --only bench`.
- The tile through placement with its gate and floorplan check, and the top
  through placement on its floorplan.

Open (listed in signoff/pending and tb/pending where a check fails):
- Clock trees, routing, GDS and hand-off views at both levels.
- Full sign-off runs, flat timing, IR drop and the project's own scripts
  that need a routed database.

## Building

The project needs the machine's tools: `signoff` (the project's sign-off),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 and the ASAP7 platform under `$FLOW_HOME`.

Test command (the landing check): `make ci`

| Target | What it builds |
|---|---|
| `make synth-tile`, `make place-tile` | tile netlist and placed database |
| `make synth-top`, `make place-top` | top netlist and placed database |
| `make ci` | model checks, sign-off of lock, design, bench and mutants, tile through global placement with its checks, early sign-off of both levels |

`build/` holds every generated file and is not committed.

## Documents

- doc/plan.rst: the specification, with number formats, beat layouts, rules,
  cycle budget, clocks, scan and floorplan.
- doc/interface.rst: what is seen at the ports and registers.
- doc/design_review.rst: the plan's review and where each case is tested.
- runs/: the run table and run records.
