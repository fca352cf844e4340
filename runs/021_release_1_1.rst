Release run 1.1
===============

``make -j2 release`` ran in a fresh clone of commit 19c9268 with an empty
``build/``, on this machine alone, from 10:16:30 to 12:06:43 (1 h 50 min).
``make release`` runs ``make signoff`` with ``SIGNOFF_FLAGS=--release``, so
that each level's sign-off applies the release bars and compares its figures
with the committed ``runs/signoff.csv``, and then ``make handoff`` in the same
build. Nothing was stopped, repeated or rebuilt by hand. Both levels' routed
DEF files are byte-identical to those of release 1.0 (record 016), since no
input of the layout changed.

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
     - Time
   * - Withdrawn macro test
     - 10:16:30
     - 10:16:31
     - 1 s
   * - Head synthesis and layout to GDS
     - 10:16:32
     - 10:21:04
     - 4.5 min
   * - Top synthesis and layout to GDS, beside the head's sign-off
     - 10:20:28
     - 10:30:47
     - 10.3 min
   * - Head sign-off, release bars
     - 10:21:06
     - 10:51:56
     - 30.8 min
   * - Top sign-off, release bars (DRC 4,231 s of it)
     - 10:52:15
     - 12:02:48
     - 70.6 min
   * - Project checks and flat timing
     - 12:03:16
     - 12:05:14
     - 2.0 min
   * - Hand-off SDC, block views, hand-off views, pin-order and LEF checks,
       manifest
     - 12:05:15
     - 12:06:43
     - 1.5 min

Verdicts
--------

::

    test: PASS, setup stopped on the withdrawn macro
    PASS  bench        15 of 15 items passed, 322 s
    PASS  mutants      2 of 2 items passed, 1531 s
    PASS  gatesim      24 of 24 items passed, 1532 s
    PASS  drc          3 of 3 items passed, 1420 s
    SIGNOFF PASS pg_head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  bench        16 of 16 items passed, 243 s
    PASS  gatesim      24 of 24 items passed, 1112 s
    PASS  mutants      2 of 2 items passed, 2058 s
    PASS  drc          3 of 3 items passed, 4231 s
    SIGNOFF PASS miyakodori_pg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    slvt: PASS, SLVT is 9.87% of standard cells, limit 28%
    slvt: PASS, SLVT is 8.93% of standard cells, limit 28%
    RESET XCHECK PASS
    scan shift: PASS, 8 chains
    scan shift: PASS, 9 chains
    flat timing: PASS, max slack -0.0 ps in func mode at SS
    flat timing: PASS, max slack 1355.5 ps in shift mode at SS
    flat timing: PASS, min slack 8.9 ps in func mode at FF
    flat timing: PASS, min slack 8.9 ps in shift mode at FF
    pin order: PASS, 443 south and 114 west pins in order
    block lef: PASS, 557 signal pins match the routed DEF in name, layer and rectangle; supply VDD 43 shapes on M9, VSS 43 shapes on M9
    handoff: PASS, 31 files in build/handoff, manifest written

