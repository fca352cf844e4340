Release run 1.4
===============

``make -j2 release`` ran in a fresh clone of commit 21ae59f with an empty
``build/`` and an empty ``HOME``, from 16:41:22 to 17:50:20 on 2026-12-22
(69 min). ``make release`` runs ``make signoff`` with
``SIGNOFF_FLAGS=--release``, so that each level's sign-off applies the release
bars and compares its figures with the committed ``runs/signoff.csv``, and
then ``make handoff`` in the same build. Nothing was stopped, repeated or
rebuilt by hand. The CI rehearsal (``.ci/run`` with an empty ``HOME`` in
another fresh clone of the same commit) ran beside it from 16:42:10 to
17:14:44, so the release run's time is longer than on a machine alone.

Verdicts
--------

* ``pg_head``: SIGNOFF PASS, 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults.
* ``miyakodori_pg``: SIGNOFF PASS, 30 passed; not applicable: frozen,
  antenna, rebuilt, faults.
* The project's checks in the same run: withdrawn macro test PASS; SLVT
  10.86% (head) and 9.74% (chip) on the final layouts; scan trace and shift
  PASS on 8 and 9 chains; flat timing PASS (setup -0.0 ps func and +1,480.1 ps
  shift at SS, hold +6.0 ps in both modes at FF); pin order PASS; block LEF
  PASS, 557 signal pins.
* CI rehearsal: exit status 0, "ci: every step passed", in 33 minutes; its
  negative tests failed on their bad inputs as they must.

Figures
-------

Every figure of ``runs/signoff.csv`` repeated: the run's file is the
committed one, line for line. Head setup +10.5 ps, hold +6.1 ps, power
37.29 mW, 36,640 cells; top setup 0.0 ps, hold +6.07 ps, power 307.11 mW,
47,967 cells, die 282,384 um²; latency 8 and 8.000 states a cycle at both
levels. All 31 files of the hand-off manifest have the same SHA-256 in the
release run and in the CI rehearsal.
