Cofferdam-TCU verification
==========================

The top-level testbench ``tcu_tb`` drives ``tcu_top`` through its ports only.
It feeds primitives from the case pool on the input stream, returns credits
from a texture unit model (``tcu_texture_model``), and loads matrices through a
ring master (``tcu_ring_master``) that also checks every forwarded ring beat.
Every output beat is compared with the reference model's records, so the bench
needs no knowledge of the tile pipeline. The bench stops
with ``BENCH PASS`` or ``BENCH FAIL`` and prints each error as a
``BENCH ERROR`` line.

The arithmetic units have their own benches in ``tests/unit``, which run the
``arith_`` case files. Those benches are not counted at sign-off, so we bring
every arithmetic corner that matters to the ports of ``tcu_top`` as well.

Runs
----

Each run is selected by ``+test=`` and an optional ``+seed=``, and a run
listed with (1, 2) is run with seeds 1 and 2. All twelve runs take 8.5 s of
simulation together.

==================  ===================================================================
Run                 Traffic
==================  ===================================================================
``workload``        200 primitives of 8 or 16 quads at full rate, with a commit every
                    40 primitives that walks through all four matrices
``slots`` (1, 2)    440 short primitives (0 to 7 quads), so the 128 slots wrap several
                    times, with commits of matrices 2 and 3
``credits``         slow, burst, starved, spurious and random credit returns
``matrix`` (1, 2)   commits in every phase of the previous swap, rejected and foreign
                    ring beats inside a load, a mixed matrix refused while locked,
                    swaps among one-quad primitives, a commit retried until the lock
                    falls
``resets`` (1, 2)   core and ring resets alone and together, in every cycle of the
                    request and acknowledgement crossings, in mid-load, with beats
                    held in the texture unit, and at longer than minimum length
``framing``         quad beats where a gradient is expected, empty primitives, stray
                    ``in_first`` and ``in_last``, and 60 primitives with random framing
                    faults, all under the identity matrix
``random`` (1, 2)   random primitive lengths, leads and gaps, credit policies, commits,
                    foreign ring beats and both resets
``pairs``           long primitives at one beat a cycle, every length from 0 to 11
                    quads, and gaps of 0 to 9 cycles between quads, under matrix 3
==================  ===================================================================

Checks
------

The bench keeps its own model of the input framing, the pair rotation, the
credit count and the slots, and judges the ports against it in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Message on failure
   * - ``in_ready`` equals the model in every cycle outside reset
     - ``in_ready X, expected Y``
   * - Each output beat leaves at the latency of the first quad (at most 44
       cycles) after its quad
     - ``output beat ... left in cycle``, ``... missing``, ``latency N cycles,
       over the bound``
   * - Tag (slot, beat, last, sequence number)
     - ``tag slot ...``
   * - Both pixel records equal the pool record of an allowed matrix, and every
       quad of a primitive uses the same matrix
     - ``records of pool entry J beat B ... match no allowed matrix``, ``...
       leave the matrix of the entry's earlier quads``
   * - ``tex_data`` is zero while ``tex_valid`` is low
     - ``tex_data ... while tex_valid is low``
   * - Reset timing of ``in_ready`` and ``tex_valid``, and wake-up only with a
       raised commit
     - ``in_ready high in cycle k + N of rst_n``, ``tex_valid high in cycle k +
       N``, ``in_ready rose after rst_n with no commit to take``
   * - The texture unit never holds more than 64 beats
     - ``texture unit holds N beats, more than 64``
   * - Shadow lock and ring forwarding
     - ``element N consumed ... after a commit locked the shadow``, ``beat for a
       later node was consumed or lost``
   * - Watchdog (40,000 cycles, 60,000 for ``matrix`` and ``resets``)
     - ``watchdog: run ... still going``

The top never reads a tile's ``res_valid``, and sign-off counts a bench that
reaches inside the design as a fault. The tile's own contract is therefore
checked at the tile's pins by the tile bench below, and on the tile netlist by
the four-state bench (``make four-state-tile``), which requires ``res_valid``
exactly 36 cycles after each ``pix_valid``.

