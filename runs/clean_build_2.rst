clean_build_2
=============

The second clean build of both levels: a fresh clone of a571cf1 with
``build/`` empty at the start, the thread counts pinned (``THREADS`` 8 for
the tile, ``TOP_THREADS`` 12) and no database copied or edited by hand. The
only change to the flow against clean_build_1 is in the timing views: their
setup and hold arcs now carry the SDC's OCV derate. Commits after a571cf1
that the clone took before make reached the stages they touch are named
below; they change committed views and records only.

What changed and why
--------------------

``write_timing_model`` writes every arc as an underated session sees it. At
the top, the SDC's derate reaches the tile view's clock-to-output arcs,
which are cell arcs there, but not its setup and hold arcs, which are
checks. A flat session sees the same check with the tile's data path late
and its clock path early (setup), or the reverse (hold), so the top read a
path into a tile better than flat timing did by the derate of both paths:
17.3 ps on clean_build_1's last flat miss.

The views stage now runs a second session a corner
(scripts/view_derate.tcl). Its SDC is the views SDC with the port budgets
counted from the clock port (the views SDC counts them from a register's
clock pin, whose own derated latency would enter the figure). For each
input port it reads the worst setup and hold slack, for a rising and a
falling input, with the SDC's derates and with none (``unset_timing_derate``
in the same session); scripts/view_derate.py adds the difference to that
port's setup and hold tables in the view and checks the result. ``make
test-view-derate`` sees the check refuse a raw view and a table of steps
that leaves out an input.

Read on the clean_build_1 databases before this build (tile-route-5's tile,
top-route-10b's top; 4 threads):

* The tile's steps: 338 inputs, up to 20.4 ps at SS (``rst_n``) and 12.5 ps
  at FF; ``scan_in[6]`` 16.0 ps (rise) and 16.8 ps (fall) for setup at SS.
* The raw view written by the new stage equals the committed view of
  tile-route-5 byte for byte (FF), so only the added steps differ.
* The top's routed database of top-route-10b read with the derated tile
  views (the flow's own timing session, flow/top/read.tcl's
  ``open_routed``): setup -2.3 ps at SS on ``g_tile[9]``'s ``scan_in[6]``,
  where the raw views read +13.4 ps and flat timing -3.9 ps; the next
  endpoints +4.5 ps (``g_tile[1]``'s ``scan_in[5]``) and +5.4 ps
  (``g_tile[11]``'s ``scan_in[6]``). The views and flat timing now differ
  by 1.6 ps on that path, against 17.3 ps.
