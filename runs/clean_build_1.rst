clean_build_1
=============

The first attempt at one clean build of both levels from a fresh clone, with
``build/`` empty at the start and ``make signoff RECORD=1`` at the pinned
thread counts (``THREADS`` 8 for the tile, ``TOP_THREADS`` 12, sign-off at 10
jobs). It started at 543ad93 in a clone of its own. Commits that touched
stages not yet run were pulled into the clone before make reached them,
which content stamps and file dates both allow. The tile was built and
signed off. The top's global route ended with overflow on the reshaped
floorplan, twice; the build was stopped there, the router's settings were
found on probes from the same tree (M6 without its adjustment, e2419e2), and
the build went on from its global-route stage at that commit, with its own
global route. The top's later stages and sign-off are recorded below as far
as they have run.

What changed and why
--------------------

* Tile outline. The tile was 99.63 x 82.62 um (1.21:1), over the
  specification's 1.2:1. At the same core area and starting utilization the
  core is now 14.6 um wider than tall, which gives 98.388 x 83.700 um
  (1.175:1, 8,235.1 um2 against the goal of 8,240 um2). The pin edge and the
  97 um pin span stay.
* Top channels. The top's floorplan follows the tile by query. With 11.8 um
  asked, the tile pitch rounded up to the 0.432 um grid gave 12.204 um
  between the columns, over the 12 um limit, so the first floorplan of this
  build was stopped and the channel set to 11.7 um (7af033c). The die is
  459.216 x 449.010 um (206,193 um2 against the goal of 207,000 um2), with
  channels of 11.772 um between the columns and 11.724 um between the rows.
* Global route gives M6 and M7 to every net across a tile, and the ECO
  routes again only the nets that it changes (see below).
* Clock gates are sized like clock buffers in the tree stage, in two
  passes, for the east coefficient gate's subtree root (91.5 ps at SS on
  ``top-route-8``): 17 drivers were sized in the first pass and 3 in the
  second.

Tile (tile-route-5)
-------------------

==============================  ==============  ==============
Figure                          tile-route-4    tile-route-5
==============================  ==============  ==============
Outline                         99.63 x 82.62   98.388 x 83.700
Setup WNS at SS (sign-off)      +30.5 ps        +28.0 ps
Hold WNS at FF (sign-off)       +5.7 ps         +5.7 ps
Standard cells                  35,814          35,659
Router markers                  0               0
Wire length                     148,160 um      143,510 um
Power on the workload at TT     12.34 mW        12.30 mW
==============================  ==============  ==============

The whole tile took 36 minutes from synthesis to views at 8 threads, 21 of
them in detailed routing, beside other work. A sign-off run without
``--record`` passed every check but ``record`` (the wire length differs by
3.1% from the figure recorded for tile-route-4); the run with ``--record``
is in runs/signoff.csv. With the tile's views committed in views/ and
``[[rebuilt]]`` entries (7a00dea), a second run passed 28 checks,
``rebuilt`` among them (SIGNOFF PASS).

Top
---

==============================  ==============  ==============
Figure                          top-place-9     top-cts-10
==============================  ==============  ==============
Setup WNS at SS                 +40.0 ps        +1.9 ps
Hold WNS at FF                  -78.9 ps        +6.2 ps
Instances                       53,130          57,320
==============================  ==============  ==============

After the tree the worst setup paths are the tiles' scan inputs (``scan_in``
80 to ``g_tile[9]``, +1.9 ps), whose ports lie on the south edge under each
column while the tile's pins lie on its north edge.

Global routing ended its 30 overflow iterations with overflow in every
configuration tried on this tree, where ``top-route-8``'s tree had routed
clean in each of them.