Case pool
---------

``model/gen_cases.py`` writes the pool from fixed seeds: four matrices, 64
primitives of one gradient beat and 16 quad beats each, and the expected
coefficient bus and records of every primitive under every matrix. Matrix 0 is
the projector and matrix 1 the identity. Primitives 7, 19, 28, 37, 46 and 55
carry the special values listed in the specification.

Primitives 3, 24, 31, 42, 51 and 60 are targeted. Each puts a rounding or
normalization corner of one arithmetic unit at the ports in every one of its
beats, so any primitive of four quads or more brings the corner to all sixteen
tiles. The generator checks each case against the exact arithmetic of
``tcu_arith.py`` and stops if the corner does not occur.

==========  =========================================================================
Case        Corner
==========  =========================================================================
tie         pixel (0, 0, 0, q) with 1/q' exactly half an F20 unit above an even F20
            value, so the F20 copy of 1/q' must round down
sticky      s and t such that in row 0 the product m1 * t loses only its lowest bit
            below the ``tcu_fma2`` window, and the exact sum is one unit from a
            rounding tie, so the sticky bit decides the result
cancel      s and t such that the row 0 products cancel to 2^-27 of their size with
            m1 * t the larger, so the difference is negative with its leading one
            at bit 24 of the window
gradient    in both axes, lanes 2 and 3 meet the sticky corner of the gradient unit
            (lane 2 has its lowest set bit at fraction bit 20), and lane 0 moves the
            row 1 coefficient onto an F20 tie
==========  =========================================================================

The pixel cases of the six primitives pair up every two of tie, sticky and
cancel, in both orders, so each case reaches even and odd tiles. The tie case
holds under every matrix. The sticky and cancel cases need elements 0 and 1 of
the projector, and the gradient case needs a row built for it, so matrices 2
and 3 are random apart from shared elements 0, 1, 4, 6 and 7, and element 15 is
a power of two. The gradient corner therefore shows under matrices 2 and 3
only.

Primitives 5, 16, 17, 27, 38 and 49 are aimed at the derivative lanes. Their
gradient lanes and texture coordinates are exact F20 values and every pixel
has q = 1. Under the identity, c[k] is then gradient lane k, x20_k is the
pixel's own coordinate and rq20 is 1.0, so each derivative is the
``tcu_f20_fms`` result itself. The ``framing`` run meets primitives 16 and 17
in its fixed part.

=============  ===========================================================================
Case           Corner
=============  ===========================================================================
window         for every pixel and coordinate of the x axis, with a power-of-two slope,
               c[k] - x20_k * c[3] is an exact F20 tie with an even result whose
               rounding bit is the lowest set bit of the difference, at bit 18 or 19 of
               the ``tcu_f20_fms`` window, so the sticky bit rests on the trailing-zero
               count alone. Primitives 5, 17 and 38 repeat the x coefficients in the y axis.
infinite       dq/dy rounds to an F20 infinity while the other three y coefficients stay
slope          finite, so every y derivative is an infinity (primitives 16, 27 and 49)
=============  ===========================================================================

The generator checks the window position and the tie against the exact
arithmetic. The window case holds under the identity only. The infinite slope
holds under matrices 0, 1 and 2, and matrix 3 halves dq/dy to a finite value.

Tile bench
----------

The tile bench ``tcu_tile_tb`` drives one ``tcu_tile`` at its pins by the
tile contract of the interface note. The tile's sign-off runs it beside the
top's bench, so it counts for the tile's coverage and mutants but not at the
top.

The bench keeps a model of both matrix banks and of the pixels in flight. A
pixel is a random half of a random pool beat, and its epoch names a bank that
holds a whole pool matrix and is not written while the pixel reads it.
``coef_data`` carries the pool coefficient bus of the pixel's entry and
matrix in tile cycle 25. In every other cycle ``coef_data``, ``pix_data`` and
``pix_epoch`` carry random values, and so do ``mat_bank``, ``mat_index`` and
``mat_data`` in every cycle with ``mat_we`` low. A matrix load writes the
spare bank in a random element order with random gaps, and new pixels take
that bank once its last element has landed. A write that the tile should
have refused changes a bank that later pixels read, so it shows as a wrong
record.

