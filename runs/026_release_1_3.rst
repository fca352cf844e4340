Release run 1.3
===============

``make -j2 release`` ran in a fresh clone of commit 61b9c73 with an empty
``build/``, on this machine alone, from 20:27:06 to 21:18:20 (51 min). ``make
release`` runs ``make signoff`` with ``SIGNOFF_FLAGS=--release``, so that each
level's sign-off applies the release bars and compares its figures with the
committed ``runs/signoff.csv``, and then ``make handoff`` in the same build.
Nothing was stopped, repeated or rebuilt by hand. A first release run of
commit f431e4f was stopped after 20 minutes, once its top's parasitics file
was seen to carry its extraction date, which would have given it a checksum of
its own in every build. Commit 61b9c73 blanks the date and changes nothing
else.

Times
-----

The times are read from the build's files and the run's log.

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
     - Time
   * - Withdrawn macro test, head synthesis and layout to GDS
     - 20:27:06
     - 20:29:54
     - 2.8 min
   * - Top synthesis and layout to GDS, beside the head's sign-off
     - 20:29:36
     - 20:37:19
     - 7.7 min
   * - Head sign-off, release bars
     - 20:29:55
     - 20:48:09
     - 18.2 min
   * - Top sign-off, release bars (DRC 1,681 s of it)
     - 20:48:09
     - 21:16:22
     - 28.2 min
   * - Project checks and flat timing
     - 21:16:22
     - 21:17:41
     - 1.3 min
   * - Hand-off SDC, block views, hand-off views, pin-order and LEF checks,
       manifest
     - 21:17:41
     - 21:18:20
     - 0.7 min

Verdicts
--------

::

    test: PASS, setup stopped on the withdrawn macro
    PASS  slack        36 of 36 items passed, 223 s
    PASS  mutants      2 of 2 items passed, 918 s
    PASS  ir           2 of 2 items passed, 1093 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pg_head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  slack        45 of 45 items passed, 189 s
    PASS  ir           2 of 2 items passed, 968 s
    PASS  mutants      2 of 2 items passed, 1125 s
    PASS  drc          3 of 3 items passed, 1681 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS miyakodori_pg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    slvt: PASS, SLVT is 9.87% of standard cells, limit 28%
    slvt: PASS, SLVT is 8.93% of standard cells, limit 28%
    RESET XCHECK PASS
    scan shift: PASS, 8 chains
    scan shift: PASS, 9 chains
    flat timing: PASS, max slack -0.0 ps in func mode at SS
    flat timing: PASS, min slack 6.1 ps in func mode at FF
    flat timing: PASS, min slack 6.1 ps in shift mode at FF
    pin order: PASS, 443 south and 114 west pins in order
    block lef: PASS, 557 signal pins match the routed DEF in name, layer and rectangle; supply VDD 43 shapes on M9, VSS 43 shapes on M9
    handoff: PASS, 31 files in build/handoff, manifest written

The ``record`` check passed at both levels under the release bars: every
figure of ``runs/signoff.csv``, the top's as recorded in record 024, was
measured again within its bar.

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
     - +6.1 functional and shift
   * - Hold buffers (flow)
     - 2,320
     - 2,351 (15,417 in release 1.2)
   * - Cell area, sign-off's count (um²)
     - 7,597
     - 10,118 (11,207)
   * - Die (um²), goal
     - 28,695, at most 29,000
     - 282,401, at most 286,000
   * - Static IR drop, limit
     - 0.37%, 0.5%
     - 1.93% (VSS) and 1.61% (VDD), 2.5% (2.42% before)
   * - Power (bench workload, derived macro Liberty)
     - 37.49 mW
     - 308.66 mW with the eight heads (308.84 mW)
   * - Mutants caught, sign-off's draw (control)
     - 100% (100%)
     - 100% (100%)

Both levels' sign-off figures equal those of record 024's run and of record
023 for the head. The head's routed layout, netlist, parasitics, LEF and
timing models have release 1.2's checksums.

Manifest
--------

``build/handoff/MANIFEST`` of this run names commit
61b9c73237bf9ebe1bda26f1cf0c56dc69909782 with no uncommitted change. Its
checksums of the top's files:

::

    miyakodori_pg.gds            664b3227153ff737cd7bcd3d50e3efb82bda24aed5ba1d4d2f981255c782bce4
    miyakodori_pg.v              458711c35d9b21e5536cf62530bb722436d22e419108d4ccbd1c8cf8d9c14167
    miyakodori_pg.def            63eff94341654e8077abbb6db60de7c11523edc466e20117ab95aafe75921489
    miyakodori_pg.spef           1998ef33e007c45e180cfa27aa44a8a46a76812530a65fe007f24fb716bd8d0e
    miyakodori_pg.lef            89c61aa9b95c1a77873db737d8c5a4b6843e4910488c452a33751fd68dd28322
    miyakodori_pg_SS.lib         d67d9eefca0aa5142c4227d017a7048bc57c0d91e5f50db30ce1c270ed170f89
    miyakodori_pg_TT.lib         ef5a91efface7734fd491a009100a06747b3f64cae886a9818bda0969d450df2
    miyakodori_pg_FF.lib         dffa86da6ae2ae887da08952aa61fc8bec18adb7510cf9f93ec97fd563068344

The block's LEF has release 1.2's checksum, since its pins and obstructions did
not change. Every head file, both pin-order files and the head's hand-off SDC
files have release 1.2's checksums too. The top's routed DEF, netlist and
parasitics equal those of the working build of record 024, made in another
checkout.

CI rehearsal
------------

``.ci/run``, the CI entry point, ran with an empty ``HOME`` in a fresh clone
of 61b9c73 from 21:18:38 to 21:37:20 (19 minutes), after the release run, and
ended in ``ci: every step passed``. It ran the function checks of both levels,
the layout of both levels, the flow gates, the hand-off with its pin-order and
LEF checks, the swapped-pin, moved-pin and changed-budget tests, the hand-off
SDC comparison, the block model's comparison, the early checks, the project's
checks and their tests, and the equivalence of both routed netlists with the
RTL and its two tests on changed gates::

    flow gate: pg_head ok   setup 2.6 ps (TNS 0.0 ps), hold 8.9 ps
    flow gate: miyakodori_pg ok   setup -0.0 ps (TNS 0.0 ps), hold 6.1 ps
    handoff: PASS, 31 files in build/handoff, manifest written
    handoff sdc: PASS, 6968 figures in 8 comparisons within 0.5 ps, largest port difference 0.000 ps at miyakodori_pg shift FF port scan_out[8] output hold
    top views: PASS, 533 ports both ways: 225 checks within 2 ps of the flat timing, 824 named with their reason (model within 2 ps of the block's own timing), 15 within the bounds of tests/cases/top_views/named_ports.txt, 2 with no path
    equiv: PASS
    equiv: PASS
    ci: every step passed

The rehearsal's ``build/handoff/MANIFEST`` lists all 31 files with the release
run's checksums, the top's parasitics included, which the first release run's
dated file would not have repeated.

What was not run
----------------

Only the sign-off's default mutant draws ran, since no RTL changed. The extra
draws of record 022 (the head's ``--seed 2`` and ``--seed 3``, the top's
``--seed 2``) ran on release 1.2's layouts and were not repeated. The hand-off
SDC and block-view comparisons are not part of ``make release``: they ran on
the working build of record 024 and in the CI rehearsal.
