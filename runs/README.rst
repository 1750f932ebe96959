Runs
====

Tile runs that decided something. Setup is at SS and hold at FF, both with
5% OCV and the clock's uncertainty. Up to placement they are taken on
placement parasitics and ideal clocks, from the clock tree on with propagated
clocks, and at global route on global-route parasitics. Cells and area are
standard cells with taps, after the stage.

==============  ==========  =========  ========  =========  ========  ======  =======  ===========  ======
Run             Stage       WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC     Cells    Area (um2)   SLVT
==============  ==========  =========  ========  =========  ========  ======  =======  ===========  ======
tile-synth-1    synthesis   -31.3      n/a       n/a        n/a       n/a     31,373   4,089.3      0%
tile-place-1    placement   +0.4       0.0       +0.1       n/a       n/a     32,435   4,512.6      0.7%
tile-synth-2    synthesis   -20.1      n/a       n/a        n/a       n/a     32,426   4,228.7      0%
tile-place-2    placement   -0.1       -0.3      +0.1       n/a       n/a     33,178   4,642.5      0.3%
tile-place-3    placement   -0.9       -2.1      +0.1       n/a       n/a     33,167   4,620.1      0.1%
tile-place-4    placement   +8.4       0.0       +0.1       n/a       n/a     33,207   4,623.8      0.3%
tile-cts-1      clock tree  -0.8       -1.0      +5.5       n/a       n/a     35,782   4,902.6      0.9%
tile-cts-2      clock tree  +1.1       0.0       -0.7       n/a       n/a     35,945   4,928.5      1.0%
tile-route-1    global rt.  +3.8       0.0       +1.6       0         n/a     36,076   4,940.2      2.0%
tile-route-1    routing     +3.3       0.0       +0.9       0         0       36,076   4,940.2      2.0%
tile-route-2    routing     -8.1       -13.3     +6.1       0         0       36,091   4,943.5      2.0%
tile-route-3c   routing     +1.2       0.0       +0.3       0         0       36,099   n/a          n/a
tile-route-4    placement   +12.5      0.0       -0.3       n/a       n/a     n/a      n/a          n/a
tile-route-4    global rt.  +11.5      0.0       +6.1       0         n/a     n/a      n/a          n/a
tile-route-4    routing     +30.5      0.0       +1.6       0         0       35,814   4,924.7      0.9%
tile-route-4    sign-off    +30.5      0.0       +5.7       0         0       35,814   4,894.2      0.9%
top-place-2     placement   -64.1      -1,486    -202.3     n/a       n/a     52,852   5,600.3      0.9%
top-cts-1       clock tree  +4.0       0.0       +6.0       n/a       n/a     63,889   6,513.5      1.0%
top-route-1     global rt.  -503.0     -54,094   -206.1     155,514   n/a     63,889   6,513.5      1.0%
top-place-3     placement   -30.8      -76       -76.6      110,351   n/a     44,950   n/a          n/a
top-cts-3       clock tree  -69.1      -2,360    -77.5      88,539    n/a     52,541   n/a          n/a
top-place-4     placement   +1.6       0.0       -88.4      75,393    n/a     44,983   n/a          n/a
top-cts-4       clock tree  -62.0      -1,663    -153.8     n/a       n/a     53,141   n/a          n/a
top-cts-5       clock tree  +2.8       0.0       +5.8       n/a       n/a     48,630   n/a          n/a
top-route-4a    global rt.  -288.0     -13,324   -9.1       0         n/a     n/a      n/a          n/a
top-route-4a    routing     -320.1     -22,436   -31.7      0         0       50,033   n/a          n/a
top-route-4     global rt.  -54.1      -371      +6.0       0         n/a     n/a      n/a          n/a
top-route-4     routing     -181.6     -2,728    -10.2      0         0       48,961   n/a          n/a
top-route-4     sign-off    -149.8     -1,880    -10.2      0         0       48,961   n/a          n/a
top-place-5     placement   +4.3       0.0       -88.8      n/a       n/a     50,989   n/a          n/a
top-cts-6       clock tree  +4.5       0.0       +3.6       n/a       n/a     54,618   n/a          n/a
top-route-5     global rt.  -72.4      -1,101    -1.5       0         n/a     54,618   n/a          n/a
top-route-5     routing     -134.2     -5,130    -13.0      0         0       54,618   n/a          n/a
top-route-5     sign-off    -141.7     -5,279    -12.2      0         0       54,618   n/a          n/a
top-place-6     placement   +8.7       0.0       -83.1      n/a       n/a     52,548   n/a          n/a
top-cts-7       clock tree  -20.5      -21       +5.3       n/a       n/a     56,249   n/a          n/a
top-route-6     global rt.  -53.6      -1,085    -2.4       0         n/a     56,249   n/a          n/a
top-route-6     routing     -100.5     -5,280    -7.0       0         0       56,249   n/a          n/a
top-route-6     ECO         -108.1     -6,336    -10.4      0         0       57,839   n/a          n/a
top-route-6     sign-off    -98.6      -5,025    -7.0       0         0       56,249   n/a          n/a
top-place-7     placement   +39.5      0.0       -83.8      n/a       n/a     52,582   n/a          n/a
top-cts-8       clock tree  +23.8      0.0       +5.9       n/a       n/a     56,337   n/a          n/a
top-route-7     global rt.  -23.9      -238      -0.2       0         n/a     56,337   n/a          n/a
top-route-7     routing     -58.3      -3,737    -21.9      0         0       56,337   n/a          n/a
top-route-7     ECO         -13.1      -23       -5.7       0         0       56,693   n/a          3.5%
top-route-7     sign-off    -16.0      -23       -5.7       0         0       56,693   n/a          3.5%
top-place-8     placement   +39.5      0.0       -83.8      n/a       n/a     53,134   n/a          n/a
top-cts-9       clock tree  +20.7      0.0       +6.1       n/a       n/a     57,260   n/a          n/a
top-route-8     global rt.  -60.9      -606      -1.3       0         n/a     57,260   n/a          n/a
top-route-8     routing     -131.6     -2,793    -13.3      0         0       57,260   n/a          n/a
top-route-8     ECO         +4.6       0.0       -8.5       0         0       58,402   n/a          2.4%
top-route-8     sign-off    +4.2       0.0       -8.4       0         0       58,402   n/a          2.4%
top-route-8     last fix    +4.5       0.0       +10.1      0         0       58,480   n/a          2.5%
top-route-8     sign-off    +4.0       0.0       +10.1      0         0       58,480   n/a          2.5%
tile-route-5    routing     +28.0      0.0       +5.1       0         0       35,659   4,914.5      1.1%
tile-route-5    sign-off    +28.0      0.0       +5.7       0         0       35,659   4,883.6      1.1%
top-place-9     placement   +40.0      0.0       -78.9      n/a       n/a     53,130   n/a          n/a
top-cts-10      clock tree  +1.9       0.0       +6.2       n/a       n/a     57,320   n/a          n/a
top-route-9a    global rt.  -194.4     -9,113    -100.7     881,051   n/a     57,320   n/a          n/a
top-route-9     global rt.  -16.1      -206      -4.9       0         n/a     57,320   n/a          n/a
top-route-9     routing     -55.0      -3,978    -17.5      0         0       57,320   n/a          n/a
top-route-9     ECO repair  -83.4      -1,013    +10.0      0         n/a     58,388   n/a          n/a
top-route-9     ECO route   n/a        n/a       n/a        0         2,015   58,388   n/a          n/a
top-route-9b    ECO repair  -33.3      -123      +10.0      0         n/a     57,528   n/a          n/a
top-route-9b    ECO route   n/a        n/a       n/a        0         1,033   57,528   n/a          n/a
top-route-9c    ECO route   n/a        n/a       n/a        0         1,018   57,528   n/a          n/a
top-route-9d    ECO route   n/a        n/a       n/a        0         1,020   57,528   n/a          n/a
top-route-10    ECO route   -40.5      -2,007    -16.4      0         0       57,528   n/a          n/a
top-route-10    last fix    +1.1       0.0       +4.4       0         0       57,627   n/a          n/a
top-route-10    sign-off    +6.7       0.0       +4.4       0         0       57,627   n/a          n/a
top-route-10b   last fix    +2.3       0.0       +7.8       0         0       57,633   n/a          n/a
top-route-10b   sign-off    +6.9       0.0       +7.8       0         0       57,633   n/a          3.9%
top-place-11    placement   +40.0      0.0       -81.9      n/a       n/a     53,122   n/a          n/a
top-cts-11      clock tree  +8.8       0.0       +5.3       n/a       n/a     57,516   n/a          n/a
top-route-11    global rt.  -21.3      -399      -0.9       0         n/a     57,516   n/a          n/a
top-route-11    routing     -59.1      -2,051    -24.8      0         0       57,516   n/a          n/a
top-route-11    ECO repair  -48.4      -504      +10.0      0         n/a     57,687   n/a          n/a
top-route-11    ECO route   -53.6      -1,951    -5.2       0         0       57,687   n/a          n/a
top-route-11    ECO Vt      -4.6       -5        -5.2       0         0       57,687   n/a          n/a
top-route-11    last fix    -100.9     -783      +9.9       0         0       57,921   n/a          n/a
top-route-11b   last fix    -5.5       -6        +7.8       0         0       57,919   n/a          n/a
top-route-11c   last fix    +4.0       0.0       +7.8       0         0       57,919   n/a          n/a
top-route-11d   final       +5.3       0.0       +7.8       0         0       57,919   n/a          n/a
top-place-12    placement   +40.0      0.0       -81.9      n/a       n/a     53,122   n/a          n/a
top-cts-12      clock tree  +8.8       0.0       +5.3       n/a       n/a     57,517   n/a          n/a
top-route-12    global rt.  -29.0      -598      -2.8       0         n/a     57,517   n/a          n/a
top-route-12    routing     -54.1      -2,140    -28.7      0         0       57,517   n/a          n/a
top-route-12    ECO repair  -16.4      -57       +10.0      0         n/a     57,688   n/a          n/a
top-route-12    ECO route   -56.8      -2,201    -5.7       0         0       57,688   n/a          n/a
top-route-12    ECO Vt      -13.8      -35       -5.7       0         0       57,688   n/a          n/a
top-route-12    last fix    -13.2      -18       -1.5       0         0       57,818   n/a          n/a
top-route-12    final       +1.8       0.0       -1.5       0         0       57,818   n/a          n/a
top-route-12b   last hold   +1.8       0.0       +10.0      0         0       57,823   n/a          n/a
top-route-12b   sign-off    +5.2       0.0       +9.7       0         0       n/a      n/a          n/a
==============  ==========  =========  ========  =========  ========  ======  =======  ===========  ======

