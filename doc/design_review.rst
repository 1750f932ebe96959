Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below came with a failing case that
was worked through the plan by hand. The plan was fixed for every finding, and
no requirement was eased. A second reading of the plan and the requirements
gave the last three rows. The test or run named in the last column is where
the case is checked today.

Bench checks are named by the testbench's ``+test=`` run and the message
that the bench prints when the check fails.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - With one credit per beat, a quad whose first beat takes the last
       credit waits for the second, leaves after 45 cycles and breaks the
       constant latency. Sending it anyway overruns the texture unit.
     - high
     - A quad's first beat needs two credits, counting the beat accepted in
       the deciding cycle. The second beat is never refused.
     - ``credits`` run: the texture model's limit ("texture unit holds N beats, more than 64"), the output-cycle check (no split quad, constant latency) and the registered ``in_ready`` credit check
   * - 2
     - A hop-0 beat rejected by a locked node kept hop 0, so the next node
       consumed it, and a rejected commit swapped a half-loaded matrix there.
     - high
     - Only hop-0 beats with reject clear are consumed. Rejected beats pass
       every node unchanged back to the ring master.
     - ``matrix`` run, beats for later nodes and rejected beats: "beat with reject set was consumed or lost", and the next matrix checked bit-exact
   * - 3
     - After a core reset alone, taking the shadow again could copy elements
       of an uncommitted matrix B over matrix A.
     - high
     - The core reads the shadow only under a raised request. After a core
       reset it takes a still-raised request, and otherwise keeps
       ``in_ready`` low until the next commit is swapped in.
     - ``resets`` run, commit A, swap, five elements of B, core reset: "in_ready rose after a core reset before the partly written matrix was committed", and records checked under B
   * - 4
     - A matrix swap stalled the input for about 28 cycles, a quarter of the
       input cycles at the ring's fastest commit rate.
     - medium
     - Tiles keep two matrix banks picked by a per-pixel epoch bit. The spare
       bank is loaded while traffic flows and the epoch flips at a primitive
       boundary.
     - ``workload`` run: five commits during traffic with ``FIGURE beats_per_kcycle`` at 1000 (goal ``bench_beats_per_kcycle``), and the ``in_ready`` check in every run
   * - 5
     - With 12 or 14 tiles, a fixed 8-slot frame split quads, and 14 tiles
       gave the rate of 12.
     - medium
     - Quad beats go to the pairs in turn, and a first beat needs the next
       two pairs free in this cycle and the next.
     - ``pairs`` run: "pair p takes a beat N cycles after its previous one" and the pair rate figure, at 16 tiles only
   * - 6
     - A core reset alone reset the credit count while the texture unit still
       held beats, so the count could reach 84 against 64 entries.
     - medium
     - The texture unit is reset with ``rst_n``. A core reset drops every
       quad in flight, a half-sent one too.
     - ``resets`` run, core reset with 20 or more beats in the texture unit: the texture model's limit and "starved texture unit holds N beats after the core reset"
   * - 7
     - Ring beats near a ring reset were lost without a report, so a matrix
       could commit with stale elements.
     - low
     - The specification gives the window of ring cycles in which beats are
       dropped, and the ring master is reset with the ring.
     - ``resets`` run, ring window: "beat sent in the reset window came out", and the first beat after the window consumed
   * - 8
     - Turned banks blocked the band's east-west wiring and ran their M4
       pins against M4's direction.
     - medium
     - Banks unturned (R0 and MY) with their pins facing their registers,
       and a band about 57 um tall.
     - top floorplan and global route in runs/, with the congestion of the band
   * - 9
     - The 527 east pins and the collector were squeezed under the keep-out.
     - medium
     - 17 um of band below the keep-out, pins extending down beside the first
       tile row, and the tiles' pins in their western 55 um.
     - ``scripts/check_floorplan.py --level top`` (keep-out, pin sides) and the top global route in runs/
   * - 10
     - A 1% and 2% IR split starved the top, whose thin M9 mesh fed at one
       point a bump dropped about 2.1%.
     - medium
     - 0.75% in a tile and 2.25% at the top, with the top fed at source
       points along the M9 straps under each bump pad.
     - ``signoff run`` ir check at both levels, not yet run at the top
   * - 11
     - A commit taken after earlier elements of the same matrix were
       rejected made a mixed matrix live, and the retries carried no commit.
     - high
     - The ring node marks each element whose beat it rejects and clears the
       mark when the element is written. A commit beat is rejected while
       another element is marked.
     - ``matrix`` run, mixed matrix: "commit on element E consumed while element F is marked as rejected" and "commit consumed while earlier elements of its matrix were marked as rejected"
   * - 12
     - A swap right after a one-quad primitive changed the active matrix
       while that primitive's gradient issues were still running, so its
       coefficient word mixed two matrices.
     - high
     - The swap is taken only at a gradient beat accepted with the gradient
       unit idle, after all sixteen issues of the previous primitive.
     - ``matrix`` run, short primitives at the gradient interval: every record checked against one matrix. This check found a fault in the first RTL (a gradient accepted the cycle after a swap read the old matrix in its first issue), since fixed
   * - 13
     - The shadow unlocked while the old acknowledgement was still high, so a
       commit right after the unlock was taken as acknowledged and lost or
       torn.
     - high
     - After the acknowledgement is seen high the node lowers the request
       but stays locked until it sees the acknowledgement low.
     - ``matrix`` run, a second commit retried until the lock falls: "element E consumed N ns after a commit locked the shadow"
