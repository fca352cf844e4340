Tests for the surviving mutants
===============================

The release draw left three of the head's mutants alive (record 017), and the
review draws of record 013 (``--seed 2`` and ``--seed 3``) left nine and five.
Both seed draws were run again on the release bench at the start of this work
and left the same numbers of survivors, which are the ones listed below. The top's second draw was run early, on the bench
with the two tests of record 017, to find its survivors in time. Every
survivor was traced through the RTL. Each one that a test can reach got a
directed case, checked against the reference model or the interface
specification, and the case was seen to fail with the mutant and pass without
it in two ways:

* with the mutant written by hand into a scratch copy of the RTL outside the
  repository, in all eight heads and switched on by a plusarg, built without
  assertions as the sign-off's mutants are,
* with the sign-off's own mutated netlist of that draw built into the new
  bench and chosen with ``+signoff_mutant=N`` (head draws only).

The design and the draws were not changed. The final draws below ran on the
bench of commit 1d504a2.

Bench changes
-------------

The bench keeps its twelve runs. The new cases are chained into existing runs:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - What it does
   * - Stuck bit in macro 9
     - ``test=mbist_fault +fault_bank=4``
     - The stuck-at-1 fault moves to bank 4, half 1 (record 017); the
       stuck-at-0 run stays on macro 23
   * - ``far_edges``
     - ``test=tile_edges+far_edges``
     - Edge values of 39 to 41 million, in all four vertex orders (record 017)
   * - ``north_edges``
     - ``test=fabric_reset+north_edges+row_stripes``
     - Kites whose third vertex lies 1 to 8 pixels above the tile, in tiles of
       1, 22 and 1 kites a head, each tile ending in a quad that misses every
       window, so that every entry of each quad queue holds a kite in turn
   * - ``row_stripes``
     - the same run
     - Bars on alternate pixel rows, read at a pitch of 21/256 pixel with the
       lanes sloping down across the rows, then at one pixel sloping up with
       MIRROR_STEP rewritten in mid-frame, and one bar wider than the tile
   * - LATENCY in mid-frame
     - ``test=backpressure+ready_patterns``
     - Polls every head's LATENCY while the frames run (about 300 reads) and fails
       above the specification's bound of 8 cycles
   * - ``cut_writes``
     - ``test=pending_write+cut_writes``
     - 36 writes to every head, each cut by a core reset 2 to 13 core cycles
       after its address phase, three times at each delay; THRESHOLD of heads
       2 and 5 must read its reset value 0x80 after every reset

A request crosses from the fabric clock, so at a given delay its place in the
hub's fan-out moves by a cycle with the phase of the two clocks. A sweep of 24
delays, one trial each, never met the request in the hub's side stage, and the
repeated delays meet it twice in 36 trials with the hand-written mutant. That
margin is thin.

Survivors and their answers
---------------------------

In the last column, both means that the case failed with the hand-written
mutant and with the sign-off's mutated netlist, and passed without either.
The top's survivors were tried only as hand-written mutants, since the top's
mutated netlist was not built into the new bench.

