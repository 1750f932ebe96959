Integration notes
=================

``tcu_top`` is hardened as one macro that holds sixteen ``tcu_tile``
instances, two ``fakeram7_64x256`` coefficient banks and the control band.
The shader engine places it 48 times, once per texture pipe.

Every figure names the run that made it. The figures below come from
clean_build_3 (runs/clean_build_3.rst): the top's are those of top-route-12b
and its sign-off run at e243037, the tile's those of tile-route-5, which that
build repeated exactly, and the tile's sign-off run on it. Release 1.0 was
the earlier top-route-10b, with the same outline, pins and grid.

Outline and pins
----------------

==========  ==========  ==========  =============  =============
Level       Width       Height      Area           Run
==========  ==========  ==========  =============  =============
tcu_top     459.216 um  449.010 um  206,192.6 um2  top-route-12b
tcu_tile    98.388 um   83.700 um   8,235.1 um2    tile-route-5
==========  ==========  ==========  =============  =============

Signal pins are 0.4 um deep at the die edge, one shape each, at the width
of their layer's wire. On the west and east edges the pins alternate
between M4 and M6 in the order below, from south to north. The positions
are those of the top-route-12b abstract, measured from the die's south-west
corner.

=====  ======  ===========================================================  ======================
Edge   Layers  Ports, in order along the edge                               Span (top-route-12b)
=====  ======  ===========================================================  ======================
west   M4, M6  ``in_data[0]`` to ``in_data[255]``, ``in_last``,             y 392.928 to 447.912
               ``in_first``, ``in_ready``, ``in_valid``, ``rst_n``,
               ``clk``, ``ring_in_data[0]`` to ``[43]``,
               ``ring_in_valid``, ``ring_rst_n``, ``ring_clk``
east   M4, M6  ``tex_data[0]`` to ``tex_data[479]``, ``tex_valid``,         y 370.080 to 407.976
               ``tex_credit``, ``ring_out_data[0]`` to ``[43]``,
               ``ring_out_valid``
north  M5      ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``,          x 22.704 to 406.440
               west of the keep-out
south  M5      ``scan_in[135:8]`` and ``scan_out[135:8]``, each tile's      x 16.848 to 442.248
               eight chains under its own column
=====  ======  ===========================================================  ======================

``VDD`` and ``VSS`` are the M9 straps (see Power grid). The tile is not
placed by the engine, but its views are handed off for hierarchical timing.
Its 564 signal pins, ``clk`` among them, lie on its north edge on M5 over
the western 97 um, with ``clk`` centred at x = 49.212 um. Its supply pins are
M6 straps, 15 on ``VDD`` and 16 on ``VSS`` (tile-route-5).

Clocks
------

=============  =====  ==========  ==================  =================
Clock          Mode   Period      Setup uncertainty   Hold uncertainty
=============  =====  ==========  ==================  =================
``clk``        func   943 ps      28 ps               8 ps
``ring_clk``   func   4,000 ps    100 ps              100 ps
both           shift  10,000 ps   as in func          as in func
=============  =====  ==========  ==================  =================

The clock-tree transition limit is 90 ps at every clock pin in both modes.
On top-route-12b the worst clock pin sees 84.3 ps at SS, 80.9 ps at TT and
81.7 ps at FF (``make clock-slew-top``). Sign-off's own limit of 60 ps at TT
is met with 45.6 ps.

The table below gives the insertion delay at each corner. The mean arrival
and the skew are those of the unit's port registers in the top-route-12b
sign-off, with the SDC's ``BUFx4_ASAP7_75t_L`` driving the clock port. The
Liberty figures are the views' ``min_clock_tree_path`` and
``max_clock_tree_path`` for a rising edge, which the views write without a
driving cell on the clock ports.

======  ============  ==========  =================  ============  =================
Corner  ``clk`` mean  Port skew   ``clk`` Liberty    ``ring_clk``  ``ring_clk``
        arrival                   min / max          mean arrival  Liberty min / max
======  ============  ==========  =================  ============  =================
SS      604.4 ps      43.8 ps     317.4 / 650.9 ps   181.9 ps      132.1 / 162.1 ps
TT      458.4 ps      40.8 ps     248.4 / 501.8 ps   134.4 ps      102.1 / 123.9 ps
FF      376.6 ps      39.4 ps     210.0 / 418.2 ps   108.0 ps      85.3 / 104.9 ps
======  ============  ==========  =================  ============  =================

