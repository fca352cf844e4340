Release run 1.0
===============

``make -j2 signoff`` and then ``make handoff`` ran in a fresh clone of commit
e5873b9 with an empty ``build/``, on this machine alone, from 01:36 to 03:34
(1 h 58 min). ``make signoff`` tries the withdrawn macro first, builds both
levels from the RTL, runs the head's sign-off with ``--record``, then the
top's, then the project's checks and flat timing. Nothing was stopped,
repeated or rebuilt by hand. Both levels' routed DEF files are byte-identical
to those of record 015.

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
     - Time
   * - Withdrawn macro test
     - 01:36:07
     - 01:36:08
     - 1 s
   * - Head synthesis and layout to GDS
     - 01:36:10
     - 01:40:55
     - 4.8 min
   * - Top synthesis and layout to GDS, beside the head's sign-off
     - 01:40:16
     - 01:50:45
     - 10.5 min
   * - Head sign-off
     - 01:40:55
     - 02:13:44
     - 32.8 min
   * - Top sign-off (DRC 4,668 s of it)
     - 02:14:03
     - 03:31:54
     - 77.9 min
   * - Project checks and flat timing
     - 03:31:54
     - 03:34:04
     - 2.2 min
   * - Hand-off views, pin-order check and manifest
     - 03:34:04
     - 03:34:09
     - 5 s

Verdicts
--------

::

    test: PASS, setup stopped on the withdrawn macro
    PASS  bench        15 of 15 items passed, 326 s
    PASS  slack        36 of 36 items passed, 400 s
    PASS  drc          3 of 3 items passed, 1474 s
    PASS  ir           2 of 2 items passed, 1966 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS pg_head: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  bench        16 of 16 items passed, 236 s
    PASS  slack        45 of 45 items passed, 514 s
    PASS  mutants      2 of 2 items passed, 2389 s
    PASS  drc          3 of 3 items passed, 4668 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS miyakodori_pg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    slvt: PASS, SLVT is 8.93% of standard cells, limit 28%
    scan shift: PASS, 9 chains
    RESET XCHECK PASS
    flat timing: PASS, max slack -0.0 ps in func mode at SS
    flat timing: PASS, max slack 1355.5 ps in shift mode at SS
    flat timing: PASS, min slack 8.9 ps in func mode at FF
    flat timing: PASS, min slack 8.9 ps in shift mode at FF
    pin order: PASS, 443 south and 114 west pins in order
    handoff: PASS, 17 files in build/handoff, manifest written

The exit criteria of the release read from this run:

.. list-table::
   :header-rows: 1

   * - Criterion
     - Result
   * - SIGNOFF PASS for the partition and the top
     - both, in functional and shift mode
   * - Latency bound in the bench
     - 8 cycles from trajectory to packer, at most 8 (``bench_mirror_latency``)
   * - Self-test in the bench
     - 0 miscompares over every word of the 256 macros (``bench_mbist_miscompares``)
   * - A build that instantiates a 256x64 fails at setup
     - setup stopped on the withdrawn macro

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Head
     - Top
   * - Setup slack at SS (ps)
     - +0.8 (``bq_data[106]``)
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
     - 0.37% (VSS), 0.5%
     - 2.42% (VSS; VDD 2.33%), 2.5%
   * - Power (bench workload, derived macro Liberty)
     - 37.49 mW, 24.06 mW of it in the macros
     - 308.84 mW with the eight heads
   * - DRC violations (stock markers not judged)
     - 0 in 64 of 319 windows (47,984)
     - 0 in 571 of 2,852 windows (493,405)
   * - Mutants caught (control)
     - 90% (100%)
     - 100% (95%)
   * - SLVT share of standard cells
     - 9.87%
     - 8.93% of the whole chip
   * - Hold buffers (flow)
     - 2,320
     - 15,417
   * - Scan chains (flops)
     - 8 of 1,428 or 1,429
     - 8 of 13,169 to 13,178, and 147 in the fabric clock

``runs/signoff.csv`` holds this run's recorded figures for both levels. The
clone's own copy was changed by the runs' ``--record``, so the hand-off
manifest names commit e5873b9 "with uncommitted changes", which are those rows.
Against record 015, only the head's cell area (7,597.23 um²) and endpoint count
(48,622) rows changed, since that record's head rows came from a partial run.

Second draw of the deck
-----------------------

After the release run, the deck ran again on the same layouts with another
draw of windows (``--only drc --seed 2``, each with its own ``--out``):

::

    PASS  drc          3 of 3 items passed, 503 s        (head, 64 of 319 windows)
    PASS  drc          3 of 3 items passed, 4548 s       (top, 571 of 2,852 windows)

Both draws found no violation outside the rules that stock blocks break too
(49,608 and 491,885 such markers, not judged). With the release run's own draw,
the deck has now read 128 of the head's 319 windows and 1,142 of the top's
2,852, less any window that both draws picked.

Hand-off manifest on bad input
------------------------------

``scripts/handoff_manifest.py`` was run on three copies of the release hand-off,
each with one fault, and stopped with exit status 1 on each:

::

    handoff: FAIL, pg_head_FF.lib is missing or empty
    handoff: FAIL, files without a manifest entry: notes.txt
    handoff: FAIL, pin_order.tcl is missing or empty

New-user trial
--------------

A fresh clone of e5873b9 was built by following the README alone. ``make
handoff`` built both levels and gathered the 17 views with their manifest in
747 s (``pin order: PASS``, ``handoff: PASS``), with DEF files byte-identical to
this run's, and ``make bench`` passed the 12 bench runs at both levels in 224 s.
Nothing failed. The README left out that the ``build/`` link must point to an
existing folder (a dangling link stops the first step), placed that step after
the commands, named no thread counts, and did not say what ``make bench`` runs
or where its output goes; ``make bench`` also shared its output folder with
CI's function checks. Commit 5960ab5 answers each point. That commit and the
release record's change only documents and the ``bench`` target, none of them
an input of the layout or of a sign-off check.

CI rehearsal
------------

``.ci/run``, the CI entry point, ran with an empty ``HOME`` in a fresh clone of
5960ab5 from 03:57 to 04:42 (45 minutes) and ended in ``ci: every step
passed``: the function checks of both levels (the top's mutants 1,926 s), the
layout of both levels, the flow gates, the hand-off with its pin-order check,
the swapped-pin test, the early checks, the project's checks and their tests,
and the equivalence of both routed netlists with the RTL and its two tests on
changed gates.

What was not run
----------------

Only the default draw of the mutants ran (``--seed`` was not given). The top's
hold buffers stay at 15,417, against the 5,000 that were aimed at. ``make
cross-partition`` was not run on this build: its layout is the same as record
015's, whose clock arrivals the integration notes give.