.. list-table::
   :header-rows: 1

   * - Draw
     - Number
     - Place
     - Change
     - Answer
     - Seen to catch
   * - Release, head
     - 2
     - ``pg_mbist.sv:287``
     - ``check_fail[2]`` stuck at 0 in ``tally_valid``
     - stuck bit in macro 9
     - yes, both
   * - Release, head
     - 13
     - ``pg_clock_gate.sv:14``, ``u_raster.g_gate[10]``
     - gate held open
     - equivalent (record 017)
     - no, passes
   * - Release, head
     - 19
     - ``pg_rasterizer.sv:565``
     - sum bit 26 stuck at 1 in ``!carry_down``
     - ``far_edges``
     - yes, both
   * - Release, top
     - 113 (control)
     - ``pg_csr_hub.sv:374``
     - ``side_valid[1]`` keeps its value through a core reset
     - ``cut_writes``
     - yes, by hand (2 of 36 trials) and in the final top draw
   * - Seed 2, head
     - 9
     - ``pg_lane_array.sv:56``
     - ``horizontal_tag[1]`` stuck at 0
     - LATENCY in mid-frame
     - yes, both
   * - Seed 2, head
     - 13
     - ``pg_clock_gate.sv:14``, ``u_queue.g_entry[14]``
     - gate closed during reset
     - equivalent
     - no, passes
   * - Seed 2, head
     - 28
     - ``pg_rasterizer.sv:433``
     - ``px_hi`` resets to 0x20
     - equivalent, proof tried
     - no, passes
   * - Seed 2, head
     - 31
     - ``pg_gather.sv:246``
     - lane 7's ``pick_d`` at row 0, column 0 reads row 0
     - ``row_stripes``, first frame
     - yes, both
   * - Seed 2, head
     - 92 (control)
     - ``pg_trajectory.sv:126``
     - ``last_lane_y`` loaded in every cycle
     - ``row_stripes``, MIRROR_STEP in mid-frame
     - yes, both
   * - Seed 2, head
     - 97 (control)
     - ``pg_packer.sv:213``
     - ``select_previous`` stuck at 0 in ``entry_open[0]``
     - equivalent (record 013)
     - not run
   * - Seed 2, head
     - 98 (control)
     - ``pg_rasterizer.sv:285``
     - ``setup_empty`` never set
     - equivalent
     - no, passes
   * - Seed 2, head
     - 103 (control)
     - ``pg_tile_control.sv:54``
     - a buffer being filled is emptied when the self-test ends
     - no case: not reachable through the top
     - passes
   * - Seed 2, head
     - 107 (control)
     - ``pg_rasterizer.sv:285``
     - ``SETUP_IDLE`` match inverted for ``setup_empty``, so it is never written
     - equivalent, as 98
     - no, passes
   * - Seed 3, head
     - 2
     - ``pg_rasterizer.sv:632``
     - bit 0 of ``total`` stuck at 1 in ``total > 6'd15``
     - equivalent
     - no, passes
   * - Seed 3, head
     - 12
     - ``pg_quad_fifo.sv:56``
     - ``g_entry[7].stored[128]`` (vertex 2, y bit 13) stuck at 0
     - ``north_edges``
     - yes, both
   * - Seed 3, head
     - 14
     - ``pg_lane_array.sv:57``
     - ``state_last`` without reset
     - equivalent
     - no, passes
   * - Seed 3, head
     - 20
     - ``pg_gather.sv:242``
     - lane 5's select at row 1, column 0 takes lane 4's row
     - ``row_stripes``, first frame
     - yes, both
   * - Seed 3, head
     - 25
     - ``pg_mbist.sv:188``
     - ``mbist_we`` high on reads too
     - no case: the macro model hides it
     - passes
   * - Seed 2, top (early)
     - 0
     - ``pg_lane_array.sv:40``, head 1
     - lane 1's ``frac_y`` with ``lane_yfrac[0]`` at 0
     - none written
     - caught in the final draw by ``row_stripes``
   * - Seed 2, top (early)
     - 1
     - ``pg_packer.sv:145``, head 7
     - ``held`` resets with bit 19 set
     - equivalent
     - no, survives the final draw
   * - Seed 2, top (early)
     - 4
     - ``pg_bridge_core.sv:99``
     - value of ``outstanding`` inverted
     - none written
     - no, survives the final draw
   * - Seed 2, top (early)
     - 11
     - ``pg_sram_256x32.sv:32``, head 3
     - functional address bit 3 inverted in macro ``g_bank[9].g_half[0]``
     - equivalent at the ports
     - no, survives the final draw
   * - Seed 2, top (early)
     - 14
     - ``pg_swath_filter.sv:92``, head 6
     - sign bit of vertex 3's ``rel_x`` stuck at 0 in ``below_right``
     - ``row_stripes``, bar wider than the tile
     - by hand in all four vertices only; survives the final draw
   * - Seed 2, top (early)
     - 15
     - ``pg_quad_input.sv:128``
     - ``count`` without reset
     - none written
     - no, survives the final draw
   * - Seed 2, top (early)
     - 24
     - ``pg_reset_sync.sv:15``
     - fabric reset synchronizer's first stage without reset
     - none written
     - no, survives the final draw
   * - Seed 2, top (early)
     - 90 (control)
     - ``pg_clock_gate.sv:14``, head 0 ``u_queue.g_entry[7]``
     - gate closed during reset
     - equivalent, as seed 2 number 13
     - no, survives the final draw
   * - Seed 2, top (early)
     - 97 (control)
     - ``pg_sram_256x32.sv:36``
     - ``scan_en`` inverted in ``shift_hold``
     - no case: shows only with ``test_mode`` high
     - no, survives the final draw
   * - Seed 2, top (early)
     - 105 (control)
     - ``pg_bridge_core.sv:64``
     - ``!outstanding`` stuck at 1 in the clearing of ``pending``
     - none written
     - no, survives the final draw

Mutants argued equivalent
-------------------------

