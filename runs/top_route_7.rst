top_route_7
===========

The top from floorplan to sign-off again, after the sign-off of
``top-route-6`` had placed both IR hot spots on single rails and named the
long-wire paths that routing slowed. Same netlist and tile views as
``top-route-6``. The flow is as committed at dcd2faa and 4c3ddb6
(``make groute-top`` with ``TOP_THREADS`` 8, ``make route-top`` with 9,
``make final-top`` with 12).

What changed and why
--------------------

* Rails without vias. The sign-off of ``top-route-6`` read its worst static
  drop on two rails, each one row: VDD at y = 95.85 um over x = 180 to
  200 um (25 nodes over 2.25%, a record link above tile 7) and VSS at
  y = 395.82 um over x = 190 to 220 um (52 nodes, below bank 0). The routed
  database showed why. Above each tile pin strip the M5 straps start at the
  first rail that a via fits on, 3.3 um (VSS) and 3.6 um (VDD) above the
  pins; the VDD rail 3.05 um above tile 7 had no via along the strip and
  was fed from its ends. Below each bank the halo ends 4 nm above the
  VSS rail at 395.82 um, and the grid sets no via on a rail that touches a
  halo. The rows on those rails are now cut: the strip cut reaches 3.3 um
  above the pins, and the row below each bank's halo goes (78 row pieces
  cut in all).
* Margins before routing. On ``top-route-6`` setup read +8.7 ps after
  placement and -100.5 ps on the extracted routes; the worst losses were on
  long wires (the ``tex_data`` paths through a ``NAND2x1`` left on a long
  wire, the tile scan inputs through weak repeaters). Placement and the
  tree's first repair now keep 40 ps of setup margin, the tree's last repair
  20 ps. Clock leaves are sized against 50 ps at SS in place of 60 ps.
* ECO stage. Routing only the touched nets was tried on ``top-route-6``'s
  routed database (509 new or resized cells, 859 nets): 893 markers (shorts
  on M6 mostly, in the band) stayed from the third iteration on, and came
  back unchanged when every net that they named had lost its wires, so the
  stage keeps its whole reroute. Its repair sets no repeater by routed
  length alone (1,309 before), repairs setup with 15 ps and hold with 10 ps
  of margin, and leaves threshold-voltage swaps in place. A second stage
  (``eco_vt.tcl``) then takes cells on failing setup paths to their SLVT
  twins on the rerouted extraction, which changes no shape; tried on the
  fixed ECO database of ``top-route-6`` it moved setup from -112.3 ps to
  -96.6 ps (879 cells).

Stages
------

==============================  ==============  ==============
Figure                          top-place-7     top-cts-8
==============================  ==============  ==============
Setup WNS at SS                 +39.5 ps        +23.8 ps
Hold WNS at FF                  -83.8 ps        +5.9 ps
Instances                       52,582          56,337
Port registers at SS            n/a             335.1 - 376.7 ps
==============================  ==============  ==============

Placement took 4 minutes and its repair added 23 cells for the margin. The
tree's repair set 2,629 hold buffers. Global routing took 52 minutes and
ended with no overflow (1,605,030 um); on its routes setup read -23.9 ps at
SS (TNS -238 ps, the tile scan inputs and the ``tex_data`` pins) and hold
-0.2 ps at FF. Detailed routing ended with no markers in 48 minutes at 9
threads; on the extracted routes setup read -58.3 ps at SS (TNS
-3,737 ps) and hold -21.9 ps at FF, against -100.5 ps and -7.0 ps on
``top-route-6``. The worst setup paths are the ``tex_data`` pins from the
column registers (-58.3 ps, eight repeaters of LVT and a port buffer of
74.6 ps) and the tile scan inputs (-53.2 ps, two SLVT repeaters of 92 and
93 ps on long wires); the worst hold paths leave tiles 0 and 1.

ECO stage, first run
--------------------

