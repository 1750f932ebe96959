top_route_5
===========

The top from its floorplan to detailed routing again, on the frozen RTL and
the signed-off tile's views, after the sign-off of ``top-route-4`` had
named its misses: IR drop at the tiles' pin strips, one tie cell for 864
loads, long wires to the tiles' pins and late port registers. The flow is
as committed at 4f4fc3d (``make place-top cts-top groute-top route-top``,
``TOP_THREADS`` 8).

What changed and why
--------------------

* Pin strips. Sign-off's static drop of 17.5% on VDD and 20.3% on VSS sat
  only in the rows at y = 95, 189 to 190, 284 to 285 and 378 to 379 um
  (7,988 cells over 2% on VDD, 9,870 on VSS, all of them there): the 3 um
  strip above each tile's pins, where the grid keeps its M5 straps off the
  pins, so the rails there are fed along M1 and M2 from the strip's ends.
  The floorplan now cuts the rows across each strip (60 rows cut), and the
  record links are set 3.3 um above the pins instead of 1 um.
* Tie cells. The placement stage gives every load of the record links'
  constant its own tie cell (872), where synthesis had one for all 864.
* Long wires. Placement and global routing repair every wire over 100 um.
  At placement that took 5,200 buffers on 3,893 nets. Timing repair after
  the tree keeps them: with buffer removal on, it merged a scan input's two
  halves into a 292 um wire to its tile (577 ps of slew at the pin, setup
  -19.4 ps after the tree's repair), and now setup is +4.5 ps there.
* Register tree. With clusters of 12 sinks within 40 um, the builder's last
  level left leaf buffers up to 127 um from their branch, and the repeaters
  that the flow then set on those wires made the collector's registers at
  the east end late. Probes on this run's placement, each the tree alone
  with no repair (port registers at SS, placement parasitics):

  ============================================================  ===============  ==============
  Tree                                                          Port registers   All registers
  ============================================================  ===============  ==============
  clusters 12 / 40 um, own repeaters over 80 um (as before)     372.6 - 462.6    spread 114.8
  the same with 2 or 3 clustering levels                        372.6 - 462.6    spread 114.8
  clusters 12 / 40 um, the builder's clock-net repair           342.9 - 401.3    spread 84.1
  the same, buffers every 40 um                                 341.3 - 399.0    spread 81.5
  clusters 8 / 25 um, the builder's clock-net repair            340.2 - 371.8    spread 74.6
  ============================================================  ===============  ==============

  The last is the flow's tree now. A first try kept the old tree and
  delayed the early port registers' leaves instead (376 stages): their
  spread fell to 24 ps, but the whole register spread rose to 139.3 ps and
  the tree's repair ended at -49.3 ps setup and -40.9 ps hold, so that was
  dropped.

Stages
------

==============================  ==============  ==============
Figure                          top-place-5     top-cts-6
==============================  ==============  ==============
Setup WNS at SS                 +4.3 ps         +4.5 ps
Hold WNS at FF                  -88.8 ps        +3.6 ps
Instances                       50,989          54,618
Register spread at SS           n/a             64.4 ps
Port registers at SS            n/a             639.5 - 670.5 ps
==============================  ==============  ==============

The tree's repair added 2,595 hold buffers.

Global routing
--------------

The global router reached zero overflow in 26 overflow iterations, in 54
minutes against 24.8 for ``top-route-4``: the repeaters' pins sit in the
horizontal channels, which run out of tracks first. Its timing repair on the
global routes then failed twice, so the stage no longer repairs:

* With ``repair_design -max_wire_length 100`` on global-route parasitics,
  every repeater had the router route its nets again (a stack taken from
  the running process: ``makeRepeater`` to ``ensureWireParasitic`` to
  ``updateDirtyRoutes`` to a full ``FastRouteCore::run``), and after 17
  minutes no repeater had been set. The run was stopped.
* Without the wire limit, the router stopped on a record link's net
  (``GRT-0183``, heap underflow during 3D maze routing) in the same repair.

Setup and hold are now repaired on the extracted detailed routes, in the
ECO stage. On the global routes without repair (``top-route-5``, 48.0
minutes of global routing), setup read -72.4 ps at SS (TNS -1,101 ps, 71
endpoints) and hold -1.5 ps at FF:

==========================================  =========  ===========
Endpoints at SS on global routes            Count      Worst (ps)
==========================================  =========  ===========
tile scan inputs                            23         -72.4
collector ``tex_data`` registers            15         -27.0
tile ``mat_data`` inputs                    6          -35.7
others in the band                          27         -16.9
==========================================  =========  ===========

The tile scan inputs come from the south edge, under each column, and the
first row's tiles are 376 um away: scan_in[79] passes six repeaters and
arrives 356 ps after the port, where the functional constraints leave it
284 ps (a 377 ps external delay, 40% of the period, and the tile's 66.5 ps
setup at its pin). Repair on these routes cannot recover that; the pins of
the upper rows' chains need an edge nearer their tiles.

Detailed routing
----------------

Detailed routing ended with no markers in 28.6 minutes at 12 threads. On
the extracted routes setup read -134.2 ps at SS (TNS -5,130 ps) and hold
-13.0 ps at FF, before the ECO stage:

==========================================  =========  ===========
Setup endpoints at SS, extracted            Count      Worst (ps)
==========================================  =========  ===========
collector ``tex_data`` registers            94         -100.8
tile scan inputs                            19         -134.2
tile ``coef_data`` inputs                   8          -53.2
tile ``mat_data`` inputs                    6          -64.8
others                                      4          -23.3
==========================================  =========  ===========

The collector's paths are new misses. Each record bit leaves its tile's
``res_data`` pin and passes four OR links, one a row, before the
``tex_data`` register in the band::

    g_tile[6].u_tile/clk                          368.9 ps
    g_tile[6].u_tile/res_data[97]                 753.9 ps   the tile's clock to output
    g_tile[6], [4], [2], [0] record OR links     1297.1 ps   32.8, 154.7, 149.5, 206.1 ps
    wire20772, place15341, _36854_ (OA21)        1538.8 ps
    tex_data[97] register, setup                 1446.6 ps   clock at 565.1 ps
    slack                                        -100.8 ps

In ``top-route-4`` the same registers were clocked up to 78 ps after the
other port registers (the port register skew that sign-off failed), and
that lateness is what the record paths had lived on. With the port
registers now within 31 ps of one another, the links' hops over the tiles,
150 to 206 ps each for about 95 um, are too slow for the cycle. The hops
and the collector's last 250 ps in the band are the next work; the tile
scan inputs need pins on an edge nearer the upper rows.

ECO stage
---------

A trial of the ECO stage on the ``top-route-4`` database, with hold repair
and sizing only (153 cells, 281 nets), showed the stage's mechanics: the
full global route that sets up the router took 13 s on the routed
database, the incremental route of the 281 nets 1 s, and detailed routing
stopped on ``DRT-1231`` (no access point for ``pix_data[451]``'s SE pin, on
a net the repair had not touched). The stage now takes the wires off the
net of each such pin and starts the router again; the trial then routed
with no markers in 40 minutes, hold +6.2 ps at FF.

On ``top-route-5`` (``make eco-top``, 12 threads) the repair read the
extracted routes and took setup from -134.2 to -91.6 ps at SS (TNS -5,130
to -1,114 ps) and hold from -13.0 to +6.0 ps at FF, with 1,287 buffers on
1,224 wires that it counted over 100 um and 480 slew misses, 321 cells
resized and 61 hold buffers. The incremental route of 3,132 nets ended
quickly, but detailed routing around the old wires kept 2,133 to 2,142
markers from its 10th to its 21st iteration (shorts mostly, 270 on M2, 332
on M3, 315 on M4, and end-of-line keep-outs), and was stopped. The stage now
takes the wires off every net after the incremental route and routes the
whole top again along the updated global routes. Run so on the same routed
database (8 threads, about 50 minutes, in a scratch folder), it routed with
no markers (47,435 nets rerouted), but its extraction read setup -144.3 ps
at SS (TNS -4,627 ps) and hold -8.1 ps at FF, against the -91.6 ps and
+6.0 ps that the repair had estimated on the old wires: the new routes take
other paths than the ones the repair was judged on. That database has not
been through the final stage or sign-off.

Final stage and sign-off
------------------------

The final stage ran on the routed database without the ECO
(``STEP_IN=5_2_route``): 43,987 standard cells of 6,799.7 um2 before fill,
setup -134.2 ps at SS and hold -13.0 ps at FF on its extraction. Streaming
through make had never run: KLayout cannot tell the format of a file named
``6_final.gds.partial``, so the partial file is now ``6_final.partial.gds``.

``signoff run signoff/tcu_top.toml --only ir,clocks,electrical,slack``
(``build/signoff/top_quick``) judged it first, and the whole run with
``--record`` followed (``build/signoff/tcu_top``):

==============================  ==========================  ==========================
Check                           top-route-4                 top-route-5
==============================  ==========================  ==========================
Static drop, VDD / VSS          17.5% / 20.3%               1.98% / 1.82% (pass)
Port register skew at SS        78.3 ps                     19.4 ps (pass)
Clock slew at TT                61.7 ps                     44.2 ps (pass)
Capacitance                     4 pins over                 none over (pass)
Slew at SS                      2,155 pins over             290 pins over
Setup at SS, func               -149.8 ps (56 endpoints)    -141.7 ps (133 endpoints)
Setup at TT, func               -37.5 ps                    +3.5 ps
Hold at FF                      -10.2 ps                    -12.2 ps (17 endpoints)
==============================  ==========================  ==========================

The remaining slews are the inputs of wire repeaters (worst 620.7 ps at
``wire24970/A``), whose nets routed longer than placement's estimate; the
ECO stage's repair had found 480 such misses and mended them. The worst
hold path at FF runs from ``ring_in_data[35]`` to ``ring_out_data[35]``.

The own checks on the same netlist: ``make scan-shift-top`` shifted all 136
chains; ``make four-state-top`` passed; ``make flat-timing`` (the tile's
netlist and SPEF under all sixteen instances, 4 threads, 4 to 6 minutes a
session):

=====  ======  =========  ==========  =====  ========  ========  =====
Mode   Corner  Setup WNS  Setup TNS   Viol   Hold WNS  Hold TNS  Viol
=====  ======  =========  ==========  =====  ========  ========  =====
func   SS      -169.3     -5,109.4    136    -24.5     -34.6     5
shift  SS      +264.1     0.0         0      -21.2     -25.8     3
func   TT      -33.6      -33.6       1      -8.0      -18.1     4
shift  TT      +425.0     0.0         0      -6.2      -9.4      2
func   FF      +53.4      0.0         0      -12.2     -81.4     21
shift  FF      +514.5     0.0         0      -12.3     -27.7     9
=====  ======  =========  ==========  =====  ========  ========  =====

Flat, the worst setup path is the same scan input, followed into tile 8 to
its first scan flop; the record links into ``tex_data`` follow at -98.3 ps.
The worst hold path, ``in_last`` to ``beat_last`` at -24.5 ps, is timed
against a port budget counted from the mean of every register, the tiles'
included, which flat timing draws earlier than the band's. Against
-471.9 ps and -61.8 ps on ``top-route-4``, the repeaters took the tiles'
input slews back within what their views allow.

``make clock-slew-top`` failed where sign-off's register pins pass: the
wires from the dispatcher's two pixel clock gates to the roots of their
subtrees read 130.5 and 127.9 ps at SS against the SDC's 90 ps, and one
gate's output 92.4 ps. The flow's own repeaters had covered those wires
(104.6 and 111.0 um) before the tree builder's clock-net repair took their
place, and that repair does not reach a clock gate's output.
