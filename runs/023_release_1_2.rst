Release run 1.2
===============

``make -j2 release`` ran in a fresh clone of commit 8ef0104 with an empty
``build/``, on this machine alone, from 15:04:57 to 16:18:57 (1 h 14 min).
``make release`` runs ``make signoff`` with ``SIGNOFF_FLAGS=--release``, so
that each level's sign-off applies the release bars and compares its figures
with the committed ``runs/signoff.csv``, and then ``make handoff`` in the same
build. Nothing was stopped, repeated or rebuilt by hand. This is a different
machine from the one of release run 1.1 (record 021), with the same versions
of every tool that ``tools/README.rst`` lists and of the sign-off command
(1.6d); the steps took less time than there. Both levels' routed DEF files,
GDS files, netlists and parasitics have the checksums of release 1.1's
manifest, since no input of the layout changed.

Times
-----

The times are read from the build's files and the run's log.

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
     - Time
   * - Withdrawn macro test
     - 15:04:57
     - 15:04:58
     - 1 s
   * - Head synthesis and layout to GDS
     - 15:04:58
     - 15:07:43
     - 2.8 min
   * - Top synthesis and layout to GDS, beside the head's sign-off
     - 15:07:29
     - 15:12:45
     - 5.3 min
   * - Head sign-off, release bars
     - 15:07:44
     - 15:33:03
     - 25.3 min
   * - Top sign-off, release bars (DRC 2,584 s of it)
     - 15:33:15
     - 16:16:20
     - 43.1 min
   * - Project checks and flat timing
     - 16:16:21
     - 16:17:57
     - 1.6 min
   * - Hand-off SDC, block views, hand-off views, pin-order and LEF checks,
       manifest
     - 16:17:57
     - 16:18:57
     - 1.0 min

Verdicts
--------

::

    test: PASS, setup stopped on the withdrawn macro
    PASS  bench        15 of 15 items passed, 475 s
    PASS  mutants      2 of 2 items passed, 814 s
    PASS  gatesim      24 of 24 items passed, 953 s
    PASS  drc          3 of 3 items passed, 685 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pg_head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  bench        16 of 16 items passed, 293 s
    PASS  gatesim      24 of 24 items passed, 751 s
    PASS  mutants      2 of 2 items passed, 1598 s
    PASS  drc          3 of 3 items passed, 2584 s
    PASS  record       20 of 20 items passed, 0 s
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

The ``record`` check passed at both levels under the release bars: every
recorded figure was measured again within its bar, and none moved. The new
bench cases changed none of the bench figures that ``runs/signoff.csv``
records, so no record run was needed ahead of this one. Both reports carry
``"release": true``.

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
   * - Mutants caught, sign-off's draw (control)
     - 100% (100%)
     - 100% (100%)
   * - Coverage, lines and branches
     - 99.57%, 98.17%
     - 99.49%, 98.34%
   * - Bench simulation time, all twelve runs
     - 32.3 s
     - 33.8 s
   * - SLVT share of standard cells
     - 9.87%
     - 8.93% of the whole chip
   * - Trajectory to packer, throughput, self-test
     - 8 cycles, 8.000 states a cycle, 0 miscompares
     - the same

Every figure but the mutant score and the bench time equals record 021's. The
head's default draw shows 100%: it set aside number 13, the gate held open that
survived in records 017 to 021, by the sign-off's rule, and redrew. The
coverage did not move with the new cases.

Manifest
--------

``build/handoff/MANIFEST`` of this run names commit
8ef0104e695ef49ef7e1dfb46a12c11f72c1e1f7 with no uncommitted change. Its
checksums:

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
    miyakodori_pg.lef            89c61aa9b95c1a77873db737d8c5a4b6843e4910488c452a33751fd68dd28322
    miyakodori_pg_SS.lib         7b8c7f79935a8c89408020f1c8dae7f89109902fe680c5dfd73666a7282631ce
    miyakodori_pg_TT.lib         f450745805563576c08e898e37ad96a9250d6bbc1c8309af67925db51eed6570
    miyakodori_pg_FF.lib         1b2af998aea40faede95d9c8c620a21f53ab78711d256a8dc4d7ad8c750c1417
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
    runs.rst                     3a04582ff01dcd4c87a1531dd535541616147ba8693f0f021f36655678798391
    signoff.csv                  b59d7e96f01b5648496b1d5c34808b0bd65fe316eb0e302cd1efb56d3e9f29d3

Every file but ``runs.rst`` has the checksum of the same file in the working
build of record 022, made in another checkout (``/work/main`` against this
run's clone) at commit 0c2382a with the change of c052e97: the block's LEF and
its three timing models now rebuild to the same bytes in any checkout. Against
release 1.1's manifest (record 021) only the block's LEF and timing models,
whose second line changed, and ``runs.rst`` differ.

CI rehearsal
------------

``.ci/run``, the CI entry point, ran with an empty ``HOME`` in a fresh clone
of 8ef0104 from 16:21:45 to 16:44:19 (23 minutes), after the release run, and
ended in ``ci: every step passed``. It ran the function checks of both levels
(the top's mutants in 950 s), the layout of both levels, the flow gates, the
hand-off with its pin-order and LEF checks, the swapped-pin, moved-pin and
changed-budget tests, the hand-off SDC comparison, the block model's
comparison, the early checks, the project's checks and their tests, and the
equivalence of both routed netlists with the RTL and its two tests on changed
gates::

    flow gate: pg_head ok   setup 2.6 ps (TNS 0.0 ps), hold 8.9 ps
    flow gate: miyakodori_pg ok   setup -0.0 ps (TNS 0.0 ps), hold 8.5 ps
    handoff: PASS, 31 files in build/handoff, manifest written
    handoff sdc: PASS, 6968 figures in 8 comparisons within 0.5 ps, largest port difference 0.000 ps at miyakodori_pg shift FF port scan_out[8] output hold
    test: PASS, the comparison failed the changed AHB-Lite input budget
    top views: PASS, 533 ports both ways: 75 checks within 2 ps of the flat timing, 962 named with their reason (model within 2 ps of the block's own timing), 27 within the bounds of tests/cases/top_views/named_ports.txt, 2 with no path
    test: PASS, the block LEF check failed the moved pin
    ci: every step passed

The rehearsal's ``build/handoff/MANIFEST`` lists all 31 files with the release
run's checksums, ``runs.rst`` and the block's LEF and timing models included:
a third build of the same layout, in a third checkout, gave the same bytes.

What was not run
----------------

Only the sign-off's default mutant draw ran here; the extra draws of record 022
ran on the working build with their own ``--out``. The hand-off SDC and
block-view comparisons are not part of ``make release``: the block-view
comparison ran on the working build of record 022 and in the CI rehearsal, and
the hand-off SDC comparison only in the CI rehearsal. ``make cross-partition``
was not run on this build. The top's hold buffers stay at 15,417.