``make final-top`` (12 threads) ran the ECO stage as committed at 4c3ddb6 on
the routed database. It set a ``BUFx12f`` repeater on each of the two pixel
clock gates' outputs (95.5 and 107.8 um), and on the extracted routes its
repair set 34 buffers on 16 slew misses, resized 335 cells and added 479
hold buffers: setup -55.8 ps at SS (TNS -1,074 ps), hold +10.0 ps at FF.
The whole reroute ended with no markers, and its extraction read setup
-62.4 ps and hold -18.1 ps: the clock nets had been routed again with the
rest, and the column registers' clocks had moved. The threshold-voltage
stage took 385 cells to SLVT; the scan input paths, SLVT already, stayed at
-68.0 ps (TNS -2,732 to -668 ps).

``signoff run signoff/tcu_top.toml -j 6 --record --out
build/signoff/tcu_top_c1`` judged that database (SIGNOFF FAIL): DRC, LVS,
routing, grid, parasitics, placement, macros, power, the logic checks and
the constraint checks passed. IR drop and clock-pin slew passed, and failed
only because their pending rows stood with nothing under them: static drop
1.70% on VDD and 1.89% on VSS (2.99% and 2.29% on ``top-route-6``), after the
rail cut. Slack stayed open: setup -36.7 ps at SS (9 scan input endpoints),
output setup -25.9 ps (120 ``tex_data`` pins), hold -18.1 ps at FF (161
endpoints, from the tiles into the column registers) and -7.4 ps at TT.
Slew stayed open with 342 pins at SS.

The routed database gave the reason for the hold miss and for the scan
inputs. On the extraction the register tree's mean arrival at SS was
634.3 ps and the tile pins' 349.9 ps, a lead of 284.4 ps against the
tile's insertion of 235.2 ps, where the tree stage had set it on placement
estimates. The scan inputs' budgets follow the registers' arrival, so they
lost the excess, and the tiles' outputs reached the column registers early.

ECO stage, second run
---------------------

The stage now measures the lead on the extraction and takes the last
stages off the register side's delay chain (one a 16.7 ps of excess), and
the clock nets that the ECO does not touch keep their wires through the
reroute. Run as committed at 119df8e from the same routed database
(``build/tcu_top_eco5``, 8 threads, 45 minutes; its outputs then copied to
``build/tcu_top`` for ``make final-top``): the lead went from 282.0 ps to
211.5 ps with three stages out (a stage took about 23 ps on the routed
wires, not 16.7 ps), and setup read -52.1 ps and hold -12.3 ps before the
repair. The repair set 34 buffers on 16 slew misses, resized 215 cells and
added 323 hold buffers: setup -42.9 ps, hold +10.1 ps. 937 clock nets kept
their wires; the reroute of the other 49,428 nets ended with no markers in
55 minutes, and its extraction read setup -55.5 ps and hold -5.7 ps. The
threshold-voltage stage, reading the constraints again on the final tree,
started from -47.0 ps (TNS -1,458 ps), took 280 cells to SLVT and ended at
-39.0 ps (TNS -70 ps), hold -5.7 ps. The final stage (fill, 46,065
standard cells of 7,179.9 um2 before fill) read the same.

The threshold-voltage stage first read the constraints before the
extraction, as the final stage still does: the port budgets then followed
the unextracted tree, and ``tex_data`` read 26 ps better there than at
sign-off, where a whole run on that database (stopped after its timing
checks) found setup -6.6 ps at one scan input and -26.1 ps on 111
``tex_data`` pins. The stage now reads the constraints again on the
extraction (639ab16). Run so on the same ECO database
(``build/tcu_top_vt``, then copied to ``build/tcu_top`` for the stream),
it started from -53.8 ps (TNS -2,828 ps), took 1,188 cells to SLVT and
ended at -13.1 ps (TNS -23 ps), hold -5.7 ps. The final stage, which reads
the constraints before its extraction, printed -39.0 ps for the same
layout.

