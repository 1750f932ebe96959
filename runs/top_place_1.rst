top_place_1
===========

First placement of the synthesized ``tcu_top`` on the floorplan of
``top_floorplan.rst`` (``make place-top``, then ``make groute-top`` for
congestion), with the stand-in tile abstract. Clocks are ideal. Setup is at
SS and hold at FF, both with 5% OCV, on placement parasitics. The netlist
came from the shared synthesis script on the RTL as it stood, with a
parameter override (``copy``) on the 16 tile instances removed by hand,
since OpenROAD's Verilog reader refused it.

Results
-------

==========================  ==============  ==============  ==============
Figure                      Run a           Run b           Run c (kept)
==========================  ==============  ==============  ==============
Placement mode              routability     column fences   timing only
Floorplan                   first           second          second
Setup WNS at SS             -67.4 ps        -172.0 ps       -72.1 ps
Setup TNS at SS             -6,361 ps       -15,897 ps      -8,974 ps
Hold WNS at FF              -78.3 ps        -78.2 ps        -78.0 ps
Global-route overflow       315,739         293,333         306,964
Setup WNS at global route   -538.8 ps       -542.2 ps       -495.6 ps
==========================  ==============  ==============  ==============

Run c has 31,020 standard cells of 3,950 um2 (7,600 of them repair
buffers) and 16,003 taps and endcaps of 467 um2. That is 7.9% of the area
free of macros and keep-out, and about a fifth of the band. SLVT took 268
cells (0.9%). The placement target was -47 ps, so run c misses it by 25 ps.
Hold is not repaired before the clock tree.

What binds
----------

Every run is bound by the same path, from a far tile's ``res_valid`` to the
quad sequence counter in the collector::

    g_tile[14].u_tile/res_valid (tcu_tile)       315.0   315.0 v
    _31502_/Y (OR4x2_ASAP7_75t_SL)               100.6   472.8 v
    _31503_/Y (OR5x1_ASAP7_75t_SL)                77.0   549.8 v
    _31504_/Y (OR5x1_ASAP7_75t_SL)                43.4   593.2 v
    _31505_/Y (OR5x1_ASAP7_75t_SL)               127.4   752.7 v
    ...
    u_collect.sequence_q[35]$_SDFFE_PP0P_/D              970.1 ^
                                    -72.1   slack (VIOLATED)

``beat_valid`` in ``u_collect`` is the OR of all sixteen ``res_valid``
pins, spread over the whole array, and it enables the 39-bit count and the
tag register in the same cycle. Synthesis built the OR as a chain, and the
tile that enters first (tile 14, in the far row) passes every stage. The
repair can size and buffer the chain, but cannot rebalance it. The
remaining 230 endpoints are the count, the tag and a few ``tex_data`` bits.
The tile's clock-to-output of 300 ps is the stand-in's guess.

Congestion
----------

Global routing left heavy overflow in every run, and run c's layer totals
were these::

    Layer    Resource   Demand   Usage (%)   Total Overflow
    M2       1595693    532631   33.38%      38648
    M4       1501120    510543   34.01%      43907
    M6        966545    305694   31.63%      48894
    M7       1105634    314950   28.49%      156384
    Total    8614791   2887777   33.52%      306964

Nine tenths of the congested cells that the report lists lie inside the
tiles' outlines, with no capacity in either direction. The nets there are
mainly the tiles' records: the 20,000 listed cells name ``res_data`` bits
25,600 times, and ``record_a``, ``record_b``, ``pix_data`` and
``coef_data`` far less. The router put few wires on M7 over the tiles (none
across the far row, 7 to 112 a column across the first), and took the
records sideways through the tiles instead, while at x = 190 um the band
carried 1,003 horizontal wires of its 2,500 or so tracks and the first tile
row 1,007. So the tiles' M7, which the plan counts on for the column trunks,
was as good as unavailable to the global router. Whether that comes from the router's
treatment of the macro or from the stand-in's abstract is not known yet.
The OR trees also mix the columns (``record_a`` joins columns 0 and 2), so
some records must cross the array.

Run b fenced every cell fed by one column's tiles alone (862 cells) into
the channel strips above that column's tiles during global placement. It
saved 7% of the overflow and cost 105 ps, since the chains that bind mix
columns and were pulled apart. The fences stay in the flow behind
``TOP_FENCES=1``, for when synthesis keeps each column's OR tree apart.
Routability mode made no headway over the tiles, and with the fences it
inflated the cells by 87% and diverged (GPL-0305), so it is off.

Fixes
-----

These are outside the floorplan:

* Register each column's records and valid in its channels, or take the
  beat's valid from the tag delay line, which knows when the tiles will
  deliver. Then only the record OR crosses the array, and the count sees a
  registered valid.
* Keep each column's OR tree as its own module through synthesis, so that
  it can be fenced to its column and the rows only pass one record bus
  upwards, as the plan counts (about 550 of the 1,250 M7 tracks).
* Synthesis must not give the tile instances a parameter.

Pictures
--------

``build/tcu_top/3_place.png`` (run c).

Not checked
-----------

* Global routing ran only ten overflow iterations (17 minutes on four
  threads), so the overflow is an upper bound, and its timing reflects the
  detours.
* Why M7 over the tiles carried so little, which has to be settled before
  the trunks can be judged.
* The stand-in tile's pin access and timing are rough.
* Shift-mode timing: with ``scan_en`` high, OpenSTA leaves the 7,278
  endpoints behind the clock gates unclocked, so ``check_setup`` is not
  clean in that mode in a plain session.