Synthesis slack is taken on the netlist without wires, and routed slack on
the extracted wires. DRC is the router's count of markers.

* ``tile-place-1`` is the first placement of the full tile, recorded in
  ``tile-place-1.rst``.
* ``tile-place-2`` is the same flow on the second cut of the arithmetic units,
  recorded in ``tile-place-2.rst``.
* ``tile-place-3`` and ``tile-place-4`` take the scan enable out of setup
  repair and add a repair margin, recorded in ``tile-place-3.rst``. Runs 2 to 4
  place the same netlist.
* ``tile-cts-1`` is a first trial of the clock tree stage on ``tile-place-4``.
  Hold repair added 1,854 buffers (2.8% of area), and six leaf clock buffers
  drive 17 to 21 flops, over the fanout limit of 16, because the tree builder
  takes its cluster size as a target only. The cluster size must come down
  before the tree is signed off.
* ``top-place-2`` is the top on the tile's own views, with scan stitched
  (run d of ``top_place_2.rst``). Its figures carry the tile's insertion
  twice at the tile inputs, and its hold, taken with ideal clocks, means
  little.
* ``top-cts-1`` is the top's clock tree with its own H-tree to the tiles
  (run e of ``top_cts_1.rst``). The register tree spreads over 150 ps, and
  hold repair added 10,148 buffers.
