CI from a clean clone, and the sign-off runs of both levels
===========================================================

``bash .ci/run`` ran in a fresh clone beside a copy of the locked limits, with an
empty ``HOME``. It passed in about 34 minutes: the function checks of both
levels beside the flow, then the flow gates, the early checks, the project's
own checks and the equivalence proofs.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Setup and the withdrawn-macro case
     - setup stops on ``fakeram_256x64``, naming the case's line
   * - Head: lock, design, bench, coverage, mutants
     - pass; mutants in 257 s
   * - Top: lock, design, bench, coverage, mutants
     - pass; mutants in 1,296 s
   * - Flow gates
     - no router violation, unrouted net or unconnected supply pin at either
       level; the slack misses of both levels are listed
   * - Early checks on the placed levels
     - lock, placement, exceptions, constrained and sdc pass at both levels
   * - SLVT share
     - head 11.67% of standard cells
   * - Equivalence of the routed netlists
     - both levels proved; both changed-gate cases fail as they must

The first attempt stopped at once: with both halves of CI under one parallel
make, the project's checks started before the layout that they read existed.
The physical half now runs in order.

The head's full sign-off run (record 005) took 37.5 minutes. The top's full run
used the routed top and the routed head's views. Its first items showed two
faults that the flow cannot see: the raw fabric reset reached 149 fabric-domain
registers through the asynchronously cleared last stage of its synchronizer,
and ``ahb_htrans[0]`` is read by nothing. One register now follows the fabric
reset synchronizer, as the core reset's distribution already did, and the unread
bit is listed with its reason.

The routed top was also timed again on its own parasitics after the scan-segment
exception was rewritten through the heads' scan outputs.

.. list-table::
   :header-rows: 1

   * - Routed top
     - Setup at SS (ps)
     - TNS (ns)
     - Hold at FF (ps)
   * - Exception written from the scan output pins
     - -122.6
     - -4.85
     - -15.2
   * - Exception written through them
     - -42.0
     - -2.82
     - -15.2

The worst remaining setup paths run from head 5's answer registers into the
hub's register stage (-42.0 ps) and through the warp's carry-save stages
(-33.8 ps). Both follow from the top's clock tree, which puts its own registers
about 800 ps behind the clock port. The worst hold paths are ``frame_ready``
into the heads (-15.2 ps).

The top's full sign-off run did not finish. The kernel's out-of-memory killer
stopped it after the checks above, while a CI run and other sign-off runs shared
the machine. It needs a run with the machine to itself; the top's rows in
``signoff/pending`` say which checks have not run on the routed top.

Two later clean CI runs placed the top at -73.6 ps, on the path from the top's
lockup latch into head 0's scan input, and then at 0.0 ps once every scan
segment into the heads was cut in functional mode. The routed top's final timing
moved between -42 ps and -152 ps of setup and between -15 ps and -29 ps of hold
from run to run, with the warp's cell select worst in one of them, which shows
how little margin the stock clock tree leaves.

.. list-table::
   :header-rows: 1

   * - Clean CI run
     - Top placed (ps)
     - Top routed, setup / hold (ps)
     - Head routed, setup / hold (ps)
   * - Fabric reset register added
     - -73.6
     - -152.4 / -28.6
     - -2.0 / +7.6
   * - Every scan segment into the heads cut
     - 0.0
     - -51.5 / -27.8
     - -2.0 / +7.6

The last clean CI run then stopped in the equivalence test of the top: its bad
netlist, with the first two-input AND made an OR, was still unsettled after 17
minutes (the same gate had taken one minute on the netlist before the fabric
reset register). Both bad netlists now turn every two-input AND into an OR. On
that run's netlists the top's failed in 2 minutes 21 seconds and the head's in 2
minutes 58 seconds, as the tests require; every other step of that run had
passed.