==========  ===========================================================================
Run         Traffic
==========  ===========================================================================
``stream``  30,000 cycles, a pixel in 90 % of the cycles that the eight-cycle spacing
            allows, 400 idle cycles between loads on average, no reset after power-up
``resets``  as ``stream``, with a reset of 8 to 12 cycles every 300 cycles on average
            and ``mat_we`` raised with random values in half of the reset cycles
``matrix``  12 idle cycles between loads on average, a pixel in 60 % of the free
            cycles, and a reset every 2,000 cycles
==========  ===========================================================================

The three runs take 0.6 s of simulation together.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Message on failure
   * - ``res_valid`` is high in exactly the cycles 36 cycles after a pixel
       that no reset cancelled
     - ``res_valid 0 in cycle N, expected high for the pixel of cycle M``,
       ``res_valid 1 in cycle N with no pixel due``
   * - ``res_data`` equals the pool record under the matrix of the pixel's
       bank
     - ``pixel of cycle M (pool entry J beat B pixel A, matrix K): u expected
       X seen Y``
   * - ``res_data`` is zero while ``res_valid`` is low, but in the cycle after
       the first cycle of a reset
     - ``res_data X while res_valid is low``
   * - Every pixel sent outside reset has come back
     - ``N pixels still expected at the end``, ``no pixel was checked``
   * - Watchdog (50,000 cycles)
     - ``watchdog: run ... still going``

Tile monitor
------------

The clock-gate enables of a tile, and ``mat_we`` at the tile pins during a
core reset, show at no port of either level. The monitor
``tcu_tile_monitor`` in ``tests/monitor`` is bound into every ``tcu_tile`` and
checks them in every cycle, together with ``res_valid`` and ``res_data``,
against the tile contract and the gate table of the interface note. It reaches
inside the design, so it is not a sign-off bench and its catches do not count
in the sign-off draws.

* ``make -C tests/monitor check`` runs the twelve runs of the top's bench and
  the three of the tile bench with the monitor bound in, on the RTL. Every run
  must end in ``BENCH PASS`` with no ``MONITOR ERROR``.
* ``make -C tests/monitor test`` applies each case ``tests/cases/mutant_*.sed``
  to a copy of the RTL and runs the bench of the level in the case's name
  with the monitor. At least one run must fail. Cases of the top's draw edit
  ``tcu_tile`` for all sixteen tiles, where the draw changed one.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Message on failure
   * - ``res_valid`` and ``res_data`` as in the tile bench
     - ``res_valid 0, expected 1``, ``res_data X while res_valid is low``
   * - ``mat_we`` is low in every cycle after a cycle with the tile's
       ``rst_n`` low (top's bench only, because the tile bench raises
       ``mat_we`` in reset on purpose)
     - ``mat_we high in the cycle after a cycle with the tile's rst_n low``
   * - Each gate of the interface note's gate table is open in exactly its
       tile cycles
     - ``transform operand gate enable 1, expected 0 (open in tile cycles 1 to
       8 only)``
   * - Each element gate is open exactly in the cycle after a ``mat_we`` to
       its element with ``rst_n`` high
     - ``bank 0 element 0 gate enable 1 (mat_we 1, rst_n 0, bank 0, index 0
       in the cycle before)``

Mutants and coverage
--------------------

Sign-off draws 30 mutants over all of the RTL and 20 in control logic and runs
the twelve runs on each. At the top, before the targeted primitives, six
mutants survived.
The targeted cases now catch the four arithmetic ones, each in several runs,
and we argue below that the other two change no port.

======  ========================================================  ==========================================
Mutant  Change                                                    Caught by (first message)
======  ========================================================  ==========================================
0       ``u_gradient.u_fma2.u_b_trailing``: fraction bit 20 of    ``pairs``: pool entry 3, pixel A dv/dx
        b read as 0, so the trailing count is too large           expected b22c4 seen b383d
