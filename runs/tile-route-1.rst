tile-route-1
============

Global and detailed routing of ``tile-cts-2`` (``make groute-tile
route-tile``), on M2 to M6 with a layer adjustment of 0.25.

Pin access
----------

The first global-route stage stopped in pin access on every signal pin::

    [ERROR DRT-0074] No access point for PIN/coef_data[100].

The floorplan draws the north-edge pins on M4 and M6 as slivers of the
layer's minimum width across the layer's direction (0.032 x 0.256 um on M6).
Both layers take only rectangles in their own direction, on track, of the
widths in their width table (M6: 0.032, 0.16, 0.288 um). A via landing from
M5 (0.046 um wide on M6) can't lie inside such a pin, and the union is no
rectangle, so no access point is legal. A trial with the pin moved to M5,
or drawn along M4, did get access.

Widening the slivers to 0.064 um about their centre gave access, but detailed
routing then stopped converging on M6 at about 700 markers, all of one kind::

    [INFO DRT-0199]   Number of violations = 747.
    Rect Only            0      0      0      0      0    702
    [INFO DRT-0199]   Number of violations = 710.
    [INFO DRT-0199]   Number of violations = 703.

The run was stopped after the fifth iteration. The global-route stage now
redraws each signal pin along its layer on the last track below the die
edge, keeping its centre. The centre stays on the track of the layer above,
so the top still reaches each pin with one via.

With pins 0.096 um (M4) and 0.128 um (M6) long, routing again stalled at
about 3,300 markers after three iterations, 1,900 of them in the pin row:

=======================  =====  =====  =====  =====
Marker in the pin row    M4     M5     V5     M6
=======================  =====  =====  =====  =====
End-of-line keepout      210    75     0      761
End-of-line spacing      66     1      0      179
Spacing and shorts       13     23     48     209
=======================  =====  =====  =====  =====

Same-layer pins stand 0.19 um apart. A via landing on an M5 track off a pin's
centre lengthens the pin towards its neighbour, and the router placed such
landings at both ends, which closed the gaps to 0.013 um::

    violation type: Metal Spacing
        srcs: net:pix_data[76] net:pix_data[74]
        bbox = (8.1950, 82.5600) - (8.2080, 82.5920) on Layer M6

The pins are now as short as the layers' minimum area allows (0.084 um on
M4, 0.072 um on M6), which leaves about 0.12 um between neighbours even with
a landing at each end.

With the short pins the first iterations came out as follows:

==================  ==================  ==================
Markers             Pins 0.096/0.128    Pins 0.084/0.072
==================  ==================  ==================
Iteration 0         13,623              12,330
Iteration 1         3,664               2,371
Iteration 2         3,315               287
Iteration 3         stopped             127
Iterations 4 to 9   stopped             122, 122, 122, 122, 258, 8
Iteration 10        stopped             0
==================  ==================  ==================

From iteration 3 every marker was in the pin row (end-of-line keepout and
spacing between neighbouring pins' landings on M6, cut spacing on V5), and
the router cleared them by iteration 10. Detailed routing took 13.1 min.

Results
-------

=========================  ==================  ==================
Figure                     After global route  After detailed route
=========================  ==================  ==================
Overflow / router markers  0                   0
Setup WNS at SS            +3.8 ps             +3.3 ps
Setup TNS at SS            0.0 ps              0.0 ps
Hold WNS at FF             +1.6 ps             +0.9 ps
Skew at SS / FF            31.2 / 19.7 ps      37.7 / 21.3 ps
Insertion at SS / FF       234.0 / 138.3 ps    217.9 / 129.6 ps
Worst clock slew at SS     32.7 ps             31.4 ps
Antenna violations         0                   0
=========================  ==================  ==================

Detailed-route figures are on the extracted wires (the kit's rules, one SPEF
for both corners). Hold at FF is 0.9 ps, under the 10 ps margin that the top
needs for paths inside the tile, so an ECO round is still due.

Global route
------------

=========================  ==================
Figure                     After global route
=========================  ==================
Overflow                   0 (usage 24.3%)
Wire length                208,072 um
Setup WNS at SS            +3.8 ps (from -28.9)
Setup TNS at SS            0.0 ps
Hold WNS at FF             +1.6 ps
Cells                      36,076
Area                       4,940.2 um2
SLVT share                 2.0%
Skew at SS / FF            31.2 / 19.7 ps
Insertion at SS / FF       234.0 / 138.3 ps
Runtime                    4.0 min, 1.6 of it in pin access
=========================  ==================

Global route found 0 overflow on M2 to M6 (M2 at 49%, M6 at 3%). Repair on
global-route parasitics took setup from -28.9 ps to +3.8 ps (87 buffers,
433 cells resized, most of them to SLVT) and added 45 hold buffers.
The kit has no antenna rules, so antenna repair found nothing.

Not checked
-----------

Fill, the final database and the GDS (``make final-tile``) were built at
the end of the session, and sign-off and the views were not run on them. The views were written once from the global-route database
without parasitics, to try the scripts. The abstract then carries the
redrawn pins and obstructions on M1 to M6.