==========================================  ===========  ==========  ===========
Nets on the M6 to M7 range                  Overflow     Setup (ps)  Run
==========================================  ===========  ==========  ===========
nets across a tile and record links         884,101      -150.5      clean build
nets across a tile (6,780)                  881,051      -194.4      clean build
record links (3,456)                        303,351      n/a         probe
nets across a tile, no overflow iterations  176,164      -26.2       probe
same on ``top-route-8``'s tree              172,277      -29.6       probe
==========================================  ===========  ==========  ===========

Before its overflow iterations the router starts from nearly the same
overflow on both trees, so the iterations diverged on this one: M6 demand
rose to 749,421 (46%), against 189,548 on ``top-route-8``'s tree, and the
wire to 1.92 M um against 1.44 M. M6 carries the horizontal part of every
net on the range, and only in the channels and the band, since the tiles
take it. Six variants ran side by side on this tree, one thread each:

=================================================  ===========  ==========  ======
Variant (nets across a tile on the range)          Overflow     Setup (ps)  M7
=================================================  ===========  ==========  ======
M6 without its 10% adjustment                      0 (17 it.)   -16.1       37.0%
same, without resistance-aware routing             0 (17 it.)   -321.1      15.7%
without resistance-aware routing                   stopped      n/a         n/a
no range                                           stopped      n/a         n/a
range M4 to M7, range M5 to M7                     stopped      n/a         n/a
=================================================  ===========  ==========  ======

The variants marked stopped were still iterating after 27 iterations when
the first one ended clean, and were stopped. Without resistance-aware
routing the nets on the range left M7 for M3 to M5, so the range holds only
with it. The global-route stage and the ECO stages' routes now leave M6
without adjustment (e2419e2), and the clean build's global route was run
again from its tree.

Global route at e2419e2 took 41 minutes and ended with no overflow after
17 iterations (1,439,728 um, M7 at 37.0%, M6 at 12.1%), and setup read
-16.1 ps (TNS -206 ps) and hold -4.9 ps on its routes, the figures of the
probe. Detailed routing ended with no markers in 43 minutes at 12 threads
(18,437 violations after its first pass). On its extraction setup read
-55.0 ps at SS (TNS -3,978 ps, the worst on ``tex_data`` from the column
registers) and hold -17.5 ps at FF, against -131.6 ps and -13.3 ps on
``top-route-8``'s routed database.

The ECO stage (49a1b77) read setup -43.0 ps at SS and hold -17.2 ps at FF
on the extraction, with the constraints read again on it. The tile lead
lost one delay stage (37.5 ps, lead 237.1 ps against the tile's 237.1 ps of
insertion). Repair left setup at -83.4 ps (TNS -1,013 ps against -1,972 ps)
and hold at +10.0 ps, with 1,199 new or resized cells and 2,346 nets to
route again; 143 cells only took another threshold voltage. Detailed
routing stopped once on two SE pins without an access point
(``pix_data[427]``, ``u_collect.column_q[124]``), whose nets lost their wires
as the stage provides, and started again. That route went from 4,357
violations after its first pass to 2,015 after its fourth and then stayed
between 2,015 and 2,023 through its 54th pass, the later passes taking up
to five minutes each: shorts on M6 (392), M7 (276) and M2 (268),
end-of-line keep-outs on M2 (228) and M6 (123), and cut spacing on V5 and
V6.

Two further runs of the stage on the same routed database (a76fcc0, then
e919516) repeated those figures exactly up to the route. At e919516 the
incremental attempt stopped after its sixth pass (first two passes ten
minutes each, since each of the router's workers reads every wire in its
window; the later ones under a minute) with 2,015 markers, and the stage
routed the top again whole, with 51,991 nets cleared and 946 untouched
clock nets kept. That whole route stopped after seven passes, with 2,046
markers (21,227 after its first pass, against 18,437 for the detailed-route
stage on the placement without the ECO's cells), since the router had kept
the incremental attempt's pass limit. Its markers were those of the
incremental route (394 shorts on M6, 276 on M7, 271 on M2), and 1,404 of
them lay between y = 380 and 390 um: the first 10 um above the top row of
tiles, whose edge is at 380.15 um. There every pin of that row is reached
on M5 from the north, the results and buses of the rows below come down
from M7, and the collector's column registers sit just above (392 to
398 um). The repair had mended hold on 1,214 endpoints with 1,069 delay
cells; the worst hold paths on the routed database run from tile results
into those registers (-17.2 ps at FF), whose setup slack at SS is 125.5 ps
or more (864 registers, read on the routed database). The stage now keeps
new and resized cells out of that strip while it legalizes them, and the
whole route names its own pass limit.