The views are written at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C). The engine should balance its own tree so that its registers
on the unit's interfaces see ``clk`` at the mean arrival above. The port
budgets below count from that arrival.

``clk`` and ``ring_clk`` are asynchronous and must be declared so in the
engine's constraints. No port path is timed between them, because the ring
ports, ``scan_in[7]`` and ``scan_out[7]`` are on ``ring_clk`` and every other
timed port is on ``clk``. Inside the unit four signals cross between the clocks
(both resets into their own domain, the commit request into ``clk`` and the
acknowledgement into ``ring_clk``), each through a two-flop synchronizer. The
shadow matrix is read by the core only while the synchronized request is
high. Each crossing is bounded to 943 ps with clock latency ignored and has
no hold check.

Resets
------

Both resets are active low, asynchronous at the pins and synchronized
inside. Each reset pin is bounded to 943 ps to its synchronizer's first
stage. They may be asserted and released at any time against the clocks,
with the minimum lengths of the interface note (Cofferdam-TCU interface,
Resets):

==================  ==========================  ============================
Reset               Minimum length              Clocks that must run
==================  ==========================  ============================
``rst_n``           8 ``clk`` cycles            ``clk``
``ring_rst_n``      8 ``ring_clk`` cycles and   ``ring_clk`` and ``clk``
                    8 ``clk`` cycles
both                8 cycles of each clock      both, in any order
==================  ==========================  ============================

At power-up, ``rst_n`` is released only after ``ring_rst_n`` has been low for
its minimum length with ``ring_clk`` running. ``rst_n`` alone is allowed once
the ring node has been reset.

The texture address unit must be reset with ``rst_n``, because the credit
count returns to 64 only then. The ring master must be reset with
``ring_rst_n``, because ring beats near the ring reset are dropped.

Port budgets
------------

Every budget is an input or output delay against the mean clock arrival at
the unit's port registers, not against the clock pin. An input delay of
380 ps lets the engine's launching register and wires take 380 ps after the
edge as the unit's port registers see it. An output delay of 425 ps leaves
the engine 425 ps to its capturing register. The minimum delays are 0 ps throughout.

===========================================  ============  ============  ==============
Ports                                        Clock         func          shift
===========================================  ============  ============  ==============
``in_valid``, ``in_first``, ``in_last``,      ``clk``       380 ps        4,000 ps
``in_data`` (in), ``in_ready`` (out)
``tex_credit`` (in), ``tex_valid``,          ``clk``       425 ps        4,000 ps
``tex_data`` (out)
``ring_in_*`` (in), ``ring_out_*`` (out)     ``ring_clk``  2,000 ps      4,000 ps
``scan_en``, ``scan_in``, ``scan_out``       ``clk``       377.2 ps      4,000 ps
other than bit 7
``scan_in[7]``, ``scan_out[7]``              ``ring_clk``  1,600 ps      4,000 ps
``rst_n``, ``ring_rst_n``                    own clock     943 ps bound  943 ps bound
===========================================  ============  ============  ==============

The scan budgets and all of shift mode are 40% of the clock's period. Every
input is driven by a ``BUFx4_ASAP7_75t_L`` and every output loads 5 fF. Every
output is driven by a register, except ``tex_data[431:0]``, each bit the OR
of two column registers, and ``scan_out[135:8]``, each a tile's chain output
ANDed with ``scan_en``; every input except ``scan_en`` is captured by one. The
credit rule, the texture address unit's 64 beats and the latency of 40
cycles are those of the Cofferdam-TCU interface note (Credits, Quad
timing). The SDCs
take the reference from the sign-off package's ``at_mean_arrival``
(``source /opt/signoff/sdc.tcl``). An engine flow without that package must
give each delay the same reference with its own procedure or with the mean
arrivals of the clocks table.

Keep-out
--------

A 40 x 40 um keep-out at the northeast corner is left for the shader
engine's thermal sensor. On top-route-12b it runs from (419.216, 409.010) um
to the die's corner. In the top-route-12b GDS it holds no cell and no shape
on M1 to M7 or their vias. Only the M8 and M9 supply straps and the V8 cuts
between them cross it. No pin lies in it, as the east pins end at
y = 407.976 um and the north pins at x = 406.440 um. The GDS also carries the
placement blockages on layer 31/0, which is no layer of the kit's map. The
keep-out's is one 40 x 40 um shape, and twelve more cover the channels
between the tile columns.

The LEF obstructs the whole outline on M1 to M9, keep-out included, as the
rest of the die is routed on M1 to M7 and carries the grid on M8 and M9.
A tool reading the LEF will therefore place nothing in the keep-out (see
Known limitations).

