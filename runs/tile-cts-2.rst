tile-cts-1 and tile-cts-2
=========================

Both runs build the clock tree on the placement of ``tile-place-4`` and repair
timing on propagated clocks (``make cts-tile``). ``tile-cts-1`` was the first
trial. ``tile-cts-2`` is the stage as it now stands.

Leaf fanout
-----------

In ``tile-cts-1`` six leaf buffers drove 17 to 21 flops against the fanout
limit of 16::

    clkbuf_4_10__f_u_project.run_clk/Y       16     21     -5 (VIOLATED)
    clkbuf_3_0__f_u_derivative.operand_clk/Y     16     20     -4 (VIOLATED)

The tree builder clusters sinks only on nets of a few hundred sinks or more.
The register net of the free clock (1,424 sinks) was clustered and stayed at
16. The smaller gated nets (``u_project.run_clk`` with 196 sinks,
``coef_clk`` with 175, ``u_derivative.operand_clk`` with 100) get an H-tree
whose leaf regions hold about 15 sinks on average, so a smaller cluster size
does not reach them. We now split each tree buffer that drives more than 16
sinks after the tree is built. Copies of the buffer go on the same input net,
and each takes the sinks of one vertical strip. In ``tile-cts-2`` ten nets
were split (nine leaves and one upstream net that a copy took to 17 loads),
and the largest clock net fanout is 16. The cluster size is now 12 with a
diameter of 40 um.

Hold repair
-----------

Hold is repaired with 10 ps of margin, since the top reads hold inside the
tile 4 to 6 ps worse than the tile alone. With 12 ps on every endpoint, hold
repair inserted 3,248 buffers and detailed placement then failed on 92
instances::

    [INFO DPL-0034] Detailed placement failed on the following 92 instances:
    [INFO DPL-0035]  pixel\[6\]$_DFF_P_

They all lie in the north-west corner under the ``pix_data`` pins. A box of
12 x 7.5 um there was 91.6% full before hold repair (input buffers, pixel
registers and a ``pixel_clk`` leaf). A wider legalization search placed the
cells but moved input buffers and a clock buffer by up to 54 um, and left hold
at -11.8 ps, so it was dropped.

The endpoints under 10 ps of hold slack in that corner were 349 port paths
and 300 scan inputs. Input ports arrive at the mean clock arrival with no
delay, and the registers behind them sit on gated branches that are clocked
13 ps later, so every port path needs delay. Repair gave each endpoint its
own buffer (651 buffers for 600 port endpoints). The stage now repairs in
two steps:

* Internal paths are repaired to 10 ps while the port paths are set aside by
  a temporary hold false path from the inputs.
* Each failing input port buffer is then swapped for the smallest hold cell
  (``HB1xp67`` to ``HB4xp67``) that meets a 4 ps margin and leaves 30 ps of
  setup, and the remaining port paths are repaired to 4 ps.

This needed 1,900 buffers for the internal paths, 309 swapped port buffers
and 37 more buffers, and detailed placement passed in its normal window.

Results
-------

=========================  ==============  ==============
Figure                     tile-cts-1      tile-cts-2
=========================  ==============  ==============
Setup WNS at SS            -0.8 ps         +1.1 ps
Setup TNS at SS            -1.0 ps         0.0 ps
Hold WNS at FF             +5.5 ps         -0.7 ps
Hold margin                6 ps            10 ps, ports 4
Hold buffers               1,854           1,937
Cells                      35,782          35,945
Area                       4,902.6 um2     4,928.5 um2
SLVT share                 0.9%            1.0%
Clock fanout over 16       6 nets          none
Skew at SS / FF            32.5 / 19.7 ps  30.8 / 18.0 ps
Insertion at SS / FF       228.3 / 134.4   227.2 / 133.8 ps
Worst clock slew at SS     38.7 ps         29.5 ps
Runtime                    1.5 min         1.6 min
=========================  ==============  ==============

Insertion delay is the mean latency of the 4,074 register clock pins, and
skew the spread between the earliest and the latest. The remaining hold miss
of ``tile-cts-2`` is a port path (``mat_data[0]`` to
``u_transform.bank[992]``) whose setup slack kept the swap at ``HB2xp67``.
Global routing repairs it again on routed parasitics.

Not checked
-----------

The ``HB`` cells are on the kit's fractional-drive list, which the flow keeps
out of mapping because of pin access. They are used only as port buffers.