With the strip kept free (2d5d55a), the legalizer put
805 of the 1,199 new and resized cells between y = 390 and 400 um and 167
between 380 and 390 um beside the tiles' pin spans (read on the stage's
placed database), and the incremental route stood at 2,430 markers after
six passes (5,826 after the first), 1,110 of them still between 380 and
390 um: the strip is crowded by the routes through it, not only by cells.
That run was stopped in its whole route.

On the routed database the worst hold paths from every tile end on the
collector's column registers, and those from the top row (tiles 0, 1, 8
and 9) are the only ones below zero: the top row's results travel about
15 um to the registers, those of the rows below 100 um and more. The top
row's outputs had 625 ps of setup slack or more at SS, its inputs 74 ps of
hold slack or more at FF, and its scan inputs missed setup by up to
33.9 ps. The stage now gives the top row's two leaf buffers of the tile
tree lag stages until the row's outputs meet hold by the repair's margin
(output hold 10.8 ps after the realignment, 19.6 ps after two stages;
input hold 40.2 ps, output setup 568.2 ps). Repair then found 350 hold
endpoints instead of 1,214 and set 205 delay cells instead of 1,069, and
left setup at -33.3 ps (TNS -123 ps) instead of -83.4 ps (TNS -1,013 ps),
with 295 new or resized cells and 559 nets to route again. The
incremental route of those nets (50ec4f9) went from 2,452 markers after its first
pass to 1,033 after its sixth (shorts on M2 228, M6 156; 567 between 380
and 400 um, 200 between 410 and 420 um), and the stage routed the top
again whole. That whole route went from 19,646 markers after its first
pass to 1,048 at its seventh and ended at 1,033 after its 64th, and its
marker report was the incremental one, byte for byte: it had taken its
guides from the global route of the stage's start, which on a routed
database follows the wires, so it could lay only the same wires again.
Every one of those markers names a net that the stage changed (163 one
changed net, 800 a changed and an unchanged net, 55 two changed nets);
193 lay within 1 um of a new or resized cell's centre, 336 within 2 um,
313 more than 10 um from any. One of them is a delay cell on
``in_data[104]`` among the beat registers at the west edge, whose input
shorted the port's route on M2 and M3.

