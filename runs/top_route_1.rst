top_route_1
===========

Global routing of ``tcu_top`` (``make groute-top``) on the clock tree of
``top_cts_1.rst``, and a first look at detailed routing. Runs a to f use the
tile's early abstract of ``top_place_2.rst`` and the stand-in's Liberty, run
g the tile's own views. Signals may use M2 to M7, clocks M4 to M7. Detailed
routing did not run: the router finds no access to the tile's M4 pins
(below).

The router's top layer
----------------------

With M7 as the top routing layer, the global router took M7 as blocked over
every macro, although the tile obstructs M1 to M6 only. Its resources show
it: M7 had 1,737,032 gcell tracks, a third of the die's, as had M2 to M6. With
M9 as the top layer, M7 had 3,040,620. Every signal over a tile then had no
legal layer at all, which explains the stand-in run's overflow inside the
tiles (``top_place_1.rst``) as well. Removing the tile's implant-layer
obstructions changed nothing.

The flow now routes globally with M2 to M9 and gives M8 and M9 an adjustment
of 1.0, so no signal can use them, and stops if a single guide reaches M8 or
M9. None did.

Overflow
--------

All figures are total overflow from the global router.

========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Layer     Run a       Run b       Run c       Run d       Run e       Run f       Run g
========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
M2        29,027      105,948     57,832      35,684      24,312      27,761      23,688
M3        645,021     668,562     245,487     38,006      6,969       1,977       7,956
M4        25,183      143,043     109,778     41,810      26,654      21,699      27,291
M5        355,817     203,270     73,807      22,823      3,758       1,446       4,817
M6        8,968       47,762      129,193     103,481     79,634      72,247      86,096
M7        20,021      8,586       17,804      16,624      4,223       1,271       5,666
Total     1,084,037   1,177,171   633,901     258,428     145,550     126,401     155,514
M7 usage  2.0%        1.1%        25.3%       16.2%       13.6%       10.7%       14.0%
========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

* Run a: placement with all rows R0, top layer M7, no overflow iterations.
* Run b: rows 1 and 3 mirrored, otherwise as run a.
* Run c: run b with M9 as the top layer and no capacity on M8 and M9.
* Run d: run c on the clock tree's database with 8 overflow iterations
  (15 minutes). Wirelength grew from 1.42 to 2.27 m, and setup at SS read
  -1,560 ps on the detours.
* Run e: run d with lighter adjustments, 0.3 on M2, 0.1 on M3 to M6 and
  none on M7, which the flow now uses. Setup read -847 ps.
* Run f: run e on the 11.88 um channel floorplan of ``top_cts_1.rst``'s
  later runs (run b there). Setup read -978 ps.
* Run g: the flow as it stands on the tile's own views (``make groute-top``
  with 8 iterations, run e of ``top_cts_1.rst``). Wirelength 2.16 m, setup
  at SS -503 ps and hold at FF -206 ps on the detours, no guide above M7.

Eight iterations leave most of the overflow on the horizontal layers, M6
above all, in the channels and through the tiles. A run with 30 iterations
on run d's settings was still going at iteration 14 after 45 minutes.

The congestion pictures are ``build/tcu_top/5_1_groute_congestion.png``
(run g, ``make congestion-top``) and ``5_1_groute_congestion_run_d.png``,
with horizontal overflow red and vertical blue, from the first 20,000 gcells
of each report. In both, almost all of it lies in the first two tile rows, and in run g
the vertical band sits over columns 1 and 2 of row 1. The vertical
overflow is a band over the middle of each tile in row 1, where the input
buses shared by a column's R0 rows (pins in the west) and MY rows (pins in
the east) run down, and a narrower band in row 0. Horizontal overflow sits
inside the tiles of rows 0 and 1, where nothing horizontal can go, so those
are jogs that found no room in the channels.

Of the listed gcells, 17,747 units of horizontal and 21,818 of vertical
overflow lie inside tile outlines, against 6,367 in the channels.

Cause
-----

Each tile has 564 signal pins in 55 um, about 10 a micrometre, while M7
offers 15.6 tracks a micrometre less the supply straps. Over the first row a
column carries the shared input buses once (about 330 nets) and the records
of the three rows below it separately (about 650 nets), some 980 nets against
about 1,300 M7 tracks. That fits only if the buses spread over the full width
of the tiles. They can spread only in the 10 um channels, whose horizontal
tracks also serve the pins of the row below, so the channels above rows 0
and 1 run out first.

Pin access
----------

``pin_access`` on the placed top stops with DRT-0073 on every tile's
``coef_data[101]``, the first M4 pin of the abstract, and reports no other
pin before it stops::

    [ERROR DRT-0073] No access point for g_tile\[0\].u_tile/coef_data[101] (tcu_tile).

It does so with the tile's obstructions as written, with them cut back by
0.4 or 3 um at the north edge over the pins, with all of them removed, and
with vias allowed in the pins on M4 to M6. The stand-in abstract, whose pins
sit alike, stops on its first M4 pin (``pix_epoch``) in the same way, and so
does the tile's own abstract. So the router cannot reach an M4 sliver on the
tile's north edge from M5 however the obstructions are drawn, and the top
cannot be routed in detail on this abstract.

With the 281 M4 pins of the tile's master redrawn in the database as M5 pins
(0.024 by 0.120 um, top edge 0.028 um inside the outline, on the M5 track
nearest the old centre) and the obstructions left as written, pin access
completed for every pin of every instance, the M6 pins included. M5 runs
across the north edge, so the router reaches such a pin in its own
direction. In the tile's frame the M5 tracks of the top fall at
x = 0.012 + 0.048k um in R0 and MY alike.

Open
----

* The tile's M4 pins must move to M5 as above. That is the tile's change,
  and the top floorplan must then be rebuilt on the new abstract.
* Overflow is far from zero. The next steps, in order: wider channels (up to
  12 um), the records ORed by column in their own channels so that each row
  sends one bus up, and the tile's shared inputs (``pix_data``,
  ``coef_data``, ``mat_*``) placed symmetrically about the middle of its
  edge, so that R0 and MY rows take them at the same x and the shared buses
  need no jogs while the records still alternate halves.
* Detailed routing, fill, the routed picture and the GDS with the tile
  merged in are not done. The stages exist (``make route-top final-top``)
  and have not run.