The gate of ``u_raster.g_gate[10]`` (release draw) and the packer's
``select_previous`` (seed 2, number 97) keep the arguments of records 017 and
013.

Seed 2, number 13, and the early top draw's number 90 keep a quad queue
entry's clock gate closed during reset. The entry's ``stored`` register has no
reset, and the pointers and the count restart at 0, so the read pointer reaches
an entry only after a push has written it since the reset. What the open gate
loads during reset is never read.

Seed 2, number 28, resets ``px_hi`` to 0x20. ``px_hi`` is read only through
``row_end``, which counts only while ``scan_active`` is set, and ``start``
loads ``px_hi`` in the cycle that it sets ``scan_active``. The equivalence tool
gave no answer on the whole head in 600 s, nor on ``pg_rasterizer`` alone in
300 s. At the rasterizer it found ``px_hi[5]`` as the only point that differs,
and no run that carries the difference to a port. The jobs and log excerpts
are kept with the tools.

Seed 2, numbers 98 and 107, leave ``setup_empty`` at 0. In number 107 the
``SETUP_IDLE`` match is inverted for that register alone, and ``entry_pop`` is
never high outside ``SETUP_IDLE``, so the register is never written either. The
swath filter sets the entry's empty flag exactly when the quad's box misses the
window, by the same four tests on the same 23-bit vertex values that give the
rasterizer's ``box_empty`` (some x below 4096 and some x at least 0, some y
below 2048 and some y at least 0). So ``no_pixels`` comes out the same without
the flag.

Seed 3, number 2, forces bit 0 of ``total`` to 1 in the test ``total > 15``.
Setting bit 0 leaves a total of 15 or less at 15 or less and a total of 16 or
more above 15, so the test never changes.

Seed 3, number 14, takes away the reset of ``state_last``. During reset the
register takes ``horizontal_last``, which the reset clears from its first
cycle on, so ``state_last`` is 0 from the second reset cycle. After a reset of
one cycle the stale value meets ``state_valid`` at 0, and the packer takes
``input_last`` into a word only when it pushes one, which needs
``input_valid``.

Of the early top draw, number 1 resets the packer's ``held`` with bit 19 set.
``held`` shifts on every run, and the first word after a reset is pushed on the
fourth run, when ``held`` holds the three runs before it. Number 11 inverts bit
3 of the functional address of one macro. Every functional read and write of
that macro goes through the same inversion, and the fill port clears a buffer
before it is drawn, so every word is read from where it was written. The
self-test uses the true address, so the sign-off does not set the mutant
aside.

Survivors that no bench case reaches
------------------------------------

Seed 2, number 103, empties a buffer that is being filled when the self-test
ends, and the buffer returns to filling in the next cycle. The rasterizer reads its grant only
in ``TILE_WAIT`` and ``TILE_RELEASE``. The hub starts the self-test only when
every head is idle, and an idle head's rasterizer is in ``TILE_DRAW`` holding
its grant, so the one-cycle drop is never seen through the top. At the head's
own pins, a self-test started during ``TILE_RELEASE`` would show it.

Seed 3, number 25, turns every self-test read into a write of the expected
background as well. The bench's macro model returns the old word on every
access and applies the stuck bit again on every write, so the extra write
changes no word that the test reads. A fault that a write of an unchanged
value disturbs would show the mutant, and the model has no such fault.

Of the early top draw, number 97 shows only with ``test_mode`` high, which
functional use holds low. Numbers 0, 4, 15, 24 and 105 were traced only this
far and got no case of their own:

* number 0 changes head 1's lane 1 ``frac_y`` only when ``lane_yfrac`` is odd
  and the sum with the slope is a multiple of 16; ``row_stripes`` caught it in
  the final draw,
* numbers 4 and 105 change the bridge's ``outstanding`` and ``pending`` flags,
  which matter only when a new request meets the hub's answer to one that a
  fabric reset abandoned,
* number 15 needs a core reset while quads wait in the top's skid buffer,
* number 24 ends the fabric reset one cycle early, which the bench does not
  time.

Mutant draws
------------