With two sites of padding on each side of every new or resized cell
(8ac9e45) the incremental route ended at 1,018 markers (347 between 380
and 390 um, 219 between 390 and 400 um, 135 between 410 and 420 um), and
that run was stopped in its whole route, since the guides were the same.
The whole route now starts from a global route of its own (b0bd062). On
the same padded placement the incremental route ended at 1,018 markers
again, and then every wire came off (52,077 nets), the global route ran
from scratch with the global-route stage's settings (the crossing nets on
M6 to M7, M6 without adjustment; 30 minutes) and detailed routing ran its
64 passes: 18,571 markers after the first (18,437 for the route stage on
the placement without the ECO's cells), 1,126 at the fourth (274 there),
1,039 at the fifth, 1,020 at the end (869 between two nets, 34 with a
supply), with the same spread (206 shorts on M2, 158 on M6; 347 between 380
and 390 um, 219 between 390 and 400 um, 135 between 410 and 420 um). So
neither the guides nor the incremental route are the cause: the top with
the ECO's 295 new or resized cells does not route where the same top
without them routed clean, and the markers are not all beside those cells
(313 of the first 1,033 more than 10 um from any). Between y = 375 and
400 um the ECO had added 29 delay cells and the 4 lag buffers and moved 17
resized cells (read on the stage's placed database against the routed
one); the other changed cells there only took another threshold voltage,
whose footprint and pins are the same. The stage failed there,
as it should, and the last-violation and final stages did not run.

ECO and last-violation stages, tried on top-route-8
---------------------------------------------------

Neither stage ran in this build. Both were tried on ``top-route-8``'s
databases.

* ECO (``eco.tcl`` at 7009d12, 8 threads, on ``top-route-8``'s routed
  database). The tile lead lost one delay stage (39.3 ps), the repair left
  1,282 new or resized cells, and 2,504 nets lost their wires. Detailed
  routing of those nets alone went from 2,970 violations after its first
  pass to none in 28 minutes, with no net to clear by a marker. The whole
  stage took 34 minutes, against 68 for the whole reroute. Setup read
  -114.9 ps at SS there, since that database's nets across the tiles keep
  the detours of ``top-route-8``'s global route.
* Tile input repeaters (``eco_fix.tcl``). On ``top-route-8``'s final
  database 33 tile inputs had over 120 ps at SS and were their net's only
  load, all of them scan inputs and enables. A repeater halfway along each
  took ``g_tile[10]``'s ``scan_in[3]`` from 130.8 ps to 8.1 ps at its pin.

Tile release run
----------------

``signoff run signoff/tcu_tile.toml --release -j 3`` on the clean build's
tile (checkout at b0bd062, tile inputs unchanged since 543ad93; report in
build/signoff/tcu_tile_release): SIGNOFF PASS with the release bars, 29
checks passed (``rebuilt`` 4 of 4, ``record`` 17 of 17 against
runs/signoff.csv), not applicable: frozen, macros, antenna, levels,
faults. Setup +28.0 ps, hold +5.7 ps, 12.30 mW, die 8,235.1 um2. A release
run cannot also record (sign-off refuses ``--release --record``), so the
record stays the one of the tile's sign-off run.

The top through its ECO in new processes (top-route-10, 10b)
------------------------------------------------------------

The ECO's placed database of ``top-route-9d`` (5_3_1_repair_placed.odb),
read by a new process with the two nets of the pins without access points
already cleared, routed with no markers in four passes (1,416, 62, 47 and
0 violations; 24 minutes at 6 threads). In the ECO's own session the route
that followed the stop on those pins had ended its first pass at 2,431
violations and stayed at 1,018 for five more, and the whole route after it,
in the same session, at 1,020. Every ECO route of this build had stopped
once on such a pin and started again in its session. The router's second
call in a session starts from its memory of the first, not from the
database, so the stuck markers came from the restart, not from the ECO's
cells. The stages now run each detailed-route attempt after the first in a
process of its own (flow/top/eco_drt.tcl, b96c89d).

``top-route-10`` is the clean build's top from ``top-route-9``'s routed
database at b96c89d to 0ab708f, 12 threads:

* ECO stage: the same figures as ``top-route-9d`` up to its route (tile
  lead one stage shorter, two lag stages, 295 new or resized cells, 559
  nets). The first attempt stopped on the SE pins of ``pix_data[427]`` and
  ``u_collect.column_q[124]``; the second, in a new process, ended with no
  markers (1,416, 62, 47, 0). On its extraction setup read -40.5 ps at SS
  (TNS -2,007 ps) and hold -16.4 ps at FF.
* Threshold-voltage stage: 1,221 cells to SLVT; setup +5.3 ps, TNS 0.
* Last-violation stage: 29 tile inputs repeated, 24 nets buffered for
  slew, 46 delay cells on 54 hold endpoints. Its route ended with no
  violation after six passes (982, 72, 47, 16, 16, 0), but the count of
  markers took every category in the block, and the 2,134 congestion
  markers of the stage's incremental global route sent it to a whole
  route. That run was stopped, the count was restricted to the detailed
  router's category (adaef37), and the stage ran again; the ECO and
  threshold-voltage stages, whose count had been 0 under both, were not
  run again (make -t). The same route then ended clean: setup +1.1 ps,
  hold +4.4 ps.
* Second threshold-voltage stage: 12 cells to SLVT, setup +5.6 ps.
* Final stage: 46,958 standard cells of 7,260.5 um2 before fill; setup
  +5.6 ps at SS (TNS 0), hold +4.4 ps at FF. Sign-off's netlist reader
  refused the first final netlist, since the lag stages and their nets
  shared names; the final stage now renames such nets (0ab708f).

Read on ``top-route-10``'s final database (the top's sign-off run with
``--record``, make flat-timing, make clock-slew-top):