* ``tile-cts-2`` splits leaf buffers over the fanout limit and repairs hold
  in two steps (internal paths to 10 ps, port paths to 4 ps with their port
  buffers swapped for hold cells), recorded with ``tile-cts-1`` in
  ``tile-cts-2.rst``.
* ``tile-route-1`` redraws the north-edge pins so that the router can reach
  them, recorded in ``tile-route-1.rst``.
* ``tile-route-3c`` is the last of three runs on the M5 pin row, recorded in
  ``tile-route-3.rst``: the matrix bank ports met neither setup nor hold with
  margin, which led to the matrix port register.
* ``tile-route-4`` has the matrix port register and the pins over 97 um, and
  its sign-off run passes (``tile-route-4.rst``, runs/signoff.csv).
* ``top-place-3`` and ``top-cts-3`` are the top on the frozen RTL and the
  signed-off tile's views, with overflow before any extra iteration
  (``top_route_3.rst``; ``top_route_2.rst`` compares the pin rows).
  ``top-place-4`` and ``top-cts-4`` add the column heads at the foot of the
  band (``top_route_3.rst``, Column heads).
* ``top-cts-5`` keeps every register in the band and repeats long clock
  wires; the register tree spreads over 90.6 ps at SS (``top_route_4.rst``).
  ``top-route-4a`` routes it with the stock global router, and
  ``top-route-4`` with resistance-aware global routing. The sign-off row is
  ``signoff run signoff/tcu_top.toml`` on ``top-route-4`` without its ECO
  stage; its TNS is the sum of the 56 missing endpoints.
* ``top-place-5``, ``top-cts-6`` and ``top-route-5`` cut the rows in the
  tiles' pin strips, give each tie load its own cell, repeat wires over
  100 um, build the register tree from clusters of 8 within 25 um, and
  leave timing repair from the global routes to the ECO stage
  (``top_route_5.rst``). The register spread is 64.4 ps at SS. The sign-off
  row is the whole run on ``top-route-5`` without its ECO stage (SIGNOFF
  OPEN, 27 checks passed).
