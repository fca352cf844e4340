Bench cases for the top's last survivors
========================================

The top's second mutant draw (``--seed 2``) failed its bar in record 020 with
24 of 30 caught. Its survivors were numbers 1, 4, 11, 14, 15 and 24 and, in
control logic, 90, 97 and 105. Numbers 1 and 11 are equivalent by the argument
of record 020, number 97 shows only with ``test_mode`` high, and number 90
keeps the argument of record 020. This record adds a bench case for each of
the other five, sees each case fail with its mutant and pass on the design,
and then runs the five mutant draws again on the new bench. The design, the
constraints, the layout and the draws were not changed.

The top's mutated netlists are not built into the bench, so every case was
tried with the mutant written by hand into a scratch copy of the RTL outside
the repository, built with ``scripts/run_bench.sh`` (Verilator, as the
sign-off runs the bench), and run with the case alone. The same scratch build
without a mutant ran the same cases, and all of them passed.

Bench changes
-------------

The bench keeps its twelve runs. The new cases are chained into existing runs:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - What it does
   * - ``west_kites``
     - ``test=tile_edges+far_edges+west_kites``
     - Four kites a head, each with one vertex 3,000 units west of the head's
       window and the other three east of it, the west vertex first, second,
       third and fourth in turn, so that only that vertex shows that the quad
       reaches the window in x; each tile ends in a quad that misses every
       window
   * - ``slave_reset_end``
     - ``test=fabric_reset+slave_reset_end+north_edges+row_stripes``
     - A write whose address phase falls on the last ``fabric_clk`` edge of the
       slave's reset must be ignored with OKAY, and one on the next edge must
       get ERROR while the bridge halves are still in reset; then the register
       must hold its old value
   * - ``late_answer``
     - ``test=pending_write+cut_writes+late_answer``
     - With ``core_clk`` at 5 ns, eight head reads (heads 1 and 6 in turn) are
       abandoned by a fabric reset 6 to 13 core cycles after their address
       phase, and a read of the other head starts at the first edge that the
       bridge serves after the reset. It must return its own register, within
       2,000 ``fabric_clk`` cycles, or the run ends with a failure
   * - ``reset_skid``
     - ``test=core_reset+reset_skid``
     - Every receiver holds ``frame_ready`` low until the quad path stalls with
       a quad presented; just after the input's skid buffer has filled again, a
       core reset of 12 cycles. The presented quad must be taken in the first
       cycle after the reset ends, and the tiles that follow are checked
       against the model

``row_stripes`` (record 020) placed its wide bar for head 0 partly west of
the mesh cell of the head's window, against the interface specification's
rule that every quad lies inside one cell of the distortion mesh (Quad input).
Its windows, and those of ``west_kites``, now start 8,192 units east of the
cell's edge, which leaves every quad inside its cell.

``reset_skid`` at first asserted the reset once ``quad_ready`` had stayed low
for 200 cycles, and failed on the design: the quad was taken inside the reset
window. A scratch copy of the bench that printed the input's skid count, the
broadcast's ``ready_seen`` and the heads' ``bq_ready`` each cycle (it reaches
inside the design, which the committed bench may not) showed why. The
rasterizers still take a quad of the open tile about every 200 cycles, the
path then moves a few quads and the skid buffer drains, and the first try's
reset fell just after such a release, so that the buffer was empty when the
reset reached it. The case now waits for ``quad_ready`` to pulse and fall
again, and asserts the reset three cycles later: the probe then showed the
skid buffer holding two quads in the cycle that the input's reset arrived.

Hand-written mutants
--------------------

.. list-table::
   :header-rows: 1

   * - Number (top, seed 2)
     - Place
     - Change
     - Case
     - With the mutant
   * - 4
     - ``pg_bridge_core.sv:99``
     - ``outstanding`` never set, so the bridge takes the hub's late answer to
       an abandoned read for the next request
     - ``late_answer``
     - fails, 4 of 8 trials read the other head's register
   * - 14
     - ``pg_swath_filter.sv:92``, every head
     - the fourth vertex's sign term dropped from ``below_right``
     - ``west_kites``
     - fails, word 25 of the first frame wrong in each of the eight heads
   * - 15
     - ``pg_quad_input.sv:129``
     - the skid buffer's ``count`` keeps its value through a core reset
     - ``reset_skid``
     - fails, the presented quad taken 2 cycles after the reset ended
   * - 24
     - ``pg_reset_sync.sv``, fabric instance
     - the first synchronizer stage not reset, so the fabric reset ends one
       ``fabric_clk`` cycle early
     - ``slave_reset_end``
     - fails, the write on the last edge of the reset got ERROR
   * - 105 (control)
     - ``pg_bridge_core.sv:64``
     - ``pending`` cleared without waiting for ``outstanding``
     - ``late_answer``
     - fails, the second read got no answer in 2,000 ``fabric_clk`` cycles

Core clock in ``late_answer``
-----------------------------

``late_answer`` takes the core period from ``+late_period_ns`` (5 ns when not
given). The three scratch builds ran it alone at 1.5, 3.0, 3.5, 5.0, 5.5, 6.0,
7.0, 8.0, 9.0 and 10.0 ns with the simulator's seed 1, and the design's build
also at 6.5, 9.0, 11, 12, 14, 16, 20, 25 and 40 ns with seeds 1, 2 and 3:

.. list-table::
   :header-rows: 1

   * - Core period (ns)
     - Design
     - Mutant 4
     - Mutant 105
   * - 1.5
     - passes
     - passes
     - passes
   * - 3.0
     - passes
     - passes
     - fails
   * - 3.5 to 8.0
     - passes
     - fails
     - fails
   * - 9.0 and 10.0
     - passes
     - fails
     - fails
   * - 11.0 to 40.0
     - fails, every seed
     - not run
     - not run

