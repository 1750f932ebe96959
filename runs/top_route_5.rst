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
