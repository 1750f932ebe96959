Integration notes
=================

These notes are for the shader-engine integration of ``tcu_top``. The block
is hardened as one macro with sixteen ``tcu_tile`` instances and two
``fakeram7_64x256`` banks inside, and it is placed 48 times, once per
texture pipe.

Hand-off views
--------------

=====================================  ===============================================
View                                   Built by
=====================================  ===============================================
GDS of the top, tiles merged           ``make final-top``
LEF of the top and of the tile         ``make views-top``, ``make views-tile``
Liberty at SS, TT and FF               ``make views-top``, ``make views-tile``, each
                                       corner written in a session of its own
Netlists (top and tile)                ``make views-top``, ``make views-tile``
SPEF by corner                         the sign-off run, under ``build/signoff``
SDC by mode                            ``constraints/tcu_top.func.sdc``,
                                       ``constraints/tcu_top.shift.sdc``
=====================================  ===============================================

Until the top is routed, only the tile's views are built. The README says
which views the current commit gives.

Clocks and resets
-----------------

* ``clk`` (943 ps) and ``ring_clk`` (4 ns) are asynchronous. Both enter on
  the west edge.
* ``rst_n`` and ``ring_rst_n`` are asynchronous at the pins and are
  synchronized inside. ``rst_n`` must be held low for at least 8 ``clk``
  cycles, and ``ring_rst_n`` for at least 8 ``ring_clk`` cycles with ``clk``
  running.
* The texture address unit must be reset with ``rst_n``, because the credit
  count returns to 64 only then. The ring master must be reset with
  ``ring_rst_n``, because beats near the ring reset are dropped.

Interfaces
----------

=====================  ==========  ===========================================
Interface              Edge        Budget in ``func``
=====================  ==========  ===========================================
``in_*``               west        380 ps input and output delay
``tex_*``              east        425 ps input and output delay
``ring_*``             west, east  2.0 ns input and output delay
``scan_*``             south       40% of the clock's period
=====================  ==========  ===========================================

Budgets count from the mean clock arrival at the block's port registers.
Every output is driven by a register and every input is captured by one.
The texture address unit returns one credit in each cycle of ``tex_credit``
and must hold 64 beats. A quad's two output beats leave in consecutive
cycles, 40 cycles after its first input beat.

Physical
--------

* A 40 x 40 um keep-out at the northeast corner is left free of cells and
  of routing up to M7 for the shader engine's thermal sensor. M8 and M9 power
  may cross it.
* The block routes signals on M1 to M7 and takes power on M8 and M9. The
  grid is fed at points along the M9 straps under each bump pad, with the
  pattern given in the specification's floorplan section.
* Scan: eight chains at the top (bit 7 on ``ring_clk``) and eight per tile,
  on ``scan_in`` and ``scan_out``. ASAP7 scan flops have only an inverted
  output, so a chain may invert. The tiles' chains (``scan_out[135:8]``) are
  held low while ``scan_en`` is low, so they are quiet in functional mode.
  ``make scan-shift-top`` shifts a pattern through every chain of the final
  netlist and gives each chain's length and inversion.
* The clock-tree transition limit is 90 ps at every clock pin, in both modes
  and at every corner (``make clock-slew-top``).
