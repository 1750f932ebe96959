tile-route-2
============

The recorded sign-off run of ``tile-route-1`` passed every check but one
hold endpoint at FF::

    fail hold/func/FF: -0.000525 ns (at least 0), pix_data[5] to pixel[5]$_DFF_P_/D; 1 of 8203 endpoints miss

The port paths are repaired to their own hold margin in the clock tree stage
(4 ps), by swapping the port buffer for a hold cell and then by
``repair_timing``. Routing took the worst of them from 4 ps to 0.9 ps in the
flow's own extraction, and sign-off's extraction read it 0.5 fs short.

ECO attempt
-----------

An incremental stage on ``6_2_route.odb`` swapped ten port buffers one hold
cell up, destroyed the wires of their nets, legalized only those cells and
routed incrementally. The first version crashed in the router
(``checkConnectivity break, net coef_data[35]``). With the wires destroyed
after legalization, the detailed router took up the whole block again and
reached 641,549 markers in its first pass, so it was stopped. The script is
not kept in the flow.

Larger port margin
------------------

We then reran the clock tree, global and detailed routing with a port hold
margin of 8 ps instead of 4.

=====================  ==============  ==============
Figure                 margin 4 ps     margin 8 ps
=====================  ==============  ==============
Setup WNS at SS        +3.3 ps         -8.1 ps
Setup TNS at SS        0.0 ps          -13.3 ps
Hold WNS at FF         +0.9 ps         +6.1 ps
Router markers         0               0
Standard cells         36,076          36,091
=====================  ==============  ==============

Hold was met with room, but two port paths (``mat_data`` into the matrix
bank registers) now missed setup, because the slower hold cells at those
ports were chosen against a setup floor of 30 ps before routing. The flow is
back at 4 ps, which rebuilds the recorded run. The next attempt is a margin
of about 6 ps with the setup floor raised for the port buffers, or an ECO
that keeps the rest of the routing.
