Hand-off SDC with fixed reference registers
===========================================

Both levels' SDC files source the sign-off installation's clock arrival
procedures (``/opt/signoff/sdc.tcl``) and count every port budget from
``[at_mean_arrival CLOCK]``, so an integrator's timer stops at their first
command. ``make handoff-sdc`` now writes, for each level, mode and corner (SS,
TT, FF), a copy of the project's SDC with the mode fixed, that ``source`` line
removed and each ``[at_mean_arrival CLOCK]`` replaced by ``-clock CLOCK
-reference_pin [get_pins {...}]``, the register that the project's SDC picks
in a session at that corner. It ran on a copy of the release build (record
016), whose routed levels are those of record 015, in 12 timing sessions (each
level and mode at SS, TT and FF on the routed netlist and SPEF, the top with
the head's Liberty views), 4 at a time on one thread each, in 42 s. The
project's SDC files are unchanged.

A first version wrote one file for each level and mode, with one register for
every corner. It failed the comparison on the head, as described below, and
the files are now written one a corner.

Reference registers of the first version
----------------------------------------

In each session the project's SDC picks, for each clock, the rising-edge
register whose arrival (midway between early and late) lies nearest the mean
of all of them, macros and clock gates left out. The generator takes the pick
from ``at_mean_arrival`` in every session, recomputes the mean from its own list of
registers, and stops if the two disagree or the pick is not listed. The pick is a
different register at every corner in every case. Because setup counts from
the reference pin's late arrival and hold from its early one, the register
kept is the one whose early and late arrivals lie nearest to the pick's at the
worse of SS and FF. Both modes keep the same registers.

.. list-table::
   :header-rows: 1

   * - Level, clock
     - Pick at SS
     - Pick at FF
     - Kept
     - Offset early/late at SS, FF (ps)
   * - head, ``core_clk``
     - ``u_queue.g_entry[3].stored[45]``
     - ``u_queue.g_entry[4].stored[55]``
     - ``u_queue.g_entry[23].stored[125]``
     - -0.33/+0.36, +0.37/-0.22
   * - top, ``core_clk``
     - ``u_mesh_store.g_pending[60].word[0]``
     - ``u_mesh_store.active[37][10]``
     - ``u_mesh_store.g_pending[70].word[15]``
     - +0.15/+0.06, -0.09/+0.22
   * - top, ``fabric_clk``
     - ``u_bridge_fabric.hold_wdata[29]``
     - ``u_bridge_fabric.hold_wdata[21]``
     - ``u_bridge_fabric.hold_addr[9]``
     - -0.08/+0.04, -0.05/-0.06

Comparison of the first version
-------------------------------

``make check-handoff-sdc`` timed each routed level at SS and FF in both modes,
once on the hand-off SDC and once on the project's SDC, 16 fresh sessions in
33 s. It compares the worst setup and hold slack and every port's worst setup
and hold slack (314 ports of the head, 555 of the top, clock ports left out).
The top agrees everywhere. The head fails on one port:

.. code-block:: text

   handoff sdc: FAIL, 8 of 6968 figures differ by more than 0.5 ps, largest 6.849 ps at pg_head shift SS port scan_out[6] output hold

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Worst setup, hand-off / project (ps)
     - Worst hold, hand-off / project (ps)
     - Largest port difference (ps)
   * - head
     - func
     - SS
     - 0.221 / 0.581
     - 24.017 / 24.346
     - 3.630, ``scan_out[6]`` hold
   * - head
     - func
     - FF
     - 82.185 / 81.962
     - 8.929 / 8.929
     - 1.944, ``scan_out[6]`` setup
   * - head
     - shift
     - SS
     - 2503.127 / 2503.458
     - 24.017 / 24.346
     - 6.849, ``scan_out[6]`` hold
   * - head
     - shift
     - FF
     - 2594.197 / 2593.824
     - 8.929 / 8.929
     - 1.944, ``scan_out[6]`` setup
   * - top
     - func
     - SS
     - -0.000 / -0.000
     - 31.239 / 31.239
     - 0.152, ``scan_in[6]`` hold
   * - top
     - func
     - FF
     - 55.855 / 55.855
     - 10.639 / 10.639
     - 0.225, ``scan_in[6]`` setup
   * - top
     - shift
     - SS
     - 1329.043 / 1328.891
     - 31.239 / 31.239
     - 0.152, ``scan_out[5]`` setup
   * - top
     - shift
     - FF
     - 1916.010 / 1916.104
     - 10.639 / 10.639
     - 0.225, ``scan_out[6]`` hold

Every other port of the head is within 0.374 ps (``frame_*`` outputs at FF).
The head's ``scan_out[6]`` leaves the lockup latch ``scan_lockup_6``, whose
clock comes through the clock gate of ``u_queue.g_entry[3]``, the branch of
the SS pick. The path's clock reconvergence pessimism removal then depends on
where the reference register sits in the tree. With the SS pick as reference
at FF the path gets 13.282 ps of it, and with the FF pick, in another entry's
branch, 8.907 ps. No one register shares that branch at SS and leaves it at
FF, so no fixed pin can follow both picks. Three choices were timed, the first
two on copies of the head's hand-off SDC. With either pick kept, most ports
move at the other corner (0.61 to 0.66 ps with the SS pick at FF, 0.9 to
1.5 ps with the FF pick at SS), because the picks' early and late arrivals
differ by that much while their midpoints lie within 0.3 ps.

.. list-table::
   :header-rows: 1

   * - Kept register
     - ``scan_out[6]`` at SS, func / shift (ps)
     - ``scan_out[6]`` at FF, func / shift (ps)
     - Figures beyond 0.5 ps, func / shift (of 1,260 each)
   * - SS pick, ``g_entry[3].stored[45]``
     - 0 / 0
     - 4.375 / 5.690
     - 625 / 625
   * - FF pick, ``g_entry[4].stored[55]``
     - 7.439 / 10.658
     - 0 / 0
     - 626 / 626
   * - nearest in early and late, ``g_entry[23].stored[125]``
     - 3.630 / 6.849
     - 1.944 / 1.944
     - 4 / 4

The first version kept the last of these, and the head's comparison failed.

One file a corner
-----------------

The generator now writes ``LEVEL_MODE_CORNER.sdc`` for SS, TT and FF, each
naming the pick of a session at that corner. The header lists each clock's
mean arrival and the pick's early and late arrival, and says that the file is
to be read with that corner's libraries alone. The comparison times the SS
file at SS and the FF file at FF. It now passes with no difference at all,
since each hand-off file names the register that the project's SDC picks in
the same session:

.. code-block:: text

   handoff sdc: PASS, 6968 figures in 8 comparisons within 0.5 ps, largest port difference 0.000 ps at miyakodori_pg shift FF port scan_out[8] output hold
   handoff sdc: comparison took 39 s, table in build/handoff_sdc/compare/comparison.txt

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Worst setup, hand-off / project (ps)
     - Worst hold, hand-off / project (ps)
     - Largest port difference (ps)
   * - head
     - func
     - SS
     - 0.581 / 0.581
     - 24.346 / 24.346
     - 0.000
   * - head
     - func
     - FF
     - 81.962 / 81.962
     - 8.929 / 8.929
     - 0.000
   * - head
     - shift
     - SS
     - 2503.458 / 2503.458
     - 24.346 / 24.346
     - 0.000
   * - head
     - shift
     - FF
     - 2593.824 / 2593.824
     - 8.929 / 8.929
     - 0.000
   * - top
     - func
     - SS
     - -0.000 / -0.000
     - 31.239 / 31.239
     - 0.000
   * - top
     - func
     - FF
     - 55.855 / 55.855
     - 10.639 / 10.639
     - 0.000
   * - top
     - shift
     - SS
     - 1328.891 / 1328.891
     - 31.239 / 31.239
     - 0.000
   * - top
     - shift
     - FF
     - 1916.104 / 1916.104
     - 10.639 / 10.639
     - 0.000

Test
----

``make test-handoff-sdc`` copies the top's functional hand-off SDC of SS and of
FF with the AHB-Lite inputs' maximum delay at 1,240 ps instead of 1,250 ps and
runs the comparison on the copies (4 sessions, 15 s):

.. code-block:: text

   handoff sdc: FAIL, 110 of 2224 figures differ by more than 0.5 ps, largest 10.000 ps at miyakodori_pg func SS port ahb_hsize[1] input setup
   test: PASS, the comparison failed the changed AHB-Lite input budget

Not checked
-----------

The comparison runs on the flow's extracted parasitics. The sign-off's slack
check on the head alone (``signoff run signoff/pg_head.toml --only slack``,
output in the build folder, 539 s) passed with its own extraction and picked
other registers, the same in both modes: ``u_queue.g_entry[2].stored[109]`` at
SS, ``u_raster.edge_x[2][9]`` at TT and ``u_queue.g_entry[19].stored[7]`` at
FF, with a mean of 329.96 ps at SS against 330.64 ps here. In that run's list
of registers the first version's kept register lies 0.45, 0.57 and 0.41 ps
below those picks at SS, TT and FF. The hand-off files name the picks on the
flow's parasitics, which the hand-off SPEF carries, so a timer that reads the
sign-off's own extraction instead counts from a register up to about 0.5 ps
away from the sign-off's pick. The hand-off SDC was not timed on the sign-off's
parasitics, at TT, in a session with several corners, or in another vendor's
timer, and the top's picks under the sign-off's extraction were not read.