Each draw ran with ``--only mutants -j 3`` and its own ``--out`` under
``build/mutants/``. The bar is 85% of all 30 and 70% of the 20 in control
logic.

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Bench
     - All (caught of 30)
     - Control (of 20)
     - Survivors
   * - Head, default
     - release (record 016)
     - 90% (27)
     - 100% (20)
     - 2, 13, 19
   * - Head, default
     - final
     - 96.7% (29)
     - 100% (20)
     - 13
   * - Head, seed 2
     - release
     - 86.7% (26)
     - 75% (15)
     - 9, 13, 28, 31; control 92, 97, 98, 103, 107
   * - Head, seed 2
     - final
     - 93.3% (28)
     - 80% (16)
     - 13, 28; control 97, 98, 103, 107
   * - Head, seed 3
     - release
     - 83.3% (25), fails
     - 100% (20)
     - 2, 12, 14, 20, 25
   * - Head, seed 3
     - final
     - 90% (27)
     - 100% (20)
     - 2, 14, 25
   * - Top, default
     - release (record 016)
     - 100% (30)
     - 95% (19)
     - control 113
   * - Top, default
     - final
     - 100% (30)
     - 100% (20)
     - none; 113 caught by ``test=pending_write+cut_writes``
   * - Top, seed 2
     - record 017's tests
     - 76.7% (23), fails
     - 85% (17)
     - 0, 1, 4, 11, 14, 15, 24; control 90, 97, 105
   * - Top, seed 2
     - final
     - 80% (24), fails
     - 85% (17)
     - 1, 4, 11, 14, 15, 24; control 90, 97, 105

The counts leave out the mutants that the sign-off proved equivalent or set
aside and redrew. In the final draws every head survivor is one traced above,
equivalent by argument or out of reach of the bench. The top's second draw
still fails its bar with 24 of 30. Of its six survivors in the full draw,
numbers 1 and 11 are equivalent by argument, number 14 can be reached by a
quad that is not yet written, and numbers 4, 15 and 24 have no case.

Bench before and after
----------------------

The machine ran other work beside these checks, so the seconds are not
comparable across the two columns. The core cycles are exact.

.. list-table::
   :header-rows: 1

   * - Run (after)
     - Core cycles before
     - Core cycles after
   * - ``test=mbist_fault +fault_bank=4``
     - 4,758
     - 4,758
   * - ``test=fabric_reset+north_edges+row_stripes``
     - 11,798
     - 28,916
   * - ``test=backpressure+ready_patterns``
     - 29,835
     - 29,852
   * - ``test=pending_write+cut_writes``
     - 22,545
     - 28,910
   * - ``test=tile_edges+far_edges``
     - 25,391
     - 31,839
   * - All twelve runs
     - 253,928
     - 283,876

.. list-table::
   :header-rows: 1

   * - Figure
     - Release (record 016)
     - After
   * - Head bench, simulation time of all runs
     - 25.0 s
     - 37.5 s
   * - Top bench, simulation time of all runs
     - 28.9 s
     - 36.2 s
   * - Head coverage, lines and branches
     - 99.569%, 98.165%
     - 99.569%, 98.165%
   * - Top coverage, lines and branches
     - 99.494%, 98.34%
     - 99.494%, 98.34%
   * - Bench figures
     - states_per_cycle 8.000, lanes 8, mirror_latency 8, mbist_miscompares 0
     - unchanged

``signoff run signoff/pg_head.toml --only design,bench,coverage`` and the same
for the top passed on the final bench::

    PASS  design       14 of 14 items passed, 42 s
    PASS  bench        15 of 15 items passed, 228 s
    PASS  coverage     3 of 3 items passed, 228 s
    PASS  design       14 of 14 items passed, 51 s
    PASS  bench        16 of 16 items passed, 235 s
    PASS  coverage     3 of 3 items passed, 251 s

Not checked
-----------

* The new cases ran at gate level only in one ``--only gatesim`` run of each
  level on the final bench (commit 4911165, each with its own ``--out``),
  which passed: head 24 of 24 items in 1,460 s, top 24 of 24 in 698 s. The
  release run repeats it.
* Of the equivalence arguments, only the ``px_hi`` reset was tried in the
  equivalence tool, with no answer. The others stand on the arguments alone.
* The early top draw's number 14 was written by hand in all four vertices,
  while the sign-off mutates vertex 3 alone. The wide bar has vertices 0 and
  3 west of the tile, so vertex 0 still passes the quad, and the mutant
  survives. A quad with vertex 3 alone west of the tile and the others east
  of it would reach it; it was not written.
* ``cut_writes`` meets the hub's side stage in 2 of 36 trials with the
  mutant, and which trials do depends on the phase of the two clocks. A
  change of bench timing before the test can move them.
* Only the simulator's seed 1 was run, as the sign-off runs it.
* The head's bench took 37.5 s of simulation on a loaded machine, against the
  40 s that the sign-off allows for all runs together.
* The top's second draw keeps numbers 4, 15, 24 and 105 without a case, and
  they stay listed. The self-test's number 25 needs a disturb fault in the
  macro model.
