tile-route-3
============

Three tile runs on the M5 pin row (``make final-tile views-tile``), all from
the same synthesized netlist (32,426 cells). Setup is at SS and hold at FF,
on the flow's own extraction unless marked as sign-off.

Pins on M5
----------

The top's detailed router found no access point to the tile's M4 pins
(``top_route_1.rst``), because M4 and M6 run along the north edge. The pins
moved to every second M5 track within the western 60 um, so the router
reaches each one along its own layer. The tile's router reached all of them
as well: every run below has 0 router markers.

Runs
----

=========================  ===========  ===========  ===========
Figure                     run a        run b        run c
=========================  ===========  ===========  ===========
Post-tree setup margin     5 ps         15 ps        15 ps
Port buffer setup floor    30 ps        30 ps        60 ps
Setup after the tree       n/a          -3.3 ps      +14.1 ps
Setup at global route      +1.2 ps      +1.0 ps      +5.6 ps
Setup routed               -4.5 ps      stopped      +1.2 ps
Hold routed                +2.3 ps      stopped      +0.3 ps
Sign-off setup             -6.0 ps      n/a          not run
Sign-off hold              met          n/a          not run
=========================  ===========  ===========  ===========

Run a was signed off in part (``build/signoff/tcu_tile_s5``, stopped after
the timing checks): hold met, so its pending row goes, and setup missed on
three endpoints::

    fail setup/func/SS: -0.006028 ns (at least 0), mat_data[11] to u_transform.bank[203]$_DFF_P_/D; 3 of 8203 endpoints miss

Every failing and near path runs from a ``mat_data`` port into the matrix
bank elements. In run b the hold repair added a BUFx2 after the port and
swapped the port buffer for an HB3 cell, leaving -3.3 ps after the tree, so
run b was stopped at global route. Run c asks 60 ps of setup before a port
buffer is slowed and repairs setup once more after hold. It still ended at
+1.2 ps setup and +0.3 ps hold, both on ``mat_data``::

    mat_data[6]  -> u_transform.bank[198]  clock 197.7 ps at SS (port reference 234.4 ps)
    mat_data[7]  -> u_transform.bank[999]  clock 149.3 ps at FF (port reference 116.1 ps)

The bank elements sit behind 32 clock gates, and their clocks spread from
37 ps before to 33 ps after the registers' mean, so one port must meet setup
to the earliest and hold to the latest. The RTL now registers ``mat_*`` on
entry, which the specification's swap timing allows (bench 16 of 16 items).

Stage balance
-------------

On run a, reciprocal stage 0 keeps 284.6 ps (limit 314 ps), against 315.4 ps
on ``tile-route-1``; the check failed only on the -3.6 ps bank path. The
stage is the seed lookup, whose slack moves with placement, so it is judged
again on every routed tile.
