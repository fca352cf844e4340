Surviving mutants of the release draw
=====================================

The head's mutant draw in the release run (record 016) caught 27 of 30
mutants. Three survived. Each was traced through the RTL and reproduced in the
simulator on a copy of the RTL, bench and model outside the repository, in
which each mutant was written by hand in all eight heads and switched on by a
plusarg. The bench in the repository was not changed, since the release run
had already been made on it. The tests below are for the next release.

Check fail of group 2 in the self-test tally
--------------------------------------------

``rtl/head/pg_mbist.sv:287``: ``check_fail[2]`` stuck at 0 in ``check_fail !=
'0``, the term that makes ``tally_valid``. Only that term loses the bit, so a
read whose only miscomparing macros lie in group 2 (macros 8 to 11,
``g_bank[4]`` and ``g_bank[5]``) computes its tally but never adds it to
MBIST_FAIL_COUNT. STATUS.MBIST_FAIL, MBIST_FAIL_WHERE and MBIST_FAIL_DATA stay
right. Both ``mbist_fault`` runs place their stuck bit in macro 23 (group 5),
and every other self-test run is clean.

The test is a plusarg for the faulty macro's bank and half, set on the
stuck-at-1 run (``+test=mbist_fault +fault_bank=4``, macro 9), while the
stuck-at-0 run stays on macro 23. In the copy, that run failed with the mutant
(``read 0x1040 gave 0x00000000, expected 0x00000003`` in every head) and passed
without it. The fault must be the only miscompare of its read.

Clock gate 10 of the rasterizer held open
-----------------------------------------

``rtl/lib/pg_clock_gate.sv:14``: ``~srst_n`` stuck at 1 in ``enable |
~srst_n`` of ``u_raster.g_gate[10]``. The gate then passes every clock edge.
Its only register is ``read_word``, which has no reset and loads the tile
buffer's read data. ``read_word`` is read only as ``base_word`` when stage 4
holds a new word, and stage 4 holds a valid new word at cycle *t* only if stage
3 held one at *t* - 1 outside reset, which is the gate's own enable. The
original then loaded the same read data, so the two designs agree whenever
``read_word`` is selected. What the open gate loads during the first reset cycle
is never used: the reset clears the write enable, a tile clear writes zeros, and
the first pixel after any reset starts a new word, so ``accumulated_word`` is
written before it is read. In scan shift the gate is open in both designs.

By that argument the mutant is equivalent at the head's ports and register
reads, and no bench test can catch it. The argument was not proved formally
(the sign-off's own proof of it ran out of time), and in the scan-inserted
netlist a capture cycle would load ``read_word`` in the mutant and not in the
original. All twelve bench runs passed with it in the copy.

Carry of the rasterizer's column test
-------------------------------------

``rtl/head/pg_rasterizer.sv:565``: bit 26 of the sum stuck at 1 in
``!carry_down``, in the logic of ``column_positive``. In the mutated netlist
the term sits on edge 0 (vertex 0 to vertex 1) at sample row 2. When that
edge's value at a pixel's first sample lies between 2^25 and 2^26 and adding
the step does not borrow, the four row-2 samples are judged outside the edge,
so a fully covered pixel stores 12 instead of 15. Reaching 2^25 needs an edge
length times a distance of about 362 x 362 pixels. The largest value in any
bench run was 471,424 (``tile_edges``), about 71 times below that band, so the
``high_one``, ``high_two_up`` and ``high_minus_two`` classes of the column
test are never exercised by the bench.

The test is a directed case ``far_edges``, chained as
``+test=tile_edges+far_edges``. It uses a zero mesh, windows spaced so that
heads do not overlap, 32 x 16 mirrors from pixel (240, 112) at a pitch of 1
pixel, and in each head one quad from (3840, 1792) to (10240, 8192) relative to
its window, which covers the tile's last 16 x 16 pixels with edge values of
39.3 to 40.9 million. Four tiles take the four vertex orders, so that every
edge meets the band. It adds 6,538 cycles, and the chained run stays shorter
than ``swap_order``. In the copy it passed without the mutant and failed with
it from tile 1 on (``head 0 frame 1 word 0: got 0x00000000, expected
0x0000ffff``). A larger quad in reversed order would also reach the
``high_two_up`` and -2 classes, which was not tried.

Not checked
-----------

The mutants were written by hand in the RTL of all eight heads, while the
sign-off mutates head 0's netlist. Only seed 1 of the simulator was run. The
new runs were not tried at gate level, and moving the stuck-at-1 run to macro
9 was not checked against the other mutants that it catches today.
