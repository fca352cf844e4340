Full sign-off runs of both levels
=================================

Each level went through one whole ``signoff run`` with ``--record``, which
wrote its main figures to ``runs/signoff.csv``. The head ran first, under the
default output folder, so that the top's ``levels`` check finds its verdict on
the same GDS and RTL. Each ran with the machine to itself but for one CI
rehearsal in a clean clone.

Head
----

The head's run (36.6 minutes) passed every check. It is the first verdict of
SIGNOFF PASS in the project.

::

    PASS  slack        36 of 36 items passed, 563 s
    PASS  drc          3 of 3 items passed, 1576 s
    PASS  gatesim      24 of 24 items passed, 1856 s
    PASS  mutants      2 of 2 items passed, 1959 s
    PASS  power        3 of 3 items passed, 2086 s
    PASS  ir           2 of 2 items passed, 2196 s
    SIGNOFF PASS pg_head: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Head figure
     - Value
   * - Setup slack at SS
     - +5.1 ps
   * - Hold slack at FF
     - +6.2 ps
   * - Power (bench workload, derived macro Liberty)
     - 37.37 mW
   * - Cells after synthesis
     - 35,847
   * - Wire length
     - 512,826 um