Power grid
----------

==========  ==========  ==========  ===========================================
Layer       Width       Pitch       Extent
==========  ==========  ==========  ===========================================
M1, M2      rails       0.54 um     band and channels, on the cell rows
M5          0.12 um     5.4 um      band and channels
M6          0.288 um    5.4 um      band and channels
M7          0.544 um    10.8 um     whole die except the keep-out, over tiles
M8          1.6 um      10.8 um     whole die, horizontal
M9          1.6 um      10.8 um     whole die, vertical
==========  ==========  ==========  ===========================================

The supply pins are the M9 straps over the full die height, 42 on ``VDD``
centred at x = 8.64 + 10.8k um and 43 on ``VSS`` at x = 3.24 + 10.8k um
(top-route-12b). The tiles take their supply from M7 onto their M6 straps and
the banks from M5 onto their M4 straps.

The unit is fed from bumps on a 50 um grid with 16 um pads, ``VDD`` at
(25 + 50i, 25 + 50j) um and ``VSS`` at (50 + 50i, 50 + 50j) um. Every M9
strap of the bump's net that passes under its pad takes a feed point at the
pad's centre line. On the top-route-12b floorplan that gives 126 points on
``VDD`` and 112 on ``VSS``. ``make bumps-top`` writes them again for another
floorplan.

The static drop limit of 3% of the supply is shared, 0.75% inside a tile and
2.25% at the top, because the two drops add.

=========  ==========  ==================  ==================  ====================================
Level      Budget      ``VDD``             ``VSS``             Run
=========  ==========  ==================  ==================  ====================================
tcu_tile   0.75%       0.38% (2.68 mV)     0.25% (1.73 mV)     tile sign-off on tile-route-5
tcu_top    2.25%       1.74% (12.2 mV)     1.86% (13.0 mV)     top-route-12b sign-off
=========  ==========  ==================  ==================  ====================================

Both are static analyses with ideal supplies at the feed points (the tile at
its M6 straps, 15 on ``VDD`` and 16 on ``VSS``). The sum of the two worst
drops, 2.12% on ``VDD``, stays within the 3%.

Scan
----

There are 136 chains with their own ``scan_in`` and ``scan_out`` bits. Shift
runs with ``scan_en`` high and both clocks at 10 ns. ``scan_en`` is also the
test enable of every clock gate. It is a static mode signal, held low in
functional mode and high during shift, and the SDCs hold it at 0 and 1.
The tiles' chain outputs (``scan_out[135:8]``) are held low while
``scan_en`` is low.

==============  ====================  ============  ======  =======
Bits            Chains                Clock         Flops   Inverts
==============  ====================  ============  ======  =======
0, 1, 3, 5      top core chains       ``clk``       741     yes
2, 4, 6         top core chains       ``clk``       742     no
7               ring node             ``ring_clk``  579     yes
8 + 8k + j      chain j of tile k     ``clk``       514     no
==============  ====================  ============  ======  =======

ASAP7 scan flops have only an inverted output, so a chain with an odd number
of inversions returns the complement of what was shifted in. The lengths and
polarities are those of ``make scan-shift-top`` on the top-route-12b final
netlist, which shifted a pattern through all 136 chains.

Coefficient banks
-----------------

The banks are ``fakeram7_64x256`` from the kit, which has a typical Liberty
view only and no layout. We take that view at every corner with a 10%
derate (0.90 early, 1.10 late) in the SDCs, and sign-off counts each bank as
4 mW. Every figure that rests on the banks is therefore an estimate: the
top's slack on the bank paths at SS and FF, and the banks' part of the
power. In the top's GDS each bank is an empty cell of that name,
placed R0 and MY, which must be filled with the real memory's layout at
integration.

Power
-----

Power on the bench workload (3,505.1 ns, ``func``, TT), from the
top-route-12b sign-off. Activity comes from a simulation without cell delays,
so glitch power is left out.

=========================================  ============  =============
Part                                       One unit      48 units
=========================================  ============  =============
Total                                      240.6 mW      11.55 W
Tiles and banks (banks at 4 mW each)       210.8 mW      10.12 W
Top's own cells                            29.8 mW       1.43 W
of which clock network                     5.3 mW        0.25 W
of which registers                         6.0 mW        0.29 W
of which combinational cells               18.5 mW       0.89 W
=========================================  ============  =============

