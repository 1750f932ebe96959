tile-place-3 and tile-place-4
=============================

Both runs place the netlist of ``tile-place-2`` (32,426 cells) with two flow
changes, one at a time.

Scan enable
-----------

In ``tile-place-3`` the flow puts a setup false path on ``scan_en`` after it
reads the functional constraints. Hold on the enable stays timed. Setup
repair then starts from the functional paths alone::

    tile-place-2   0* | ... | -315.457 | ... | 3729 | u_reciprocal.u_recip.stage2_rows\[46\]$_DFF_P_/SE
    tile-place-3   0* | ... |  -43.970 | ... |   38 | u_derivative.g_lane\[0\].u_mul.stage1_product\[22\]$_DFF_P_/D

Repair reached +0.09 ps, and detailed placement after it left -0.9 ps on the
F20 multiply-subtract of lane 1::

    Startpoint: u_derivative.g_lane[1].slope[7]$_DFF_P_
    Endpoint: u_derivative.g_lane[1].u_fms.stage1_product[23]$_SDFF_PP0_
                                  -0.9   slack (VIOLATED)

Repair margin
-------------

``tile-place-4`` repairs to a 10 ps setup margin, which legalization and the
clock tree can use. It resized 92 cells up in LVT and swapped 91 to SLVT.

=========================  ==============  ==============
Figure                     tile-place-3    tile-place-4
=========================  ==============  ==============
Setup WNS at SS            -0.9 ps         +8.4 ps
Setup TNS at SS            -2.1 ps         0.0 ps
Hold WNS at FF             +0.1 ps         +0.1 ps
Cells                      33,167          33,207
Area                       4,620.1 um2     4,623.8 um2
SLVT share                 0.1%            0.3%
Fanout over 16             none            none
=========================  ==============  ==============

The worst path of ``tile-place-4`` is in the transform's fused multiply-add
(``u_transform.u_fma2.stage2_small[5]`` to ``stage3_coarse[49]``, +8.4 ps).
Through both runs the derivative lanes' first stage (``u_fms.stage1_product``
and ``u_mul.stage1_product``) is the one that needs repair: -20.1 ps at
synthesis and -44 ps after global placement.

Checks
------

On ``tile-place-4`` the place gate passed (no unconstrained endpoint, no
open supply pin, no macro) and so did the floorplan check (58.4% before
placement, eight chains of 509 and 510 flops, pins within the west 55 um of
the north edge). The early sign-off run on the global placement database of
``tile-place-3`` passed lock, placement (taps), exceptions and constrained.
It failed sdc only because the tile's sign-off configuration gives no port
budgets yet.

Not checked
-----------

Hold is on ideal clocks. Clock tree, routing, IR drop and full sign-off were
not run in these records.