9       tile 1 ``tcu_fma2``: bit 1 of ``cd_trailing + 3``         ``pairs``: pool entry 3, pixel B u
        inverted                                                  expected c099569b seen c099569a
22      tile 6 ``tcu_cvt20`` of 1/q': ties always round up        ``framing``: pool entry 42, pixel A du/dx
                                                                  expected 314f6 seen 314f7
29      tile 7 ``tcu_fma2`` reverse leading-zero count off by     ``pairs``: pool entry 24, pixel B u
        one for a leading one at bit 24                           expected b495dc41 seen b4380e4d
100     tile 8: ``low_half`` always high                          survives the draw, see below
108     ``u_matrix.mat_we`` high during reset                     survives the draw, see below
======  ========================================================  ==========================================

Run on their own, mutants 9, 22 and 29 fail ten or more of the twelve runs,
and mutant 0 fails every run that commits matrix 2 or 3. Every run passes with
no mutant.

=============================  ============  ============
Figure                         Before        After
=============================  ============  ============
Mutants caught, all RTL        26 of 30      30 of 30
Mutants caught, control        18 of 20      18 of 20
Line coverage                  584 of 584    584 of 584
Branch coverage                232 of 232    232 of 232
Simulation time, twelve runs   5.9 s         7.4 s
=============================  ============  ============

One mutant of the first draw is proved equivalent and one is set aside, and in
the control draw two are proved equivalent and four set aside. The sign-off
bars are 85 % and 70 %.

Draws on this RTL
~~~~~~~~~~~~~~~~~

We ran both draws again with the tile bench in the tile's sign-off
(``signoff run signoff/tcu_top.toml --only lock,design,bench,mutants -j 2``
and the same for ``signoff/tcu_tile.toml`` with ``-j 3``). The top's bench did
not change, and both draws picked the same mutants as the last sign-off runs
on this RTL, which give the Before column.

================================  ==========  ==========
Figure                            Before      After
================================  ==========  ==========
Top mutants caught, all RTL       30 of 30    30 of 30
Top mutants caught, control       15 of 20    15 of 20
Tile mutants caught, all RTL      28 of 30    28 of 30
Tile mutants caught, control      18 of 20    19 of 20
Top ``bench`` check               362 s       195 s
Top ``mutants`` check             1,584 s     2,166 s
Tile ``bench`` check              409 s       124 s
Tile ``mutants`` check            874 s       293 s
================================  ==========  ==========

The check times depend on the job count and on the load of the machine, which
ran a long build during the After runs, so they compare poorly across
columns. The tile bench itself adds three runs of 0.6 s together and one
build of its model to the tile's draw. At a release only the design's own
bench counts, and sign-off then gives the tile 18 of 20 in control logic, as
before.

The survivors of these draws, and the checks outside sign-off that catch
them, are listed below. Cases of the top's draw edit ``tcu_tile`` in all
sixteen tiles, where the draw changed one tile.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Change
     - Own check (first message)
   * - top 101
     - tile 8: ``frame[8]`` term of ``low_half`` stuck at 1
     - monitor, all twelve runs: ``first-half hold gate enable 1, expected 0
       (open in tile cycles 6, 8, 10 and 12 only)``
   * - top 103
     - tile 6: ``load_we`` without its reset
     - monitor, ``resets`` (1, 2): ``bank 0 element 0 gate enable 1 (mat_we
       1, rst_n 0, bank 0, index 0 in the cycle before)``
   * - top 106
     - tile 9: ``frame[6] | frame[8] | frame[10]`` of ``low_half`` stuck at 1
     - monitor, all twelve runs, as top 101
   * - top 109
     - tile 13: ``load_we`` stuck at 1
     - monitor, all twelve runs: ``bank 0 element 0 gate enable 1 (mat_we 0,
       rst_n 0, bank 0, index 0 in the cycle before)``
   * - top 111
     - ``u_matrix.mat_we`` bit 0 set during reset
     - monitor, all twelve runs: ``mat_we high in the cycle after a cycle
       with the tile's rst_n low``
   * - tile 4
     - transform ``tcu_fma2`` trailing-zero leaf of window bit 36 inverted
     - none, changes no port (Known weaknesses)
   * - tile 30
     - lane 1 ``tcu_f20_fms`` underflow compare, bit 9 of the exponent stuck
       at 0
     - none, changes no port (Known weaknesses)
   * - tile 101
     - transform operand clock gate always open
     - monitor, all three tile runs: ``transform operand gate enable 1,
       expected 0 (open in tile cycles 1 to 8 only)``

