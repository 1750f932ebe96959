top_cts_1
=========

Clock tree and repair of ``tcu_top`` (``make cts-top``) on the placement of
``top_place_2.rst`` (run c), with the tile's early abstract and the stand-in's
Liberty (227 ps of insertion at SS, 125 ps at FF). Timing is on placement
parasitics with propagated clocks, after the constraints are read again with
the tree built.

Structure
---------

==========================  ==============================================
Part                        Built by
==========================  ==============================================
Port buffer                 a BUFx16f beside the ``clk`` pin, driving
                            ``clk_root``
Register tree               ``clock_tree_synthesis`` from ``clk_root``,
                            clusters of 12 within 40 um, a buffer every
                            60 um
Banks                       hung on the nearest leaf of the register tree
Tile tree                   own H-tree of 15 BUFx12f: root in the middle
                            channel, one node a column pair, one a row
                            pair, one leaf a row and column pair in the
                            channel above the row; a trunk of four
                            repeaters from the port buffer
Alignment                   BUFx4 stages in front of whichever root is
                            early, until the tile pins lead the registers'
                            mean by the tile's insertion within 10 ps
``ring_clk``                ``clock_tree_synthesis``, in ``u_ring`` only
==========================  ==============================================

The tile and bank pins are taken off the net before the tree builder runs.
Left on it, the builder put the tiles, the banks and the 35 clock gates on
one macro tree in clusters of four, and delayed the gates to the tiles'
227 ps of insertion. The registers then came out between 666 and 890 ps at
SS, the tile pins at 618 ps, 54 ps later than wanted. Three other settings
(no insertion delay, balanced levels, macro clusters of one) spread the
registers over 430 to 960 ps. The port's driving cell also saw the wire to
the tree's root in the array, 66 to 126 fF, which alone took 241 to 760 ps.

The alignment added one BUFx4 in front of the register tree: the tile pins
came out 61.5 ps ahead of the registers before it, and 219.3 ps after it,
against 227.0 ps.

Results
-------

===========================  ===========  ===========
Figure                       SS           FF
===========================  ===========  ===========
Register insertion, mean     710.5 ps     493.9 ps
Register insertion, range    591.5-854.1  418.8-624.1
Tile pins, mean              491.4 ps     346.4 ps
Tile pins, spread            2.0 ps       1.8 ps
Tile lead on registers       219.1 ps     147.5 ps
Bank pins                    743.9 ps     527.2 ps
``ring_clk`` registers       213.2 ps     128.2 ps
===========================  ===========  ===========

================================  ==============  ==============
Figure                            Tree built      Repaired
================================  ==============  ==============
Setup WNS at SS                   -144.9 ps       -60.1 ps
Setup TNS at SS                   -7,658 ps       -662 ps
Hold WNS at FF                    -132.1 ps       +1.4 ps
Instances                         52,361          66,208
================================  ==============  ==============

Hold repair, with a 12 ps margin, inserted 13,755 buffers, nearly all on
``SI`` pins of the scan chains. The register tree spreads over 262 ps, and
the location-ordered chains pass between early and late branches. The worst
setup paths now run from the input ports (``tex_credit``, ``in_valid``) to
``u_credit`` and ``u_slots``, whose registers sit on early leaves while the
port budgets count from the registers' mean.

Open
----

* The register tree's spread is the main fault. The ungated registers span
  640 to 720 ps, the gated ones reach 854 ps, and two flops in the array's
  channels reach 807 ps. It costs the hold buffers and the port paths, and
  the port registers will fail the 30 ps window of the clock check. The next
  run should give the gated branches and the ungated ones one balanced tree,
  and restitch the chains by leaf.
* At FF the tile lead is 147.5 ps against 124.9 ps of insertion, since the
  alignment works at SS only.
