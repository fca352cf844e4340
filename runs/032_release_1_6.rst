Release run 1.6
===============

``make -j2 release`` ran in a fresh clone of commit 3478927 with an empty
``build/`` and an empty ``HOME``, from 06:09:20 to 07:16:00 on 2026-12-23
(67 min). ``make release`` runs ``make signoff`` with
``SIGNOFF_FLAGS=--release``, so that each level's sign-off applies the release
bars and compares its figures with the committed ``runs/signoff.csv``, and
then ``make handoff`` in the same build. Nothing was stopped, repeated or
rebuilt by hand. The CI rehearsal (``.ci/run`` with an empty ``HOME`` in
another fresh clone of the same commit, at ``nice -n 10``) ran beside it from
06:09:41 to 07:16:11 (67 min). Both took under half the time of release run
1.5 (record 030), which also ran beside CI; the cause of the faster stages
was not looked for. The top's sign-off ended with its DRC at 2,293 s.

The run builds both levels from the RTL of release 1.6 (record 031): the head
as in release 1.5, the top from the mended bridge with its spine balanced on
the open extraction.

Verdicts
--------

* ``pg_head``: SIGNOFF PASS, 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults.
* ``miyakodori_pg``: SIGNOFF PASS, 30 passed; not applicable: frozen,
  antenna, rebuilt, faults. Crossings passed 8 of 8.
* The project's checks in the same run: withdrawn macro test PASS; four-state
  reset simulation PASS; SLVT 10.86% (head) and 9.92% (chip) on the final
  layouts; scan trace and shift PASS on 8 chains (head) and 9 (top); every
  four-state bench run PASS, ``core_reset+reset_skid+reset_orders``
  included; flat timing PASS (setup -0.0 ps func and +1,402.9 ps shift at SS,
  hold +5.3 ps in both modes at FF); pin order PASS, 443 south and 114 west
  pins; block LEF PASS, 557 signal pins.
* CI rehearsal: exit status 0, "ci: every step passed"; its negative tests
  failed on their bad inputs as they must (withdrawn macro, pin order, block
  LEF, hand-off SDC budget, SLVT, scan chain, unreset output, and the
  equivalence of changed gates at both levels).

Figures
-------

The run leaves ``runs/signoff.csv`` as committed (the clone's ``git status``
is clean after it). Head setup +10.5 ps, hold +6.1 ps, power 37.29 mW, 36,640
cells; top setup 0.0 ps, hold +5.28 ps, power 306.94 mW, 48,042 cells, cell
area 10,164 um², wire length 834,779 um, die 282,384 um² (911.034 x 309.96
um); static drop 2.35% on VSS (16.4 mV, at a buffer of the hub's clock tree)
and 1.50% on VDD; 3,094 top hold buffers, 14 of them on macro inputs; latency
8 and 8.000 states a cycle at both levels. These are record 031's figures.
All 31 files of the hand-off manifest have the same SHA-256 in the release
run and in the CI rehearsal, both GDS files and both parasitics files
included; the top's GDS is
``5a1e2446f8ea1bb32117ba407aae887892fb6e8db66373d4b7928d30f8e3d72c`` and
the head's ``8115c1137ab7d323a10bb5275e172e15b0b36ca2501be8060e4fa2c634d99131``.

Sign-off excerpt of the top (release run log)::

    PASS  crossings    8 of 8 items passed, 143 s
    PASS  slack        45 of 45 items passed, 281 s
    PASS  ir           2 of 2 items passed, 1356 s
    PASS  mutants      2 of 2 items passed, 2026 s
    PASS  drc          3 of 3 items passed, 2293 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS miyakodori_pg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