Sign-off
--------

``signoff run signoff/tcu_top.toml -j 8 --record`` (``build/signoff/tcu_top``)
judged the final database. DRC, LVS, routing, grid, parasitics, placement,
macros, power (243 mW), IR drop (1.70% on VDD, 1.89% on VSS), clocks,
equivalence, RTL, gate simulation, structure, crossings, bench, coverage,
mutants, SDC, constraints and exceptions passed:

==============================  ==========================  ==========================
Check                           top-route-6                 top-route-7
==============================  ==========================  ==========================
Static drop, VDD / VSS          2.29% / 2.99%               1.70% / 1.89% (pass)
Clock-pin slew at TT            76.1 ps, 4 pins over 60     pass
Slew at SS                      330 pins over               325 pins over
Setup at SS, func               -98.6 ps (237 endpoints)    -6.6 ps (1 scan input)
Output setup at SS, func        (in the above)              -16.0 ps (1 tex_data pin)
Hold at FF, func and shift      -7.0 ps (27 endpoints)      -5.7 ps (6 endpoints)
Hold at TT                      -3.2 ps                     met
==============================  ==========================  ==========================

The setup misses are the scan input of tile 0's first chain, which runs
376 um from the south edge through SLVT ``BUFx12f`` repeaters, two of them
at 92 ps on long wires, and ``tex_data[177]``. The hold misses are the
scan inputs of six pixel registers, each a direct hop from a register in
the gradient unit: the ECO's repeater on the west pixel gate's output makes
their clock later, and the repair read that clock on the gate's old wire.
The repeaters belong in the tree stage, where routing would extract them.
The slew misses are the record links' inputs in the top tile row: the link
net ``column_record[3894]`` from the link above tile 2 to the one above
tile 0 runs 267 um on M2 to M5 through the vertical channel (151 um of M3)
and none on M7, already in the routed database, where the repair's slew
check did not count it.

Own checks on the final database: ``make scan-shift-top`` passed (136
chains), ``make four-state-top`` passed, ``make check-vt-top`` passed
(SLVT 3.5% of 46,937 cells). ``make flat-timing`` read setup -31.7 ps at SS
in func (74 endpoints, TNS -569.7 ps, the ``tex_data`` pins), +93.6 ps at TT
and +151.8 ps at FF, and hold -5.7 ps at FF in func (the same six scan
inputs) and -2.2 ps in shift (one endpoint), +8.2 ps at SS and +1.7 ps at
TT. ``make clock-slew-top`` failed: 100.8 ps at SS against the SDC's 90 ps
at ``clkbuf_regs_0_clk/A``, the register tree's root buffer at the end of
the root wire from the west edge, and 94.7 ps at the east coefficient
gate's subtree root; the pixel gates' subtree roots pass.

A third ECO run (``build/tcu_top_eco6``, 12 threads, 42 minutes, not
committed) read the constraints again on the extraction before the repair
and gave the 514 register clock pins behind the two repeated pixel gates
16 ps more hold uncertainty for the repair. The repair set 834 hold
buffers (323 before) and left hold +10.0 ps, setup -42.9 ps; the reroute
ended with no markers, but its extraction read hold -15.7 ps at FF into the
pixel registers (from ``u_matrix.copy_q`` and ``active``) and setup
-50.1 ps. It was not taken further: the hold misses behind the repeated
gates follow the repeaters, not a margin.

Next
----

* Record links onto M7: the global router keeps the 95 um hops between
  tile rows off M7 over the tiles; a layer range of their own, or guides
  drawn for them, would end the slew misses and speed the links.
* The pixel gates' output repeaters in the tree stage, so that routing and
  the ECO's hold repair see them.
* The tile lead realigned by measured stages, one at a time.
* The scan inputs of the top tile row: a repeater more on their longest
  stages, or pins nearer their tiles if the plan allows.