Tile mutant 104 is now caught by the tile bench in its ``stream`` run
(``res_valid 0 in cycle 76, expected high for the pixel of cycle 40``) and
fails all three of its runs. Tile mutant 13 was proved equivalent in this
draw. When its proof does not finish it survives, and the monitor catches it
in all three tile runs with ``derivative operand gate enable 1, expected 0
(open in tile cycles 26 to 28 only)``. Earlier top mutants 100 and 108 are
caught by the monitor as top 106 and top 111.

Tile mutants
~~~~~~~~~~~~

The tile is signed off with the same bench and runs, and with the tile bench.
Its mutants are made in the ``tcu_tile`` module, so every copy of the tile
carries the mutant. The first draw left six survivors. The derivative
primitives catch two of them, the tile bench catches mutant 104 at the tile's
``res_valid``, and we argue below that three others change no port of the
tile.

======  ========================================================  ==========================================
Mutant  Change                                                    Caught by (first message)
======  ========================================================  ==========================================
4       transform ``tcu_fma2`` trailing-zero count: the leaf of   survives, see below
        window bit 36 inverted
13      derivative operand clock gate always open                 proved equivalent or survives, see below
25      lane 0 ``tcu_f20_fms`` trailing-zero count: bit 1         ``framing``: pool entry 16 beat 4, pixel A
        inverted for a lowest set bit at window bits 16 to 19     du/dx expected 3df40 seen 3df41
28      lane 1 ``tcu_f20_fms``: a NaN slope taken as infinite     ``framing``: pool entry 16 beat 4, pixel A
        and an infinite slope as finite                           du/dy expected 7f800 seen 7c260
101     transform operand clock gate always open                  survives, see below
104     ``res_valid`` loaded from ``frame[35]`` only during       tile bench ``stream``: ``res_valid 0 in
        reset                                                     cycle 76, expected high for the pixel of
                                                                  cycle 40``
======  ========================================================  ==========================================

Run on their own, mutant 28 fails all runs but ``pairs`` and mutant 25 all
but ``pairs`` and ``credits``. Every run passes
with no mutant.

==============================  ============  ============
Figure                          Before        After
==============================  ============  ============
Tile mutants caught, all RTL    26 of 30      28 of 30
Tile mutants caught, control    18 of 20      18 of 20
==============================  ============  ============

The proof of mutant 13 is decided in some sign-off runs and not in others.
When it is proved, mutant 30 is drawn in its place, and it survives unless its
own proof finishes in time. Mutant 30 changes no port either.

Known weaknesses
----------------

* The monitor reaches inside the design, so it is not a sign-off bench, and
  the five control survivors of the top's draw (101, 103, 106, 109 and 111)
  still count as survivors there. The top's control figure stays at 15 of 20
  (75 %, against a bar of 70 %). Each of them changes no port of
  ``tcu_top``, for the reasons below, and sign-off's own proof did not show
  any of them equivalent.
* Extra loads of the first-half register (top mutants 101 and 106, and 100 of
  an earlier draw) change only power. The register is read by the row adder in
  tile cycles 7, 9, 11 and 13 of a pixel, and the cycle before each of them is
  a load cycle of the same pixel in the correct design, so a register loaded
  in more cycles holds the same value whenever it is read. The monitor
  catches all three in every run through the first-half gate.