At 1.5 ns neither bridge mutant shows, and the sign-off's 0.74 ns is faster
still: the hub answers the abandoned read before the fabric half leaves its
reset, so the flags that the mutants change are never needed. From
11 ns up the design itself returns a wrong register or zero: the fabric half
leaves the reset before the core half has seen the reset and cleared the
answer that it was holding for the abandoned read, and the new read takes that
answer. The interface specification (Clocks and resets) now says that the
block runs with ``core_clk`` as slow as 200 MHz beside ``fabric_clk`` at
400 MHz, and what happens below that. The design was not changed in this
release; the limit is listed among the open items.

Layout rebuilt for the draws
----------------------------

The mutant check reads the routed layout, so ``make -j2 handoff`` rebuilt both
levels first, from commit 0c2382a with the change of commit c052e97 to
``flow/top_abstract.tcl`` in the working tree, in about 15 minutes. Both GDS
files, both routed netlists, the top's DEF, both SPEF files and the head's LEF
and timing views came out with the checksums of the release 1.1 manifest
(record 021). The block's LEF and timing models now name their sources by
their path inside the project (``build/miyakodori_pg/final/...``), so their
checksums no longer depend on the checkout's place; ``make check-top-views``
and ``make test-top-lef`` passed on them (533 ports both ways; the moved pin
failed the LEF check).

Mutant draws
------------

Each draw ran with ``--only mutants -j 3`` and its own ``--out`` under
``build/mutants/``, all five side by side, on the bench of commit b3d434f with
the routed layouts rebuilt from commit c052e97, whose layout inputs are those
of release 1.1. The bar is 85% of all 30 and 70% of the 20 in control logic.
The counts leave out the mutants that the sign-off proved equivalent or set
aside by its rule and redrew.

.. list-table::
   :header-rows: 1

   * - Level, draw
     - All (caught of 30)
     - Control (of 20)
     - Proved equivalent; set aside and redrawn
     - Survivors
     - Seconds
   * - Head, default
     - 100% (30)
     - 100% (20)
     - none; 13, 18
     - none
     - 540
   * - Head, seed 2
     - 93.3% (28)
     - 80% (16)
     - 2; 7 and control 99
     - 13, 28; control 97, 98, 103, 107
     - 762
   * - Head, seed 3
     - 90% (27)
     - 100% (20)
     - 3 and control 1; control 91, 103, 111
     - 2, 14, 25
     - 702
   * - Top, default
     - 100% (30)
     - 100% (20)
     - 2 and control 2; 7, 15 and control 101, 108
     - none
     - 1,579
   * - Top, seed 2
     - 90% (27)
     - 90% (18)
     - control 1; none
     - 1, 11, 15; control 90, 97
     - 1,412

Every draw passes its bar. The top's second draw, which failed in record 020
with 24 of 30, now catches numbers 4, 14 and 24 and control number 105 with
the new cases (``late_answer``, ``west_kites``, ``slave_reset_end``,
``late_answer``), and number 0 still with ``row_stripes`` after its windows
moved. The head's default draw set aside number 13, the gate held open that
survived in record 020, by the sign-off's rule this time, so it shows no
survivor. Every head survivor is one that record 020 traced and answered by
argument: numbers 13, 28 and control 97 of seed 2 and numbers 2 and 14 of
seed 3 are equivalent, control numbers 98, 103 and 107 of seed 2 are out of
reach through the top, and number 25 of seed 3 is hidden by the bench's macro
model. Of the top's survivors, numbers 1 and 11 and control number 90 keep the
arguments of record 020, and control number 97 shows only with ``test_mode``
high.

Number 15 of the top's second draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's number 15 is not the hand-written mutant above. It holds the
condition ``!srst_n`` of ``pg_quad_input.sv:128`` false for ``count`` alone,
so that ``count`` goes on following ``count_next`` through a core reset while
the pointers, ``pin_valid`` and the path downstream are reset. It is
equivalent in functional mode, by this argument:

* ``count`` is at most 2, and the reset of ``hub_srst_n`` lasts at least three
  ``core_clk`` edges: the synchronizer releases three edges after
  ``core_rst_n`` rises, and the stages after it only delay the reset.
* At the first reset edge ``pin_valid`` and the warp's valid registers are
  cleared, so from the second edge on ``push`` is 0 and ``advance``, which is
  ``~in_valid | ready_seen``, is 1. ``count`` then falls by one at each edge
  until it is 0, which it is after the third edge at the latest.
* The pointers are reset as in the design, and ``pop`` during the reset
  launches nothing, since the warp is held in reset. A mesh swap that a
  popped entry's mark may ask for changes nothing either, since every clock
  gate opens during the reset and the mesh copies take their reset values.
  When the reset ends the state is the design's.

``reset_skid`` catches the stronger hand-written mutant, whose ``count`` keeps
its value through the reset, because the reset then ends with two quads in the
buffer. The sign-off's number 15 drains the buffer inside the reset and passes
it, as the argument says it must. With ``test_mode`` high the reset bypasses
the synchronizer and can be shorter than three edges, which functional use
does not allow. No equivalence proof was tried, since the mutant differs from
the design in its state during the reset and is equal only after a reset of
three edges or more.

Open
----

* ``late_answer`` covers eight phases of the reset against the read at one
  core period; the 200 MHz bound of the specification rests on these trials
  and on the sweep above, with margin to the 10 ns that passed, not on a proof.
* The top's number 15 (seed 2) survives; it is equivalent by the argument
  above, not by a proof.
* ``reset_skid`` depends on the rasterizers' pace through the open tile; a
  change to the rasterizer's timing can move the refill, and the case then
  reports that no quad came through, or passes without a full skid buffer.
  The case does not itself check that the buffer was full.
