Runs
====

Tile runs that decided something. Setup is at SS and hold at FF, both with
5% OCV and the clock's uncertainty, on placement parasitics and ideal clocks.
Cells and area are standard cells with taps, after the stage.

==============  ==========  =========  ========  =========  ========  ===  =======  ===========  ======
Run             Stage       WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC  Cells    Area (um2)   SLVT
==============  ==========  =========  ========  =========  ========  ===  =======  ===========  ======
tile-synth-1    synthesis   -31.3      n/a       n/a        n/a       n/a  31,373   4,089.3      0%
tile-place-1    placement   +0.4       0.0       +0.1       n/a       n/a  32,435   4,512.6      0.7%
tile-synth-2    synthesis   -20.1      n/a       n/a        n/a       n/a  32,426   4,228.7      0%
tile-place-2    placement   -0.1       -0.3      +0.1       n/a       n/a  33,178   4,642.5      0.3%
tile-place-3    placement   -0.9       -2.1      +0.1       n/a       n/a  33,167   4,620.1      0.1%
tile-place-4    placement   +8.4       0.0       +0.1       n/a       n/a  33,207   4,623.8      0.3%
tile-cts-1      clock tree  -0.8       -1.0      +5.5       n/a       n/a  35,782   4,902.6      0.9%
==============  ==========  =========  ========  =========  ========  ===  =======  ===========  ======

Synthesis slack is taken on the netlist without wires. Routing has not been
run yet, so overflow and DRC are not measured.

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