* ``top-place-6``, ``top-cts-7`` and ``top-route-6`` take the collector's
  register before the OR between columns, one a column at the foot of the
  band, and keep the vertical channels open after two global routes with
  them closed ended in overflow (``top_route_6.rst``). The ECO row is the
  ECO stage's extraction, whose database left 209 nets without wires and
  was not signed off. The sign-off row is the whole run on ``top-route-6``
  without its ECO stage; its TNS is the sum over the 151 output pins and
  86 endpoints that miss.
* ``top-place-7``, ``top-cts-8`` and ``top-route-7`` cut the rows whose rails
  the grid cannot reach (above the tiles' pin strips, below the banks' halos),
  keep 40 ps of setup margin in the repairs before routing, and run the ECO
  stage with its whole reroute followed by threshold-voltage swaps
  (``top_route_7.rst``). The ECO row is the threshold-voltage stage's
  extraction with the constraints read on it (the second ECO run, which
  realigns the tile lead and keeps the untouched clock nets' wires); the
  sign-off row is the whole run on the final database, whose TNS sums the
  one scan input and the one ``tex_data`` pin that miss.
* ``top-place-8``, ``top-cts-9`` and ``top-route-8`` route the record links on
  M6 and M7, set the pixel gates' repeaters in the tree stage, buffer far
  scan loads and realign the tile lead one measured stage at a time
  (``top_route_8.rst``, flow at 7e2ea3f). The ECO row is the second ECO
  run (flow at 7eccee5), which routes every net across a tile afresh on M6
  and M7, followed by the threshold-voltage stage; the sign-off row is the
  whole run on that database, where only hold (six endpoints) and slew (27
  pins) stayed open. The last-fix row is the last-violation stage and its
  threshold-voltage pass (flow at 203d976), and the second sign-off row the
  whole run on that final database.
* ``top-route-1`` is the top's global route after eight overflow iterations
  (run g of ``top_route_1.rst``). Its timing reads the detours around the
  overflow. Detailed routing is blocked: the router finds no access to the
  tile's M4 pins.
* ``tile-route-5``, ``top-place-9``, ``top-cts-10`` and ``top-route-9`` are
  the clean build of ``clean_build_1.rst``: the tile reshaped to 1.18:1 and
  the top on it, with every net across a tile on M6 and M7 from the
  global-route stage on. ``top-route-9a`` is its first global route, with
  M6's 10% adjustment, which ended in overflow; ``top-route-9`` the route
  without it (e2419e2). The ECO repair row is read before the ECO's
  detailed route, which stayed at 2,015 violations, and so did the whole
  route after it (2,046 after seven passes). ``top-route-9b`` is the ECO
  with the top row's tiles lagged by two stages (50ec4f9): fewer delay
  cells and better setup after repair, but 1,033 markers after the
  incremental route and the same 1,033 after a whole route on the guides
  taken from the wires. ``top-route-9c`` adds two sites of padding to each
  new cell (8ac9e45): 1,018 markers. ``top-route-9d`` is the same
  placement routed whole from a new global route (b0bd062): 1,020 markers
  after 64 passes. These ECO rows have no timing
  after the route, since none of those routes ended clean.
* ``top-route-10`` is the same routed database through the ECO with each
  detailed-route attempt after the first in a new process (b96c89d): the
  ECO's route ended clean, and so did the last-violation stage's. Its
  sign-off failed on one capacitance miss alone. ``top-route-10b`` runs
  the last-violation stage again with the tile inputs' repeaters north of
  their pins and capacitance misses buffered (7fd6dc5), and the last
  design-rule swaps (c58a532): SIGNOFF PASS with ``--record``, the top's
  views committed and held equal to the rebuilt ones. Both are in
  ``clean_build_1.rst``.
* ``top-place-11`` to ``top-route-11d`` are the top of
  ``clean_build_2.rst``, built on the tile's views with derated setup and
  hold arcs. The last-fix rows are the last-violation stage with its route
  and threshold-voltage pass: ``top-route-11`` as at a571cf1, where a
  delay cell behind the ``in_last`` port broke the operand gate's enable;
  ``11b`` with such cells taken out and hold repaired again (db9a1db);
  ``11c`` with cells sized on setup paths under 15 ps (cc6740c). The
  final row is ``11c``'s database after the last design-rule stage gave 8
  launching column registers their SLVT twins (dd55291). Cells are
  instances.
* ``top-place-12`` to ``top-route-12b`` are the top of
  ``clean_build_3.rst``, with clean_build_2's flow. Placement and the tree
  repeat ``top-place-11`` and ``top-cts-11``; the global route does not, and
  every stage after it differs. ``top-route-12`` ends at the last
  design-rule stage, whose sign-off slack check missed hold by 3.1 ps at
  FF; ``top-route-12b`` adds the last hold stage (f555011): five delay
  cells before register inputs, routed with 0 markers, and SIGNOFF PASS.
