Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the plan and the requirements
alone. Each row is a failing case that held for the plan, with the fix that the
design carries and the test or run that covers it. Bench runs are named by their
plusargs (see the bench in ``tb/``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A core reset alone during a pending CSR write clears the core half, the host
       gets ERROR, and the stale toggle then performs the write after the reset;
       the retry performs it again. A fabric reset alone lets the core see a toggle
       while the held data changes.
     - high
     - Each bridge half is reset by either domain's reset, of any length,
       synchronized to its own clock, and the fabric half stays held until the
       core half has acknowledged, so both toggles restart at 0. An access while
       either domain is in reset gets ERROR.
     - Bench run ``test=pending_write``: each reset alone during a pending write,
       then the retry, with exactly one effect. ``test=short_core_reset``: core
       reset pulses of 60 ps to 2 ns across the fabric period.
       ``test=reset_orders``: power-on resets in every order and core resets
       alone, at core clocks from 5 ns to 1.35 GHz.
   * - R2
     - A quad inside mesh cell 0 with its east vertices on x = 0x20000 takes
       fraction 0 from the wrong cell, leaving gaps along every internal mesh line.
       x = 0xFFF00 plus a displacement of +0x200 wraps to 0x00100.
     - high
     - The cell comes from the smallest x and y of the quad, fractions are 18 bits
       so the upper edge is exactly 1.0, and warped coordinates are signed 22-bit,
       clipped by the heads.
     - Bench run ``test=mesh_lines``: quads on every internal mesh line and at the
       panel corners with the largest displacements, against the model.
   * - R3
     - A commit crosses the bridge with no fixed relation to the quad stream, so
       quads of one panel are warped with the other panel's mesh.
     - high
     - COMMIT arms the swap and answers at once. The first quad that starts a tile
       at the quad port afterwards carries a swap mark, and the mesh store and each
       head swap just before that quad uses its settings. Writes to pending copies
       while armed get ERROR.
     - Bench run ``test=swap_order``.
   * - R4
     - Bilinear sampling at x in [255, 256) reads column 256, which the bank
       address maps to pixel (0, y+4). Row 128 wraps to row 0.
     - medium
     - A sample outside the tile reads 0 in the gather network.
     - Bench run ``test=tile_edges``: runs at the largest pitch and slope along the
       east and south edges, against the model.
   * - R5
     - A self-test started during traffic hands the macros over with runs and a
       read-modify-write in flight, corrupting frames and blaming a good macro.
     - medium
     - A start is taken only when every head is idle, holding no part of a tile
       (ERROR otherwise), the quad and frame ports stay closed while the test
       runs, a second start is ignored with a busy status, and both buffers are
       marked empty at the end.
     - Bench runs ``test=busy_rules``, ``test=mbist_partial`` (starts while a
       tile is partly received) and ``test=mbist_window`` (starts swept across
       the end of a tile's drawing and its frame).
   * - R6
     - With the filter behind the FIFO, one head's quads fill its FIFO and stop the
       broadcast while the other heads idle, about 8.6 states a cycle.
     - high
     - The filter sits ahead of the FIFO, the interface specification bounds runs
       of one head's quads at 16, and the FIFO holds those plus the broadcast's
       credit.
     - Bench run ``test=workload`` (lane efficiency goal) and ``test=busy_rules``
       (a longer burst is slower and loses nothing).
   * - R7
     - During reset no write can open a configuration register's clock gate, so the
       reset geometry never loads and the trajectory counters stay unknown.
     - medium
     - The clock-gate wrapper ORs the synchronous reset into the enable, and
       registers that drive gate enables are on ungated clocks.
     - The four-state reset simulation (``make check-reset-xcheck``), which passes and fails on an
       AHB-Lite slave with an unreset output (``tests/cases/unreset_output``).
   * - R8
     - At 2.5:1 the head's logic band would be 64 to 74% full, and the macros'
       50 ps hold at 1,344 inputs would take about 6,700 hold buffers.
     - high
     - A head near 2.9:1, narrow pin channels that hold the macro-side logic, band
       density at most 65%, and the macros clocked early by about their hold time.
     - The floorplan check on the placed head (band density 48%, densest 10 um bin
       59%). The routed head of the clean sign-off run (record 015) has 0 of its
       2,320 hold buffers on macro inputs.
   * - R9
     - The kit's macro Liberty charges 1.345 pJ on every clock edge, about 3.76 mW
       a macro against the specification's 0.75 mW.
     - high
     - The setup step derives a run-time Liberty with scaled energy and unchanged
       timing, named by the sign-off configuration. Power figures resting on it are
       estimates.
     - The head's sign-off power check in the clean run (record 015): 24.06 mW of
       macro power (32 x 0.75 mW) in 37.49 mW, an estimate that rests on the derived
       macro Liberty.
   * - R10
     - At about 1.45 W/mm², one feed point a bump at 50 um gives about 2.45% drop
       at the top, over a 2.0% share.
     - medium
     - The split is 0.5% in the head and 2.5% at the top, and each bump is modelled
       as feed points across its pad.
     - The sign-off IR check. In the clean run (record 015) the head reads 0.37%
       against its 0.5% share and the top 2.42% against its 2.5%, from feed points
       across each bump's pad.
   * - R11
     - Heads of 2.5:1 give a 3.4:1 die.
     - medium
     - Heads near 2.9:1 and channels only as wide as scan and power need.
     - The floorplan check: die 912.9 x 310.0 um, aspect 2.95.
   * - R12
     - With M7 kept for the heads' via stacks, the hub's and the north strip's rows
       have no path up to M8.
     - low
     - M7 straps over the hub and the north strip.
     - The sign-off grid check at the top, which passes in the clean run
       (record 015).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - One current window cannot serve both the filter and the rasterizer: with 20
       quads of tile N still queued when tile N+1 arrives, changing the window at
       either point draws some quads with the wrong origin or drops them.
     - high
     - The filter subtracts the window origin, so queued quads are relative to
       their own tile, and the window changes at the filter. The rasterizer holds no
       window.
     - Bench run ``test=swap_order`` (window change with quads of the old tile
       still queued).
   * - S2
     - The south-edge budget of 300 ps leaves about 418 ps from the clock pin to
       the output, which cannot hold the spine, the head's tree and the output path
       if the external clock is taken as ideal.
     - high
     - Port budgets count from the mean clock arrival at the port registers, and
       the hub is clocked with that arrival at each corner. The integration notes
       state it, and the sign-off clock check holds the port registers to the mean.
     - The head's sign-off run gives its clock latency (330 ps at SS, 200 ps at FF).
       The integration notes give the routed block's mean arrival at the port
       registers at SS, TT and FF (733.2, 568.7 and 473.8 ps, record 015), and the
       top's sign-off timing counts the south-edge budgets from it.
   * - S3
     - A commit while the last quad of tile N and all of tile N+1 wait in the
       pipeline swaps after N's ``last``, so tile N+1 uses the settings meant for
       N+2.
     - high
     - The swap mark is set at the quad port on the first quad that starts a tile
       after the COMMIT write, so the commit applies to the first tile that starts
       at the port after it.
     - Bench run ``test=swap_order``.
   * - S4
     - The first commit after reset waits for the end of the first tile, which is
       then warped and filtered with the reset settings.
     - medium
     - A core reset counts as a tile boundary, so a commit before the first quad
       applies to the first tile.
     - Bench run ``test=swap_order`` (commit before the first quad, non-zero mesh
       and a moved window).
