top_route_6
===========

The top from synthesis to detailed routing again, after the sign-off of
``top-route-5`` had named its setup misses, on the signed-off tile's
views. The flow is as committed at 4332f8c (``make synth-top``, then
``make cts-top`` with ``TOP_THREADS`` 8 and ``make groute-top`` with 4,
which placed again after a change to the common script with the same
figures, ``make route-top`` and ``make final-top`` with 12).

What changed and why
--------------------

* Collector. In ``top-route-5`` 94 of the 133 setup misses at SS ran from
  the far tile rows through the column's record links into the collector's
  ``tex_data`` registers (-100.8 ps): three links over the tiles, 150 to
  206 ps each, and then up to 220 um across the band to a register after the
  OR between columns. The register now sits before that OR, one a column at
  the foot of the band above the column's first-row link (864 flops in
  place of 432; the RTL change and its reason are in doc/plan.rst, RTL
  freeze). The ports see the same values in the same cycles: bench (latency
  40), coverage and the design check passed on the changed RTL, and the
  mutant draw caught 30 of 30 and 15 of 20 in control logic. The top's
  seven core chains now hold 741 or 742 flops.
* Column registers held. Like the record links, each column register and
  the reset gate in front of it are set above their first-row link, at the
  foot of the band, during global placement (864 registers).
* Global routing resources. Why the links' hops are slow was read from the
  routed database of ``top-route-5``: a link between two tile rows ran 25 um
  east into the vertical channel, 87 um north on M3 and back on M2 and M4,
  while M7 over the tiles carried 342 to 403 nets a column against its
  1,557 tracks. Closing the vertical channels beside the tiles on M2 to M6
  by region adjustments was tried on the tree of ``top-cts-6``; the global
  route then ended its 30 overflow iterations with overflow:

  ================================  =========  ==========  ============  =========
  Vertical channels on M2 to M6     Overflow   Wire (um)   Setup at SS   Runtime
  ================================  =========  ==========  ============  =========
  open (``top-route-5``)            0          1,568,638   -72.4 ps      48 min
  60% closed                        2,142      1,867,525   -481.5 ps     73 min
  closed                            2,999      1,928,408   -776.9 ps     84 min
  ================================  =========  ==========  ============  =========

  The channels stay open, and the settings are one procedure
  (``set_top_routing_resources``) that the route and ECO stages share.
* Clock gate outputs. The ECO stage sets a repeater on each clock gate
  output longer than 90 um: the wires from the two pixel gates to their
  subtrees' roots, which the own clock slew check had read at 130.5 and
  127.9 ps at SS.

Stages
------

==============================  ==============  ==============
Figure                          top-place-6     top-cts-7
==============================  ==============  ==============
Setup WNS at SS                 +8.7 ps         -20.5 ps
Hold WNS at FF                  -83.1 ps        +5.3 ps
Instances                       52,548          56,249
Register spread at SS           n/a             54.6 ps
Port registers at SS            n/a             616.7 - 659.6 ps
==============================  ==============  ==============

Placement repair set 7,132, 5,452 and 5,247 buffers in its passes, and the
tree's repair 1,361 hold buffers. The tile pins lead the band's registers:
441.2 ps against 642.1 ps at SS (tile insertion 235.2 ps). The worst path
after the tree's repair runs from ``in_valid`` into the slot registers.

Global routing took 57.9 minutes and reached zero overflow (1,615,508 um
of wire). On its routes setup read -53.6 ps at SS (TNS -1,085 ps) and hold
-2.4 ps at FF:

==========================================  =========  ===========
Endpoints at SS on global routes            Count      Worst (ps)
==========================================  =========  ===========
tile scan inputs                            21         -53.6
``tex_data`` pins from the column registers 38         -43.6
tile ``mat_data`` inputs                    7          -19.4
others in the band                          18         -17.5
==========================================  =========  ===========

Detailed routing ended with no markers in 35.3 minutes at 12 threads. On
the extracted routes setup read -100.5 ps at SS (TNS -5,280 ps) and hold
-7.0 ps at FF. The record links no longer miss; the worst paths now leave
the column registers for the ``tex_data`` pins on the east edge (-100.5 ps,
of which 154 ps in one ``NAND2x1`` that ORs two columns into a long wire),
then the tile scan inputs (-94.5 ps).

