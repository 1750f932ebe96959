top_route_4
===========

The top from placement to detailed routing on the frozen RTL and the
signed-off tile's views, with the flow as committed at c70ce1b and later
(``make place-top cts-top groute-top route-top``, ``TOP_THREADS`` 8 to 12).

The register tree
-----------------

The tree builder builds its H-tree over the box of all registers of a clock.
Two ``pix_valid`` registers, placed in the channel above their first-row
tiles, stretched that box from the band down to y = 99 um (``CTS-0024``
printed a sink region 341 x 246 units of 1.35 um), so the tree's trunk ran
through the tile rows and one of its branches reached the collector over
402 um of unbuffered wire. Placement now moves every register below the band
to the band's foot at its own x (625 registers, most of them from the
channel under the band), and the tree stage puts repeaters every 60 um on
any clock wire that runs more than 80 um from its driver to a load (26
repeaters on 19 wires, among them the root wires from the port: 254 and
176 um).

==============================  ==============  ==============
Figure                          top-cts-4       top-cts-5
==============================  ==============  ==============
Register spread at SS           371.0 ps        90.6 ps
Register spread at FF           373.6 ps        73.2 ps
Delay stages at the port        5               17
Setup WNS at SS after repair    -62.0 ps        +2.8 ps
Hold WNS at FF after repair     -153.8 ps       +5.8 ps
Instances after repair          53,141          48,630
==============================  ==============  ==============

The tile pins lead the registers' mean by 208.7 ps at SS after repair,
against the tile's insertion of 235.2 ps.

Global and detailed routing
---------------------------

With 30 overflow iterations the global router reached zero overflow in 18
(12.5 minutes), and the detailed router ended with no markers, both on
this tree (``top-route-4a``). The routes were slow, though: setup read
-288.0 ps on the global routes after their repair and -320.1 ps (TNS
-22,436 ps, hold -31.7 ps at FF) on the extracted detailed routes. The
worst path runs from a column coefficient register to the fourth tile of its
column::

    coef_data[136]$_DFF_P_/QN                   765.9 ps
    place16702/Y (BUFx5)                        952.3 ps
    g_tile[14].u_tile/coef_data[136]           1692.8 ps   740.6 ps of wire
    slack                                      -320.1 ps

That net ran along the horizontal channels on M4 and down the column
channels on M5, around the tiles rather than over them on M7. The global
router counts about half of M7's tracks over a tile: with the top's own
straps taken out and the tiles removed its M7 resources were 5.62 M, and
3.69 M with the tiles in place, although the tile's abstract blocks only M1
to M6. Its overflow iterations then move the column buses into the channels.
With ``-resistance_aware`` the same tree read -118.9 ps of setup and
-2,609 ps of TNS on global routes before any repair, with a wire demand of
2.52 M against 2.93 M, and the flow now routes so.

Routed with resistance-aware global routing (``top-route-4``)
-------------------------------------------------------------

==============================  ====================
Figure                          top-route-4
==============================  ====================
Global route                    zero overflow, 24.8 minutes, 1.55 M um
Setup at SS on global routes    -54.1 ps (TNS -371 ps), after repair
Hold at FF on global routes     +6.0 ps
Detailed route                  0 markers (12 threads)
Setup at SS, extracted          -181.6 ps (TNS -2,728 ps)
Hold at FF, extracted           -10.2 ps
==============================  ====================

The worst paths still end in long wires to the tiles: a column coefficient
net with four tile loads, 590 um of wire of which 224 um on M5 in a column
channel, took 645.6 ps, and a scan input took 372.6 ps over 375 um of M7.
Placement and the tree's repair judge these wires at the kit's average
resistance and leave them whole.

Sign-off on the routed top
--------------------------

``make final-top`` stopped on fill next to SLVT cells (``DPL-0050``); the
final stage now offers SLVT fill too. The final stage was then run on the
routed database as it stood, without the ECO stage, and ``signoff run
signoff/tcu_top.toml`` judged the result (``build/signoff/tcu_top``, 8 to 10
cores, about 30 minutes, DRC most of it). Every layout check passed: DRC
(on 423 of 2,115 windows, as the command draws them), LVS, antenna,
routing, grid, macros, placement, parasitics and corners, and with them
gate simulation, equivalence, RTL, structure, power, bench, coverage and
mutants. Open:

* slack: setup -149.8 ps at SS in func (56 endpoints, 1.88 ns in all), -37.5
  ps at TT; hold -16.7 ps at SS and -10.2 ps at FF.
* electrical: 2,155 pins over the slew limit, nearly all on one net: the
  first tile row's record links take a constant 0 on their chain input, and
  synthesis gave the 864 inputs of the kept link modules a single tie cell
  (31.24 ns of slew). Four outputs are over the capacitance limit (101.6 fF
  against 92.16).
* clocks: port register skew 78.3 ps at SS against 47.15 (the collector's
  ``tex_data`` registers), and 61.7 ps of clock slew at TT against 60 on 8
  pins.
* ir: 17.5% drop on VDD and 20.3% on VSS against 2.25%. The worst cells are
  the record links, which sit in the 3 um strip above each tile's pins. The
  grid keeps M5 out of that strip so that no strap shorts a pin, so those
  rows are fed along their M1 and M2 rails only. The grid needs straps of
  its own there, or the links another row.
* crossings: the entries named the RTL's registers (``u_ring.request``); in
  the final netlist they are flat (``request``). Renamed, the check passes
  (``signoff run --only crossings``).

A second whole run with ``--record`` (``runs/signoff.csv``), after the
pending rows were brought up to date, passed 25 checks, left ir, slack,
clocks and electrical open on their rows, found no antenna rules in the kit
(N/A), passed DRC on its windows in 2,510 s, and failed only on the stale
pending row for its own record.

The own checks on the same netlist: ``make scan-shift-top`` shifted all 136
chains (the trace now passes the AND that gates each tile's scan output with
``scan_en``), ``make four-state-top`` passed 20 of 20, and ``make
clock-slew-top`` read at most 82.4 ps of clock transition at SS, 73.9 ps at
FF, against the SDC's 90 ps on all 7,081 clock pins.

``make flat-timing`` read the top's final netlist and SPEF with the tile's
netlist and SPEF under all sixteen instances (612,341 cells, 5 to 6 minutes
and 8.5 GB a session, 4 threads):

=====  ======  =========  ==========  =====  ========  ========  =====
Mode   Corner  Setup WNS  Setup TNS   Viol   Hold WNS  Hold TNS  Viol
=====  ======  =========  ==========  =====  ========  ========  =====
func   SS      -471.9     -50,441.5   581    -61.8     -198.2    10
shift  SS      +247.3     0.0         0      -56.7     -171.7    8
func   TT      -282.5     -4,501.9    66     -22.6     -136.0    13
shift  TT      +413.0     0.0         0      -18.4     -119.4    13
func   FF      -155.2     -570.8      13     -19.1     -302.2    57
shift  FF      +504.0     0.0         0      -19.1     -257.2    50
=====  ======  =========  ==========  =====  ========  ========  =====

Flat, the worst path is the same column coefficient wire, but it ends at
the tile's input hold buffer and register: the 132 fF wire leaves a 116 ps
slew there and the buffer takes 1,042.8 ps with the wire, 320 ps worse than
the tile's timing view gives at its pin. Wires to the tiles need repeaters
before the tile's views can stand in for the flat timing.

ECO stage
---------

``eco-top`` reads the routed database and its extraction, splits wires over
120 um, sizes cells, repairs hold and gives every tie load its own tie
cell, then routes the touched nets again. Its repair took setup from -181.6
to -71.6 ps at SS (2,794 buffers, hold +6.0 ps) before rerouting. Three
ways of running it failed first, each now written into the script: timing
repair with buffering stopped on a net whose global route missed a pin
(``RSZ-0074``) and spent 20 minutes on one endpoint without gain; with no
global route in the session the first cell swap crashed in the router's
callback (``addDirtyNet``); and the tie-cell repair ahead of the others left
an inconsistent parasitics state (``EST-0104``). Its incremental global
route of 6,502 nets was still running when this record was written.
