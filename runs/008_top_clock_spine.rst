Top clock spine, routed-layout repair and port buffers
=====================================================

The stock tree builder had taken the core clock from the west port to the heads
and the top's own registers as one tree of 20 levels. It put the top's registers
about 800 ps behind the port and took about 25,000 hold buffers, and the routed
top read -51.5 ps of setup, -36.2 ns of TNS and -27.8 ps of hold at the end of
the flow (record 006).

The clock now runs from the west port along the north strip's top row to a root
beside the hub, on five BUFx16f repeaters no more than 110 um apart. From the
root, a branch of equal halves reaches every head's clock pin through the same
count of buffers and the same length of wire, with a BUFx12f above each pin. A
tap beside it feeds the top's own registers, whose tree the tree builder builds.
Delay cells at the root then put the side that comes early level with the other.
The heads' register arrival is taken as the arrival at each head's pin plus the
insertion delay of the head's slow view.

.. list-table::
   :header-rows: 1

   * - Clock-tree stage, slow corner
     - Top registers (ps)
     - Head registers (ps)
     - Spread over the eight heads (ps)
   * - Stock tree (record 006)
     - 825.9
     - 827.9 to 833.8
     - 5.9 (27.4 at FF)
   * - Spine
     - 916.0
     - 915.3 to 918.5
     - 3.2 (2.7 at FF)

The figures of the clock-tree stage are on estimated wires. On the extracted
layout both sides came about 110 ps earlier. So the spine is balanced again on
the extracted wires before the routed repair, and that extraction is written
out and read back for each corner, since only that annotates the spine's long
runs. Sign-off counts the port budgets from the registers' late arrival, so both
balances compare late arrivals.

Routed-layout repair
--------------------

A new stage repairs setup, hold and limits on the routed layout, with extraction
after each round and the rounds that lose slack taken back. A second stage reads
the shift-mode constraints: the first sign-off run of the routed top (slack only)
missed removal in shift mode by 71 ps at SS on the paths from ``core_rst_n``
into its synchronizer, which the functional constraints leave unchecked. That
stage puts delay cells ahead of the synchronizers' reset pins until removal holds
(four, then one, in the last run). A general hold repair in shift mode was tried
first and padded ``frame_ready`` into the heads with seven buffers, past its
functional setup, so it was dropped.

The head's flow gained from the repair stage as well: -3.0 ps of setup before it
and +3.7 ps after.

Hold buffers
------------

With the spine, the clock-tree stage still repaired hold on its estimates, and
the paths from the heads' ``csr_ack`` into the hub took up to 18 hold buffers.
The extracted layout timed them with 171.6 ps of hold to spare at FF, and setup
then missed by 133 ps on them. Hold is now repaired from the global routes on,
keeping 10 ps of setup slack.

.. list-table::
   :header-rows: 1

   * - Routed top, flow's final timing
     - Setup at SS (ps)
     - TNS (ns)
     - Hold at FF (ps)
     - Hold buffers
   * - Stock tree (record 006)
     - -51.5
     - -36.2
     - -27.8
     - about 25,000
   * - Spine, repair stage, balance on mean arrival
     - -56.4
     - -0.40
     - +9.0
     - 28,857
   * - Balance on late arrival, hold repaired at the tree stage
     - -152.2
     - -6.96
     - +9.6
     - 22,827
   * - Hold repaired from the global routes on
     - -15.6
     - -0.10
     - -14.9
     - 17,946

Clock gates
-----------

The tree builder hangs the warp's stage gates and some of the mesh store's gates
370 to 450 ps before their registers and pads the branches below them. Their
enables, which come from registers at the full latency, then have about 300 ps
for the gating check, and those paths led the flow's misses until the last run.
Two tries on the clock-tree stage alone did not change that, and neither was
kept: a copy of each gate for every 48 of its registers, placed among them
(setup -128.1 ps at the stage, against -80.3 ps without), and those copies with
their own small trees built first (-121.1 ps).

Port buffers
------------

The rows of the south margin now run under the heads, and the 280 ``frame_*``
ports get buffers there. The heads are moved onto the routing tracks at the
floorplan, before the rows are cut, so that the rows keep clear of them.

Sign-off and flat timing of the last layout
-------------------------------------------

A sign-off run of the routed top with ``--only slack,clocks,electrical``
(23.7 minutes) passed clocks and electrical, which closed their rows. Slack
failed only on ``frame_ready`` into the heads, in both modes, and on removal at
the core reset synchronizer in shift mode by 1 ps at FF, after which the delay
cells aim at 20 ps of removal slack.

::

    fail setup/func/SS: -0.004089 ns (at least 0), frame_ready[7] to u_head_7/frame_ready; 4 of 30533 endpoints miss
    fail hold/func/FF: -0.028903 ns (at least 0), frame_ready[4] to u_head_4/frame_ready; 8 of 30531 endpoints miss
    fail removal/shift/FF: -0.000951 ns (at least 0), core_rst_n to u_core_reset_sync.stage_1$_DFF_PN0_/RESETN; 3 of 6 endpoints miss

On ``frame_ready`` the specification's budgets leave a window of 50 ps: 300 ps
outside the top and 350 ps inside the head, in a 740.7 ps cycle. The top's
input buffer takes about 17 ps of it, and on-chip variation takes the rest and
more, because the reference register on the hub's tree and each head's
registers share the clock only up to the spine's root. The heads' branches are
mostly wire and the hub's tree mostly cells, so a balance at SS leaves the heads
about 50 ps late at FF, where hold fails. Setup and hold together miss by 33 ps
at sign-off, so no balance of the spine can mend both. The item stays open in
``signoff/pending``.

Flat timing of the top with the eight routed heads (``make flat-timing``, SS and
FF in sessions of their own) first reported -92.6 ps of setup on the scan
segments from each head's lockup latch into the next head. The top's
constraints cut those segments at the heads' scan inputs, which are hierarchical
pins in the flat netlist, so the flat script now restates the cut through them.
It then reads -19.0 ps of setup at SS and -9.3 ps of hold at FF, both on
``frame_ready`` into the heads. Inside ``u_head_0`` it reads -15.9 ps of setup
on ``u_trajectory`` (from ``next_y`` to ``run_top``), which the head's own
sign-off run times at +5.1 ps or better. That gap was not traced.
