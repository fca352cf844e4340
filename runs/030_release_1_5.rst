Release run 1.5
===============

``make -j2 release`` ran in a fresh clone of commit d8310de with an empty
``build/`` and an empty ``HOME``, from 19:17:41 to 21:51:31 on 2026-12-22
(154 min). ``make release`` runs ``make signoff`` with
``SIGNOFF_FLAGS=--release``, so that each level's sign-off applies the release
bars and compares its figures with the committed ``runs/signoff.csv``, and
then ``make handoff`` in the same build. Nothing was stopped, repeated or
rebuilt by hand. The CI rehearsal (``.ci/run`` with an empty ``HOME`` in
another fresh clone of the same commit) ran beside it from 19:18:00 to
20:30:25 (72 min), and the two shared the machine's cores throughout, so both
took about twice as long as release run 1.4 (record 028).

Release 1.5 changes documents only, so this run rebuilds release 1.4's design
from the new commit.

Verdicts
--------

* ``pg_head``: SIGNOFF PASS, 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults.
* ``miyakodori_pg``: SIGNOFF PASS, 30 passed; not applicable: frozen,
  antenna, rebuilt, faults.
* The project's checks in the same run: withdrawn macro test PASS; SLVT
  10.86% (head) and 9.7% (chip) on the final layouts; scan shift PASS on 9
  chains; flat timing PASS (setup -0.0 ps func and +1,480.1 ps shift at SS,
  hold +6.0 ps in both modes at FF); pin order PASS, 443 south and 114 west
  pins; block LEF PASS, 557 signal pins.
* CI rehearsal: exit status 0, "ci: every step passed"; its negative tests
  failed on their bad inputs as they must.

Figures
-------

The run leaves ``runs/signoff.csv`` as committed (the clone's ``git status``
is clean after it). Head setup +10.5 ps, hold +6.1 ps, power 37.29 mW, 36,640
cells; top setup 0.0 ps, hold +6.07 ps, power 307.11 mW, 47,967 cells, die
282,384 um² (911.034 x 309.96 um); 2,247 top hold
buffers; latency 8 and 8.000 states a cycle at both levels. All 31 files of
the hand-off manifest have the same SHA-256 in the release run and in the CI
rehearsal.