* Sign-off: one capacitance miss, ``_28249_/Y`` (AOI21x1 driving
  ``coef[37]`` over 91 um) at 26.06 fF against 23.04 fF, at every corner
  and mode; setup and hold met (+6.7 ps at SS, +4.4 ps at FF), no slew
  miss: SIGNOFF FAIL on ``electrical`` alone, 28 checks passed, DRC
  included.
* Flat timing: setup -12.5 ps at SS in ``func`` on three scan inputs into
  tiles (``scan_in[91]`` into ``g_tile[10]``'s ``scan_in[3]``, -8.1 and
  -3.4 ps into tiles 8 and 9), where the top's views read +37.9 ps and
  more; hold met at every corner (+4.0 ps at FF). The repeater that the
  last-violation stage had set halfway along that net left the rest of it
  on 84 um of M3 and 38 um of M4 (4.6 kOhm) up the vertical channel to the
  tile's north-edge pin, which it reached at 184.8 ps: a net that ends on
  a tile's own north-edge pin does not count as crossing the tile, so it
  does not take the M6 to M7 range. 1,440 tile inputs read over 60 ps at
  SS, up to 298.2 ps on scan inputs of tiles 4, 5, 12 and 13.
* Clock slew: 79.0 ps at SS, 76.0 at TT and 77.0 at FF, worst at
  ``clkbuf_leaf_48_clk_root_regs/A``, against the SDC's 90 ps: passes.

The last-violation stage now sets the repeater of a north-edge tile pin
driven from south of the tile 3 um north of the pin, so that the driver's
net crosses the tile on M6 and M7, and buffers drivers over their
capacitance limit as it does slew misses (7fd6dc5). ``top-route-10b`` is
that stage run again on ``top-route-10``'s threshold-voltage database.
On ``top-route-10b``:

* Last-violation stage (7fd6dc5): 34 tile inputs over 100 ps at SS
  repeated, every one of them a north-edge pin fed from south of its tile,
  each repeater north of its pin; 25 nets buffered for slew or
  capacitance; 46 delay cells on 54 hold endpoints. Its route ended with
  no markers in the first attempt (1,198, 96, 42, 23, 13, 13, 0
  violations): setup +2.3 ps at SS, hold +7.8 ps at FF.
* Threshold-voltage stage: 3 cells to SLVT, setup +5.8 ps.
* That route left ``place18473/A`` at 325.1 ps at SS against the 320 ps
  limit (a 95 um net from an AND2x2). A last design-rule stage
  (flow/top/eco_drv.tcl, c58a532) gives the driver of each slew or
  capacitance miss its SLVT twin, without a wire: one driver, no miss
  left.
* Final stage (c58a532): 46,964 standard cells of 7,262.0 um2 before fill,
  setup +5.8 ps at SS (TNS 0), hold +7.8 ps at FF.

