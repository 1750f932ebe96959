top_route_8
===========

The top from floorplan to sign-off again, after the sign-off of
``top-route-7`` had left slew misses on the record links, hold misses behind
the ECO's pixel gate repeaters and a tex_data path loaded by a far scan
wire. Same netlist and tile views as ``top-route-7``. The flow is as
committed at 7e2ea3f (``make final-top`` with ``TOP_THREADS`` 12, floorplan
to final stage), and the ECO again at 7eccee5 (8 threads, from the routed
database of 7e2ea3f), then the last-violation stage at 203d976 (10
threads); see each section. The final top of this record is the
last-violation stage's, on the second ECO run's database
(``build/tcu_top_e2``, copied to ``build/tcu_top``).

What changed and why
--------------------

* Record links on M6 and M7. On ``top-route-7`` 716 of the 3,456 record
  links had over 50 um on M2 to M5 (the global router sent them through the
  vertical channels), and sign-off found 255 of its 325 slew misses at their
  loads. The global router keeps a layer range of its own only for a clock
  net that drives no register clock pin, so the links are marked as clock
  nets while it routes them and as signals again afterwards, and the clock
  range is M6 to M7 (``global_route_top`` in ``read.tcl``). Tried first on a
  four-cell case: a net so marked took M6 and M7, its unmarked twin M2 and
  M3.
* Pixel gate repeaters in the tree stage. Set in the ECO on ``top-route-7``,
  they made the pixel registers' clocks later than routing and the ECO's
  hold repair had read; six scan inputs missed hold by 5.7 ps. They are now
  set after the tree is built (95.6 and 107.1 um, one repeater each).
* Far scan loads. After restitching, a register's QN can drive its
  functional loads and a far SI wire (``u_collect.column_q[177]``: 17.5 fF,
  172 ps of slew, -16.0 ps at sign-off). An SI pin over 20 um away from a
  register that has functional loads gets a buffer beside the register: 386
  on this tree.
* Tile lead by measured stages. The ECO takes one delay stage at a time out
  of the register side and measures the lead again on the extraction. On
  ``top-route-7``'s routed database one stage took 38.9 ps (lead 283.3 to
  244.4 ps against 235.2 ps), where three stages had been taken on a
  16.7 ps estimate.
* Slew margin of 25% at placement's repair (70 slew misses in the band off
  the links on ``top-route-7``), and the final stage reads the constraints
  again on its extraction.

Stages (7e2ea3f)
----------------

==============================  ==============  ==============
Figure                          top-place-8     top-cts-9
==============================  ==============  ==============
Setup WNS at SS                 +39.5 ps        +20.7 ps
Hold WNS at FF                  -83.8 ps        +6.1 ps
Instances                       53,134          57,260
==============================  ==============  ==============

Placement took 5 minutes, the tree stage 5. Global routing took 56 minutes
and ended with no overflow (1,585,958 um, M7 at 25.4% against 20.5%); on its
routes setup read -60.9 ps (TNS -606 ps) and hold -1.3 ps. None of the
record links' guides has more than 20 um on M2 to M5. Detailed routing
ended with no markers in 33 minutes at 12 threads, and on its extraction
setup read -131.6 ps at SS (TNS -2,793 ps) and hold -13.3 ps at FF.

The worst paths were the column coefficient buses into tiles 7 and 15
(``coef_data[405]`` to tile 7: a ``BUFx2`` repeater at 230.5 ps). Their
repeater hops between tile rows now detoured: ``net1874`` (94 um between
its pins) routed 513 um, 283 of them on M3; an own session on the
extraction counted 243 pins over the slew limit at SS, none of them on a
record link, the worst 1,602 ps at that net's load. Counting the M7 wires
that cross each tile's middle in 4 um bins showed the exchange: over the
record pins' 36 um, where ``top-route-7`` had almost no M7 wire, the bins
now held 20 to 27 wires each, and over the bus pins, where it had 20 to
26, as few as 3 to 10.