* ``mat_we`` high during a core reset (top mutant 111, and 108 of an earlier
  draw) repeats the last bank write. The bank, index and data registers load
  only while a matrix is loaded, so they hold the last write of that load.
  When the reset cuts that load, the write goes into the spare bank, which a
  complete load rewrites before a swap lets any pixel read it. The interface
  note now requires ``mat_we`` low from cycle k + 4 to m + 3, and the monitor
  checks it at every tile in every run of the top's bench.
* ``load_we`` without its reset (top mutant 103) and stuck high (top mutant
  109) only repeat bank writes at the top, because the top's ``mat_bank``,
  ``mat_index`` and ``mat_data`` change only during a load, together with
  ``mat_we``. The monitor's element gates catch both. Mutant 103 shows only
  when a core reset cuts a load, which only the two ``resets`` runs do. The
  tile bench drives those ports freely, as the tile contract allows, and
  catches the same two changes when they are made in the tile. This was run
  by hand, without the monitor, on copies of the RTL with the edits of the
  two cases: the edit of 103 fails the ``resets`` and ``matrix`` runs (``pixel
  of cycle 480 (pool entry 38 beat 6 pixel A, matrix 0): u expected 3e060d84
  seen fd5d0aa1``), and the edit of 109 fails all three runs.
* Tile mutants 13 and 101 hold the operand clock gate of the derivative lanes
  and of the transform open in every cycle. The operand registers then also
  load in cycles in which the selects give zeros (and s and t in the
  transform), but every value read from them is read in the cycle after a
  load. The ``tcu_fma2``, ``tcu_fadd``, ``tcu_f20_fms`` and ``tcu_f20_mul``
  pipelines have no enable, so a result depends only on the operands of its
  own issue. No port of the tile shows the difference. Mutant 101 survives
  the tile's draw, and mutant 13 survives whenever its proof does not finish
  in time. The monitor catches both in cycle 2 of every run.
* At a release only the design's own bench counts, so there the tile's
  control figure stays at 18 of 20 and mutant 104 is a survivor.
* The tile bench drives one tile with pool values only, ``scan_en`` low, and
  resets of 8 to 12 cycles. The monitor judges the clock gates only with
  ``scan_en`` low. The cases of the top's draw edit all sixteen tiles, and we
  did not simulate the single-tile mutants of the draw apart. Every tile of a
  column sees the same ``mat_we`` and reset cycles, so the single-tile change
  is met by the same runs.
* A tile's ``res_data`` may carry a record with ``res_valid`` low in the
  first cycle of the tile's reset. The tile contract of the interface note
  allows it, and the top's column registers are in reset then and clear
  ``tex_data``.
* The gradient unit's sticky corner is met only under matrices 2 and 3, and
  the transform's sticky and cancel corners only under matrices 0, 2 and 3.
  The ``framing`` run, which uses the identity, reaches only the tie corner
  of these three.
* The targeted cases cover the places where mutants survived. Other rounding
  corners of the same units reach the ports only through the random traffic.
* ``scan_en`` is held low, so the clock gates' test enables and the scan ports
  are not exercised.
* Tile mutant 4 changes no port. The trailing-zero count of the transform's
  ``tcu_fma2`` only sets the sticky bit, when trailing + leading <= 27, so
  only counts up to 27 matter. The inverted leaf of window bit 36 changes the
  count only when window bits 35 to 0 are all zero, and then both the true
  count and the changed one are 36 or more.
* Tile mutant 30 (bit 9 of the exponent stuck at 0 in the underflow compare
  of lane 1's ``tcu_f20_fms`` rounding) changes no port. That exponent lies
  between -153 and 399 (reference exponent -127 to 383, plus 16, less a count
  of at most 42). Bit 9 is clear for every value from 0 to 399, and clearing
  it in a value from -153 to -1 leaves a value below -512, so
  ``exponent < 1`` never changes.
* The window case of the derivative primitives reaches the ports under the
  identity only, so a miscount of a lane's trailing zeros shows in the runs
  that use matrix 1 (all but ``credits`` and ``pairs``).