Sign-off of ``top-route-10b`` (``signoff run signoff/tcu_top.toml -j 8
--record``, checkout at 1446a20 with the top's views of this build
committed; report in build/signoff/tcu_top): **SIGNOFF PASS**, 30 checks
passed, ``rebuilt`` 4 of 4 (LEF and the three Liberty files equal to the
rebuilt ones), not applicable: frozen, antenna, faults, record (17
figures written to runs/signoff.csv). Setup +6.9 ps at SS (``tex_data[76]``
from ``u_collect.column_q[76]``; +12.7 ps between registers), +108.7 ps at
TT, +161.8 ps at FF; hold +7.8 ps at FF (``u_bank_0.write_data[182]`` into
``u_collect.column_q[271]``'s scan input); static IR drop 1.74% on VDD and
1.83% on VSS; port register skew 31.6 ps at SS against 47.15 ps; clock pin
slew 55.7 ps at TT against 60 ps; 240.5 mW on the workload at TT, 210.8 mW
of it in the tiles and banks. DRC ran 258 rules on 414 of the die's 2,070
windows with no judged marker; LVS traced the GDS's metal to the cells'
pins (the kit has no LVS deck).

The project's own checks on ``top-route-10b``'s final database:

==================  ==============================================  ======
Check               Result                                          Verdict
==================  ==============================================  ======
flat timing         setup -3.9 ps at SS in func on one endpoint     FAIL
                    (``scan_in[86]`` into ``g_tile[9]``'s
                    ``scan_in[6]``, +13.4 ps on the top's views);
                    shift SS +252.4, func TT +108.7, FF +161.8 ps;
                    hold +14.7 (SS), +10.0 (TT), +4.2 ps (FF)
clock slew          79.0 ps at SS, 76.0 at TT, 77.0 at FF, against  PASS
                    90 ps (``clkbuf_leaf_48_clk_root_regs/A``)
scan shift          136 chains shift                                PASS
four-state reset    top netlist with its tiles and banks            PASS
SLVT share          3.9% of 47,836 cells, limit 28%                 PASS
floorplan           routing layers and scan targets                 PASS
latency             40 cycles for every quad, bound 44              PASS
==================  ==============================================  ======

Flat timing gained 8.6 ps on its worst path from the north repeaters
(-12.5 to -3.9 ps; ``scan_in[91]`` into ``g_tile[10]`` now meets). The last
miss is not a slow edge: the tile's pin sees 15 ps.

Not run
-------

The top's release run (``signoff run --release``) and the hand-off from
the clean build: see the README for whether they ran after this record.
The ECO stage's repair was judged on the global router's estimates after
its own global route, without the extraction read again (the
last-violation stage reads it again, the ECO stage does not): it read hold
+10.0 ps where the reroute's extraction read -16.4 ps on the same
``ring_out_data`` paths, to which it had added no cell; the last-violation
stage then mended them. Not changed in this build, since the ECO stage had
run.

Next
----

* The tile's views. ``write_timing_model`` takes no OCV derate: the tile's
  views written with the SDC's 5% derates, with none and with 25% carry
  the same arcs, byte for byte (``scan_in[6]``: setup -72.1 ps, hold
  104.3 ps at SS), and each arc is a single value, taken at the views
  SDC's BUFx4 edge. On ``top-route-10b``'s last flat miss
  (``scan_in[86]`` into ``g_tile[9]``'s ``scan_in[6]``, -3.9 ps flat,
  +13.4 ps on the views) the 17.3 ps between them are 5% of the 141.9 ps
  from the tile's pin to its register and 5% of the 209.3 ps of the tile's
  own clock path. The views need the derated arcs (for example each input
  and output arc measured on the derated session and written into the
  view), and the top then built again on them.
* The ECO stage should read the extraction again after its global route,
  as the last-violation stage does.
* Nets that end on a tile's own north-edge pin from south of the tile
  should take the M6 to M7 range from the global-route stage on
  (tile_crossing_nets counts only pins beyond the tile's edges); the
  last-violation stage's repeaters stand in for that now.