The ECO stage (41 minutes): one stage of 39.3 ps out (lead 270.0 to
230.7 ps against 235.2 ps), setup -89.8 ps after it; the repair resized or
added 1,282 cells (hold +10.0 ps, setup -76.8 ps); after the reroute
-106.3 ps and hold -7.7 ps. The threshold-voltage stage took 1,156 cells to
SLVT: setup -58.4 ps at SS (TNS -230 ps), hold -7.5 ps at FF.

Marking every net across a tile in the ECO alone changed nothing: run so
from the same routed database (6,862 nets), the ECO ended at -106.1 ps and
``net1874`` kept its 513 um. The ECO's global route takes a routed net's
guides from its wires.

ECO again, every net across a tile rerouted (7eccee5)
------------------------------------------------------

The ECO now takes the wires off the 6,862 nets whose pins lie on both sides
of a tile before its global route, which routes them afresh on the clock
layer range. Run from the same routed database (``build/tcu_top_e2``, 8
threads, 68 minutes): the realignment as before, repair to setup -69.7 ps
and hold +10.0 ps (1,170 cells new or resized), a reroute of every signal
net with no markers (943 clock nets kept their wires), and setup -56.8 ps
(TNS -2,410 ps), hold -8.6 ps on its extraction, against -106.3 ps without
the fresh routes. The threshold-voltage stage took 768 cells to SLVT:
setup +4.6 ps at SS (TNS 0), hold -8.5 ps at FF. The final stage counted
47,774 standard cells of 7,384.3 um2 before fill and read the same figures.

Global route with every net across a tile
-----------------------------------------

With the same marking in the global-route stage, on the same tree
(``build/tcu_top_b``, not taken further): no overflow after 57 minutes,
1,444,149 um of wire against 1,585,958 um, M7 at 36.9% and M3 at 9.1%
(25.4% and 15.4% before), setup -20.5 ps (TNS -235 ps) and hold -0.8 ps
on its routes against -60.9 ps. Its detailed route was stopped to free the
machine for the sign-off of the ECO's result.

Sign-off of the second ECO run's database
-----------------------------------------

``signoff run signoff/tcu_top.toml -j 8 --record`` judged the final
database of the second ECO run, before the last-violation stage existed. SIGNOFF OPEN, 27 checks
passed, among them DRC (51 minutes), LVS, routing, grid, parasitics,
placement, macros, power, IR drop, clocks, equivalence, RTL, gate
simulation, structure, crossings, bench, coverage, mutants, SDC,
constraints and exceptions; slack and electrical are open.

==============================  ==========================  ==========================
Check                           top-route-7                 top-route-8
==============================  ==========================  ==========================
Setup at SS, func               -6.6 ps (1 scan input)      +4.2 ps
Output setup at SS, func        -16.0 ps (1 tex_data pin)   met
Setup at TT / FF                +95.8 / +156.6 ps           +97.7 / +150.5 ps
Hold at FF, func and shift      -5.7 ps (6 endpoints)       -8.4 ps (6 endpoints)
Hold at TT / SS                 met                         +7.9 / +14.1 ps
Slew at SS                      325 pins over               27 pins over
Static drop, VDD / VSS          1.70% / 1.89%               1.69% / 1.89%
==============================  ==========================  ==========================

The hold misses are three ring registers behind ``ring_in_data[29]``,
``[31]`` and ``[33]`` (-8.4 ps at most), whose paths need about 100 ps of
delay at FF for the ring clock's uncertainty, and three hops in the band
(``u_gradient.u_fma2.stage2_exp[4]``, ``u_dispatch.tag_slot_q[7][3]`` and
``pix_data[428]``). The slew misses are the coefficient registers' D pins
and the placement repeaters after them, on band nets of 200 to 270 um
behind ``AND3x1``, ``OA211x2`` and ``AO21x2`` drivers (worst 445.6 ps at
``coef_data[148]$_DFF_P_/D``); none is on a record link.