Under the release bars the sign-off's ``record`` check applies, which the
runs of release 1.0 had left out because they wrote the figures with
``--record``. It passed at both levels: every recorded figure was measured
again within its bar, and none moved. The head's setup slack reads 0.000798 ns
against 0.000798 recorded, its power 37.488 mW against 37.488, and the top's
hold slack 0.006628 ns against 0.006628. Both reports carry ``"release":
true``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Head
     - Top
   * - Setup slack at SS (ps)
     - +0.8
     - 0.0 (the lockup latches' half-cycle paths), every other path met
   * - Hold slack at FF (ps)
     - +8.9
     - +10.4 functional, +6.6 shift
   * - Cells after synthesis (sign-off's count)
     - 36,200
     - 48,051
   * - Die (um²), goal
     - 28,695, at most 29,000
     - 282,401, at most 286,000
   * - Static IR drop, limit
     - 0.37%, 0.5%
     - 2.42%, 2.5%
   * - Power (bench workload, derived macro Liberty)
     - 37.49 mW, 24.06 mW of it in the macros
     - 308.84 mW with the eight heads
   * - DRC violations (stock markers not judged)
     - 0 in 64 of 319 windows (47,984)
     - 0 in 571 of 2,852 windows (493,405)
   * - Mutants caught (control)
     - 96.7% (100%)
     - 100% (100%)
   * - Coverage, lines and branches
     - 99.57%, 98.17%
     - 99.49%, 98.34%
   * - Bench simulation time, all twelve runs
     - 35.2 s
     - 35.6 s
   * - SLVT share of standard cells
     - 9.87%
     - 8.93% of the whole chip
   * - Trajectory to packer, throughput, self-test
     - 8 cycles, 8.000 states a cycle, 0 miscompares
     - the same

Every figure but the mutant score, the coverage and the bench time equals
record 016's. The mutant scores rose with the bench cases of record 020: the
head's default draw from 90% to 96.7% (its one survivor is the rasterizer's
clock gate of record 017, equivalent by argument) and the top's control share
from 95% to 100%. The bench figures that ``runs/signoff.csv`` records did not
move, so no record run was needed ahead of this one.

GDS checksums
-------------

Both GDS files are now written without a date. The release run's GDS files
have the same checksums as those written in the working build of commit
d65fb10 from the same routed DEF files, and both files streamed a second time
in that build gave the same checksums again:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 in the release manifest
     - Working build (d65fb10)
   * - ``miyakodori_pg.gds``
     - ``934c8f2e17ff61e0de98b7e9555d3fc4def096cd1aef69a9f5d01ad907b419b5``
     - the same
   * - ``pg_head.gds``
     - ``1a579fb2d9403e5ebed07939e3fe12131d79d7ad0784044ebade7212fba1ced1``
     - the same

Against release 1.0's GDS files, which carried dates, only the date records
differ: KLayout's layout comparison finds the head's two files equal.

A second build of commit 19c9268, the CI rehearsal below in another checkout,
gave both GDS files and every other file of the manifest with the release
run's checksums, except the block's LEF and its three timing views. Those four
differ only in their second line, which names the absolute path of the build
that they were written from.

Manifest
--------

``build/handoff/MANIFEST`` of this run names commit
19c9268baa7ccdd0557be053caf3ec44362eef5c with no uncommitted change, since
``--release`` writes nothing to ``runs/signoff.csv``. Its checksums:

::

    miyakodori_pg.gds            934c8f2e17ff61e0de98b7e9555d3fc4def096cd1aef69a9f5d01ad907b419b5
    pg_head.gds                  1a579fb2d9403e5ebed07939e3fe12131d79d7ad0784044ebade7212fba1ced1
    miyakodori_pg.v              eb6b0598d223298b1ae29e51452377f6cd1736e392c5d77e1f164171de08a69f
    pg_head.v                    f0e6ca03ca9c45d423bfd09d38940bcc595c8c9b93ffaeed015e892ec9368d9c
    miyakodori_pg.def            099563b482e500c6bdc8c802f65139dae84d51f8de5257f188fe1f748d8d32c9
    miyakodori_pg.spef           c0565988e336ce45e62f9834d43da5fd390ee283797ffc752dc6de777e84cd42
    pg_head.spef                 7afcbe27305ceb9d63e9d7a06c81d2f23cc5d6b2c40e2be1728ee842eb559747
    pg_head.lef                  767f24e1042c8e52054dcb297e2becd329f1572f46b87fc505ee65d12fadd78e
    pg_head_SS.lib               495fb15ac6d8bc7b5e24af125569a1b7b72b06bba42c327339b7e44bd337ba47
    pg_head_TT.lib               88e727705e6a4050919bbb728d5544d5908e2a06f504ef4ca72de2cc92869d04
    pg_head_FF.lib               2fa48688947b2499e703f58ebca77478e8fe0845e3ad6fcf614eaeaa29a4df47
    miyakodori_pg.lef            47e8398162fe0a5d7147a45e33491f6414accba0e6cf0c9dad715712f1b5be2f
    miyakodori_pg_SS.lib         ba8870a5ff98c4f0251bab451e1e5da42c54ce8cd7cdbf49a3f70cfbf8409f14
    miyakodori_pg_TT.lib         115c9b114c613c5edce61a31d1dacacbade275e86cc6e874ece9d21972ad99a1
    miyakodori_pg_FF.lib         0d613bd81b778336304e1b37a6a59b6e7443f4e456cf07e2ab680753266bf95f
    miyakodori_pg_func_SS.sdc    81359d4e48a3d6229dc62e5bef00a3e3858486ca57dc182a9e9b48f4f859aed1
    miyakodori_pg_func_TT.sdc    7bd331fa0b129b44d2668fe395f73458ceae7ab79b6b36532121963732cb12bd
    miyakodori_pg_func_FF.sdc    984c1eccce68a1beadb2a0e067818d7898dfb1dfd161a1de1e3ccdb70db1c598
    miyakodori_pg_shift_SS.sdc   6a153a81bf9ea29940fb0f594cbe96c332b148ac8991a3363a3232dddd38c885
    miyakodori_pg_shift_TT.sdc   faee98054d2fbae7011090ccb1a4c0a3892030538e006520bb8fc413ed600d4c
    miyakodori_pg_shift_FF.sdc   3060e84ef08caa452fb7701d8699bf2db3e0d9ac414903c0f22c6845a3b90d1c
    pg_head_func_SS.sdc          3a2a7ebb3faeef182088d5314403dac2f550d6c05baa07dbc874226262f0dd0a
    pg_head_func_TT.sdc          17d5c922e5c67a45161fb15f702d105e783a4e1018222cf770bcb066be06b1d8
    pg_head_func_FF.sdc          f1054cf2cd4e68e990afbfe9c2282e3ee9050905975fc595aa8595d0f0dab01f
    pg_head_shift_SS.sdc         587bce10d76b90bf3567dd3ec08005011c99814fcfc64e543e7589b15060db24
    pg_head_shift_TT.sdc         5663f1a70fb554726999a5707e129ed4423f55973f50de9206029584ee323d13
    pg_head_shift_FF.sdc         a370d14dbcfc071640c00b63460a9c83340b4d4208acacc2f3704bc88c90a4ea
    pin_order.tcl                44dfa6ec35f391ac5268d71f9bab01de53f730c5c7ae4a9fdb6a792c3b067b5f
    pin_order.txt                04dbd6ef73220ebb3fc1de1b5989bd964807671591c80b9f583e8707403fcae6
    runs.rst                     c18b28e723188b43c43b467c711dfc58dc6dcc2f2d0b7deb200a986bb0c1ce96
    signoff.csv                  b59d7e96f01b5648496b1d5c34808b0bd65fe316eb0e302cd1efb56d3e9f29d3

The hand-off SDC and block-view comparisons (records 018 and 019) are not part
of ``make release`` and ran on the working build, whose routed layouts are
byte-identical to this run's.

CI rehearsal
------------

``.ci/run``, the CI entry point, ran with an empty ``HOME`` in a fresh clone
of 19c9268 from 12:08:34 to 12:40:31 (32 minutes), after the release run, and
ended in ``ci: every step passed``. It ran the function checks of both levels
(the top's mutants in 1,130 s), the layout of both levels, the flow gates, the
hand-off with its pin-order and LEF checks, the swapped-pin, moved-pin and
changed-budget tests, the hand-off SDC comparison, the block model's
comparison, the early checks, the project's checks and their tests, and the
equivalence of both routed netlists with the RTL and its two tests on changed
gates::

    handoff: PASS, 31 files in build/handoff, manifest written
    handoff sdc: PASS, 6968 figures in 8 comparisons within 0.5 ps, largest port difference 0.000 ps at miyakodori_pg shift FF port scan_out[8] output hold
    top views: PASS, 533 ports both ways: 75 checks within 2 ps of the flat timing, 962 named with their reason (model within 2 ps of the block's own timing), 27 within the bounds of tests/cases/top_views/named_ports.txt, 2 with no path
    ci: every step passed

What was not run
----------------

Only the sign-off's default mutant draw ran here. The extra draws of record 020
ran on the working build with their own ``--out``. The top's hold buffers stay
at 15,417. ``make cross-partition`` was not run on this build, and ``make
check-top-views`` ran only in the CI rehearsal.
