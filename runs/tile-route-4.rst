tile-route-4
============

The tile with its matrix port register and its pins spread over the western
97 um (``make final-tile views-tile``, then ``signoff run
signoff/tcu_tile.toml --record``). The port register added 196 cells
(32,622 synthesized) and widened the core to 97.47 um at the same 58%
starting utilization, so the tile is now 99.630 x 82.620 um.

==========================  ============  ============
Figure                      tile-route-3c tile-route-4
==========================  ============  ============
Setup, placement            n/a           +12.5 ps
Setup after the tree        +14.1 ps      +14.6 ps
Setup at global route       +5.6 ps       +11.5 ps
Setup routed                +1.2 ps       +30.5 ps
Hold routed                 +0.3 ps       +1.6 ps
Router markers              0             0
Standard cells              36,099        35,814
Sign-off setup              not run       +30.5 ps
Sign-off hold               not run       +5.7 ps
==========================  ============  ============

With ``mat_*`` registered at the pins, the worst setup path moved inside the
tile (``u_derivative.g_lane[0].slope[7]`` into the first multiply stage) and
the worst hold path is ``pix_valid`` into ``frame[1]``. The clock tree reaches
4,112 register pins with 43.0 ps of skew at SS (205.1 to 248.1 ps) and 25.2 ps
at FF, and its worst register clock slew is 30.6 ps.

Sign-off
--------

The run passes every check (``SIGNOFF PASS`` with the record renewed):
setup +30.5 ps at SS and hold +5.7 ps at FF in both modes, 12.49 mW on the
workload at TT, static drop within the tile's 0.75%, DRC and LVS clean, 0
routing violations. The mutation check passes its thresholds with six
survivors listed in its notes, which the verification notes take up.

The project's own checks on this database: stage balance passes (reciprocal
stage 0 at 280.6 ps, limit 314 ps), the clock-tree slew at every clock pin is
within the SDCs' 90 ps (``make clock-slew-tile``), every scan chain shifts
(``make scan-shift-tile``) and no control output is unknown after reset
(``make four-state-tile``).
