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

Later runs
----------

Three more runs took the placement of an 11.88 um channel floorplan
(``TOP_CHANNEL=11.8``) and changed one thing each. Their tree spreads the
registers over 154 ps at SS (690 to 845 ps), the tile pins over 1.8 ps.

===========================  ==========  ==========  ==========  ==========  ==========
Figure                       Run a       Run b       Run c       Run d       Run e
===========================  ==========  ==========  ==========  ==========  ==========
Tile Liberty                 stand-in    stand-in    stand-in    stand-in    hardened
Channels                     10 um       11.9 um     11.9 um     11.9 um     10 um
Chains                       location    location    by leaf     by leaf     by leaf
Hold margin                  12 ps       12 ps       12 ps       6 ps        6 ps
Hold endpoints before        4,648       4,969       3,796       3,371       2,920
Hold buffers                 13,755      15,234      12,717      10,969      10,148
Setup WNS at SS              -60.1 ps    -0.3 ps     +0.2 ps     -0.8 ps     +4.0 ps
Hold WNS at FF               +1.4 ps     +11.9 ps    -0.1 ps     +5.5 ps     +6.0 ps
Instances                    66,208      68,080      65,570      63,826      63,908
===========================  ==========  ==========  ==========  ==========  ==========

Run a is the one above. Restitching takes each chain's flops leaf by leaf,
the latest leaf first, keeping the chain's input and last flop, so that most
shift paths run from a later clock to an earlier one. It cut a quarter of the
hold endpoints but left most of them, since the leaves are visited out of
their physical order and the SI wires grow. Chains 4 and 5 were walked only
to 339 and 340 flops, where the walk met a cell other than a buffer, and
their remaining flops kept their order. The flow now has both changes (run
d). The 6 ps margin is the one for flat timing, and must be confirmed on
extracted wires.

Run e is the flow as it stands on the tile's own views and the 10 um
floorplan. Its registers spread over 150 ps at SS (676 to 826 ps), the tile
pins come at 510.6 ps (2.2 ps spread), a lead of 218.7 ps against 226.3 ps
of insertion, and at FF 114.1 ps against 135.6 ps. Six alignment stages were
needed: three in front of the register tree (36 to 96 ps each), which
overshot, and three in front of the tile tree (24 to 28 ps each).

Open
----

* The register tree's spread is the main fault. In run a the ungated
  registers span 640 to 720 ps, the gated ones reach 854 ps, and two flops in
  the array's channels reach 807 ps. It costs hold buffers and the port
  paths, and the port registers will fail the 30 ps window of the clock
  check. The gated branches and the ungated ones need one balanced tree.
* Some 11,000 hold buffers for 5,337 flops is far more than the closing
  notes' 800 for 2,900. Where they sit has not been read yet.
* At FF the tile lead is 147.5 ps against 124.9 ps of insertion, since the
  alignment works at SS only.