The tile alone draws 12.30 mW on the same workload at TT in its own sign-off
run on tile-route-5.

Hand-off views
--------------

``make handoff`` collects the views of both levels into ``build/handoff``
from the final databases and the views targets' files, checks them and
writes ``MANIFEST.txt``. The manifest lists every file with its level,
corner or mode, the run and commit that made it and its sha256. The target
fails on any missing input and needs the run names and commits of both
builds:

``make handoff HANDOFF_TILE_RUN=... HANDOFF_TILE_COMMIT=... HANDOFF_TOP_RUN=... HANDOFF_TOP_COMMIT=...``

==================================  =====================================  ===================================
Files                               Content                                Made by
==================================  =====================================  ===================================
``gds/tcu_top.gds``                 top, tiles merged, banks empty         ``make final-top``
``gds/tcu_tile.gds``                tile                                   ``make final-tile``
``lef/tcu_top.lef``, ``tcu_tile``   abstracts                              ``make views-top``, ``views-tile``
``lib/<level>_SS``, ``_TT``,        Liberty, a session for each corner     ``make views-top``, ``views-tile``
``_FF.lib``
``verilog/<level>.v``               netlist without supply pins or         ``make final-top``, ``views-tile``
                                    physical cells
``verilog/<level>.pg.v``            netlist with supply pins and every     ``make handoff``
                                    cell, as LVS takes it
``spef/<level>_SS``, ``_TT``,       parasitics                             ``make final-top``,
``_FF.spef``                                                               ``make final-tile``, then
                                                                           ``make handoff``
``constraints/<level>.func.sdc``,   constraints by mode                    the repository
``.shift.sdc``
==================================  =====================================  ===================================

The kit has one extraction rule set, so each level has one extraction,
written by its final stage, and the SS, TT and FF files are the same. Their
``*DIVIDER`` is set to ``|``, because the top's flat names include a ``/``
(``g_tile[1].u_record/_000_``) that a reader would take for hierarchy.

Before the manifest is written the target checks that:

* every signal pin of the LEF is that of the final DEF and lies on the edge
  and layer of the pin table above, that each supply pin carries straps across
  the die and that the keep-out is obstructed on M1 to M7
  (``scripts/check_handoff_lef.py``);
* every Liberty view has the LEF's pins, the top's GDS holds sixteen tiles
  with the tile's own layout and two bank cells, and each SPEF carries its
  level's name;
* each level's sign-off report passed on the same final database, and the
  top's read the tile's handed-off LEF, Liberty and GDS.

``make test-handoff`` shows each check failing on the bad inputs in
``tests/cases``. ``make views-commit`` copies both levels' LEF and Liberty
into ``views/`` for the repository.

Known limitations
-----------------

* The banks have a typical view only and no layout (Coefficient banks).
* The SPEF has no RC corners, because the kit has one rule set.
* The views' setup and hold arcs carry the SDC's OCV derate, which
  ``write_timing_model`` leaves out; a second session a corner adds it
  (views/). Release 1.0's hand-off folder predates that, so its views need
  the derate added to their setup and hold arcs, or the views of views/.
* The views' clock-to-output arcs are the late ones, one for each output
  and edge, so a hold check on the views reads the early arrival too late.
  At the top, each bit of ``tex_data[431:0]`` is the OR of a near and a far
  column register, and the early arrival is 117.9 to 237.6 ps earlier than
  the view's arc at FF (328.0 ps at most at SS, 272.4 at TT); on every
  other output it is at most 17.6 ps earlier at FF (``in_ready``). Inside
  the unit the tile's views differ so by up to 9.5 ps at FF (19.8 at SS),
  and flat timing's worst hold, +2.8 ps at FF from ``g_tile[1]``'s
  ``res_data[204]`` into ``u_collect.column_q[420]``, lies on such a path,
  where the top's sign-off on the views reads no hold under +9.7 ps.
  Hold at the unit's ports is met
  against the port budgets (minimum delays of 0 ps) in the unit's own
  sign-off; judge the engine's side of it against those budgets, not by
  hold on the views. The early and late arrivals of every output are
  written beside the views (``views_raw/*.c2q.csv``, ``make views-top``).
* The SDCs need the sign-off package's ``at_mean_arrival`` (Port budgets).
* The LEF obstructs the keep-out on M1 to M7 like the rest of the outline, so
  the sensor can only be placed there if the engine's flow allows it to
  overlap the unit.
* The M8 straps appear in the supply pins only where they meet the die's
  edge, and the engine connects on M9.