ECO stage
---------

``make final-top`` (12 threads) ran the ECO stage on the routed database
and the final stage after it. The stage first set a ``BUFx12f`` repeater
on each of the two pixel clock gates' outputs (98.3 and 111.4 um to their
subtrees' roots). Set after the extracted parasitics were read, the
repeaters had left the estimator in a state that the repair refused
(``EST-0104``), so they now go in before. On the extracted routes the
repair then set 1,309 buffers on 1,274 wires that it counted over 100 um
and 25 slew misses, resized 589 cells (313 up, 272 to another threshold
voltage) and added 279 hold buffers, and read setup -78.7 ps at SS (TNS
-901 ps) and hold +6.3 ps at FF. The incremental global route took the
3,422 touched nets, every net then lost its wires, and detailed routing
of the whole top ended with no markers. The stage took 46 minutes.

Its extraction read setup -108.1 ps at SS (TNS -6,336 ps) and hold
-10.4 ps at FF, worse than before the ECO, as on ``top-route-5``: the
rerouted column buses took other paths than the ones the repair was judged
on, and a coefficient bus to the far row now leads (-108.1 ps, against
-43.4 ps before). The hold misses at FF end on the pixel registers, whose
clocks the two new repeaters made later; the repair saw those clocks on the
gates' old wires and did not see them. The final stage's extraction of the
filled layout read -108.1 ps and -10.4 ps again; 47,208 standard cells of
7,487.5 um2 before fill.

The ECO stage had started the incremental global route only after its
repair, and the nets of 209 hold buffers got no guide and no wire; the
detailed router counted no marker on them, and only sign-off found them
(routing and LVS opens, parasitics missing). That ECO database's sign-off
(stopped after its first checks) read setup -108.1 ps and hold -10.4 ps,
IR drop 2.40% and 2.99%, 277 slew misses, and the clock-pin slew below. The
stage now starts the incremental route before its repair, and fails when
any net with two pins or more has no wires; the loop that it uses lists
the 209 nets on that database. Run again so on the same routed database in
a scratch folder (``build/tcu_top_eco3``, 6 threads, 62 minutes), its
repair read the same -78.7 ps and +6.3 ps, detailed routing ended with no
markers, and no net was left without wires; its extraction read setup
-112.3 ps at SS (TNS -6,949 ps) and hold -8.0 ps at FF. Rerouting the whole
top loses what the repair gains three times now (``top-route-5`` and both
runs here): the next ECO has to keep the old wires of the nets that it does
not touch.

Final stage and sign-off
------------------------

The GDS and the views come from the routed database without the ECO
(``final.tcl`` with ``STEP_IN=5_2_route``, by hand, then the stream and
``make views-top``): 45,618 standard cells of 7,111.1 um2 before fill,
setup -100.5 ps at SS and hold -7.0 ps at FF on the final extraction, and
no net without wires.

``signoff run signoff/tcu_top.toml -j 8 --record`` (``build/signoff/tcu_top``)
judged it. DRC, LVS, routing, grid, parasitics, placement, macros, power,
equivalence, RTL, gate simulation, structure, crossings, bench, coverage,
mutants, SDC, constraints and exceptions passed:

==============================  ==========================  ==========================
Check                           top-route-5                 top-route-6
==============================  ==========================  ==========================
Static drop, VDD / VSS          1.98% / 1.82% (pass)        2.29% / 2.99%
Clock-pin slew at TT            44.2 ps (pass)              76.1 ps, 4 pins over 60
Slew at SS                      290 pins over               330 pins over
Setup at SS, func               -141.7 ps (133 endpoints)   -98.6 ps (151 pins, 86 endpoints)
Setup at TT, func               +3.5 ps                     +23.9 ps
Setup at FF, func               +88.9 ps                    +94.0 ps
Hold at FF                      -12.2 ps (17 endpoints)     -7.0 ps (27 endpoints)
Hold at SS / TT                 -1.1 / -4.6 ps              -3.8 / -3.2 ps
==============================  ==========================  ==========================

