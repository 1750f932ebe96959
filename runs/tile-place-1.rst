tile-place-1
============

First pass of the full tile through synthesis, floorplan, power grid, scan
and placement (``make place-tile``), on the RTL of the first full-size tile.

Results
-------

=========================  ==================  ==================
Figure                     After synthesis     After placement
=========================  ==================  ==================
Cells                      31,373              32,435
Area                       4,089.3 um2         4,512.6 um2
Setup WNS at SS            -31.3 ps            +0.4 ps
Setup TNS at SS            n/a                 0.0 ps
Hold WNS at FF             n/a                 +0.1 ps
SLVT share                 0%                  0.7%
=========================  ==================  ==================

The floorplan came out at 95.742 x 78.840 um of core (97.902 x 81.000 um of
die) for 4,378.8 um2 of cells with scan flops, 58.0% utilization. Scan took
3,972 flops into eight chains of 496 and 497.

Synthesis timing
----------------

Before placement the derivative lanes bound. The worst path runs from the
reciprocal register into the F20 multiplier's first stage::

    Startpoint: reciprocal20[4]$_SDFF_PP0_
    Endpoint: u_derivative.g_lane[0].u_mul.top$_DFF_P_
                                 -31.3   slack (VIOLATED)

Placement repair closed it with LVT sizing and 252 swaps to SLVT.

Scan enable
-----------

Straight after global placement the worst setup slack was -358 ps, on the
``SE`` pins. The flow leaves ``scan_en`` free so that shift paths get hold
repair, and its 600 ps input budget then met a buffer tree to 3,972 flops at
the functional period::

    0* | ... | -358.353 | -2357.6 | -432375.7 | 3691 | derivative\[26\]$_DFF_P_/SE

The enable is static through capture and shift runs at 10 ns, so the flow
now puts a setup false path on ``scan_en`` after reading the constraints.
Its hold stays timed, and sign-off reads the mode SDCs without it.

Place gate
----------

The place gate failed on this run's global placement database with 5,482
supply pins on no net. They belonged to the buffers that timing-driven global
placement keeps from its last repair (``place4414`` and so on)::

    FAIL: supply pin place4414/VDD is not on a supply net
    place gate FAILED with 16803 findings

Global placement and the placement stage now run ``global_connect`` before the
database is written, and the gate passes on the next run.

Not checked
-----------

One net (``fanout200``) drove 17 loads against the limit of 16. Clock tree,
routing and sign-off were not run.
