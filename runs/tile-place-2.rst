tile-place-2
============

The same flow on the second cut of the arithmetic units (1,041 cells and
102 flops more than ``tile-place-1``).

=========================  ==================  ==================
Figure                     After synthesis     After placement
=========================  ==================  ==================
Cells                      32,426              33,178
Area                       4,228.7 um2         4,642.5 um2
Setup WNS at SS            -20.1 ps            -0.1 ps
Setup TNS at SS            n/a                 -0.3 ps
Hold WNS at FF             n/a                 +0.1 ps
SLVT share                 0%                  0.3%
=========================  ==================  ==================

The core grew to 96.984 x 80.460 um (die 99.144 x 82.620 um). Scan took
4,074 flops into chains of 509 and 510.

Before placement the F20 multiply-subtract of the derivative lanes bound::

    Startpoint: u_derivative.g_lane[0].slope[1]$_DFF_P_
    Endpoint: u_derivative.g_lane[0].u_fms.stage1_product[19]$_SDFF_PP0_
                                 -20.1   slack (VIOLATED)

After placement the only failing paths were ``scan_en`` into ``SE`` pins
(``u_reciprocal.u_recip.stage2_rows[46]``, -0.1 ps). This run predates the
setup false path on the scan enable, and the functional paths all passed.

Floorplan check
---------------

The floorplan check failed on this run::

    FAIL pin sides: 564 signal pins; ['scan_out[7] east of 55.0 um']

The last pin was centred on 55.0 um, so its own width reached past the span.
The floorplan now keeps one track of the coarsest pin grid in hand at the
east end of the span, and the last pin sits at 54.904 um.