Setup at SS now misses on two groups. The column registers drive the
``tex_data`` pins across the band (151 pins, 3.65 ns in all): from
``column_q[50]`` the path passes two weak repeaters, a ``NAND2x1`` of
154 ps that joins two columns into a long wire, and the port buffer, and
arrives 98.6 ps late against the 425 ps output budget. The other 86
endpoints:

==========================================  =========  ===========
Setup endpoints at SS, sign-off             Count      Worst (ps)
==========================================  =========  ===========
``tex_data`` pins from the column registers 151        -98.6
tile scan inputs                            13         -96.3
tile ``coef_data`` inputs                   4          -43.4
gradient ``fma2`` stage 3                   22         -30.8
column registers, from the core reset       40         -18.1
tile ``mat_data`` and ``mat_index`` inputs  3          -12.8
others in the band                          4          -8.5
==========================================  =========  ===========

No record link misses: the paths from the tiles into the column registers
meet setup, and the column registers miss only on their reset, which
reaches them through a chain of seven ``BUFx3`` and ``BUFx5`` repeaters
across the band. Both new misses are a wire and a cell size away from their
budgets, which the ECO stage's repair would take, if its reroute kept them.

The clock-pin slew and both IR hot spots sit where the column registers
crowd the band's foot. The slow leaf, ``clkbuf_leaf_197_clk_root_regs``,
stands just below bank 0 at (202.6, 395.6 um), where column 1's
registers lie, and it is also the worst VSS point; the worst VDD point is
a record link above tile 7 at (193.8, 95.9 um), in the same column. The
registers need spreading along the foot, or the grid more straps there.

The whole run's verdict was SIGNOFF FAIL: the clocks and IR rows were
added to ``signoff/pending`` only after it had read them. ``signoff run
--only clocks,ir`` with the rows in place (``build/signoff/top_quick``)
ended SIGNOFF PARTIAL with both OPEN (IR 730 s, clocks 914 s).

The level check failed as well: the tile's sign-off record predated the
collector's RTL change, which the tile's configuration reads with the rest
of ``rtl/`` although no tile module changed. The tile's whole run on the
current RTL (``signoff run signoff/tcu_tile.toml -j 6``, 14.6 minutes)
ended SIGNOFF PASS, and ``signoff run --only levels`` on the top then
passed.

Own checks on the same netlist
------------------------------

``make clock-slew-top`` failed: 118.6 ps at SS against the SDC's 90 ps at
``clkbuf_0_u_dispatch.pix_west_clk/A`` and one more pin (99.6 ps at TT,
91.3 ps at FF), the wire from the west pixel clock gate to its subtree.
On the ECO stage's database, with its two repeaters on the pixel gates'
outputs, the same check had passed at 85.5 ps (its worst pin then the
register leaf below bank 0). ``make scan-shift-top`` shifted all 136
chains of the signed-off netlist (the top's seven core chains of 741 and
742 flops among them). ``make four-state-top`` passed on the signed-off
netlist (and on the ECO stage's, 20 checks).
``make flat-timing`` (the tile's netlist and SPEF under all sixteen
instances, 3 threads, 4.5 to 7 minutes a session):

=====  ======  =========  ==========  =====  ========  ========  =====
Mode   Corner  Setup WNS  Setup TNS   Viol   Hold WNS  Hold TNS  Viol
=====  ======  =========  ==========  =====  ========  ========  =====
func   SS      -127.5     -10,613.5   311    -3.8      -7.1      5
shift  SS      +263.4     0.0         0      +22.8     0.0       0
func   TT      +7.6       0.0         0      -3.2      -10.3     6
shift  TT      +424.4     0.0         0      +9.4      0.0       0
func   FF      +83.9      0.0         0      -7.0      -84.3     28
shift  FF      +513.4     0.0         0      -6.5      -44.0     14
=====  ======  =========  ==========  =====  ========  ========  =====

Against ``top-route-5`` (-169.3 ps and -24.5 ps), setup and hold at SS
improved; setup at TT is now met. Flat setup counts more endpoints, as it
follows the tile inputs to the tiles' first registers.