Own checks on the final database: ``make check-vt-top`` passed (SLVT 2.4%
of 48,646 cells), ``make four-state-top`` passed, ``make clock-slew-top``
failed at 91.5 ps at SS against the SDC's 90 ps at the east coefficient
gate's subtree root (74.1 ps at TT and FF). ``make flat-timing`` read
setup -40.4 ps at SS in func (184 endpoints, TNS -3,950.7 ps, the
``tex_data`` pins from the column registers), +67.6 ps at TT, +128.3 ps at
FF; hold -15.2 ps at SS, -15.9 ps at TT and -18.0 ps at FF in func (15
endpoints at FF: ``scan_in[6]`` to ``u_dispatch.tag_last_q[23]``,
``in_data`` to ``beat_data``), -11.5 to -13.5 ps in shift.

Last violations, first try (not in make yet)
--------------------------------------------

``flow/top/eco_fix.tcl`` works on the final stage's input (``5_3_eco``) and
its extraction: each net with a load over the slew limit at SS gets a
``BUFx12f`` beside its driver that takes every load, hold is repaired with
delay cells, only the new cells move, and only their nets are routed again.
Run once from the second ECO's database (10 threads, 40 minutes): 14 nets
buffered (27 slew pins), 161 hold cells, 350 nets routed again with no
markers left; on its extraction setup +4.5 ps at SS, no slew miss, and
hold still -8.1 ps at FF (``ring_in_data[33]``, -3.8 ps at
``u_dispatch.tag_slot_q[7][3]``). The hold repair had read +8.0 ps: it ran
after the stage's global route, whose route estimates replaced the
extraction (setup read +101.3 ps there). The stage is not yet in the make
chain and its database was not signed off.

Last violations, second run (in make)
-------------------------------------

The stage now reads the extraction again after its global route and
repairs hold against 10 ps, and a second threshold-voltage pass follows
it (``make final-top``: ``5_4_fix``, ``5_4_vt``, then the final stage).
Run from the same database (10 threads, 31 minutes): 14 nets buffered at
their drivers, 64 hold cells, 156 nets routed again with no markers; on
its extraction setup -1.7 ps at SS (TNS -2 ps), hold +10.1 ps at FF and no
slew miss. The threshold-voltage pass took 27 cells to SLVT: setup +4.5 ps,
hold +10.1 ps. The final stage counted 47,852 standard cells of
7,394.6 um2 before fill and read the same.

A whole sign-off run on the final database with the two top pending rows
still standing found nothing failing under either (setup, hold and slew
met) and failed only on the rows; it was stopped during DRC, the rows
were removed (c72c1e8), and ``signoff run signoff/tcu_top.toml -j 10
--record`` ran again (``build/signoff/tcu_top``): SIGNOFF PASS, all 29 checks passed (DRC, LVS, routing, grid, parasitics, placement, macros, power, IR drop, clocks, slack, electrical, corners, equivalence, RTL, gate simulation, structure, crossings, bench, coverage, mutants, SDC, constraints, exceptions and the rest). Setup
+4.0 ps at SS, +97.6 ps at TT, +150.3 ps at FF in func; hold +10.1 ps at FF,
+16.9 ps at TT, +18.1 ps at SS; no pin over the slew limit; static drop
1.69% on VDD and 1.89% on VSS. ``make check-vt-top`` passed on it (SLVT 2.5%
of 48,724 cells). ``make scan-shift-top`` passed (136 chains), ``make four-state-top``
passed, and ``make clock-slew-top`` failed at 91.5 ps at SS at the east
coefficient gate's subtree root, as before the stage (74.1 ps at TT, 74.0 ps at
FF). The top's views (LEF, Liberty at SS, TT and FF, a session each) were
written on it with the commands of ``make views-top``.

Next
----

* Give the M6 to M7 range to every net across a tile at global route too
  (run once: no overflow, setup -20.5 ps on its routes) and take it
  through routing.
* The east coefficient gate's subtree root (91.5 ps of clock slew at SS).
* Flat timing on the final database (stopped for sign-off): the tex_data
  outputs (-40.4 ps at SS) and the hold paths that it reads worse than the
  tiles' views do.
