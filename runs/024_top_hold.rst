Hold repair of the top, traced to its cause
==========================================

The routed top of release 1.2 (record 023) carried 15,417 hold buffers in
71,318 standard cells. Record 012 left open why the repair padded the warp and
the quad input about twice as far as the extracted layout asks. This record
traces every group of hold paths through its clock paths and through the
repair, and changes the clock tree and the repair at the causes it found. The
top now carries 2,351 hold buffers, and sign-off's slack check passes in both
modes at every corner.

Method
------

``make hold-trace`` runs ``scripts/hold_trace.tcl`` in one session a corner.
It maps every register to the clock gate above it and sorts hold paths into
groups by the unit and gate at each end. On a repaired layout each chain of
hold buffers is judged by the worst path through its first buffer. Before
repair every end below the flow's 6 ps hold margin is judged, once on the
global-route estimates that the repair stage sees and once on the same tree
routed in detail without any repair. For each path it reads the launch and
capture clock paths from the full report, finds the last pin both pass (the
split), and gives the nominal delay below the split on each side, their
difference (skew, capture minus launch) and the OCV that the 5% derates put
on them (5% of both sides together). Routed layouts are timed on the open
extraction described under Fix, whose slacks sign-off's matched.

The figures of release 1.2 below come from the same script on the build of
commit 8ef0104 (record 023), with ``flow/open_extraction.tcl`` run on its
routed DEF. All figures are at FF and in ps unless a row says otherwise.

Trace of release 1.2
--------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Ends below margin, estimates / extracted
     - Mean shortfall, estimates / extracted
     - Hold buffers (chains)
     - Chain delay
     - Slack kept, FF / SS
   * - Warp stage 3 to stage 4
     - 152 / 153
     - 1.9 / 2.0
     - 996 (837)
     - 14.1
     - 24.9 / 59.2
   * - Warp's other stages
     - 1,300 / 1,378
     - 21.9 / 23.0
     - 7,564 (2,244)
     - 39.3
     - 33.0 / 88.3
   * - Mesh store pending to active
     - 642 / 612
     - 4.3 / 4.0
     - 2,950 (1,992)
     - 16.6
     - 24.3 / 64.7
   * - ``quad_*`` into the quad input
     - 162 / 162
     - 81.4 / 84.0
     - 1,277 (162)
     - 108.1
     - 28.6 / 90.0
   * - Quad input internal, and into the warp
     - 273 / 276
     - 16.0 / 16.6
     - 1,351 (388)
     - 42.5
     - 39.0 / 97.2
   * - Across the heads' edges
     - 18 / 26
     - 15.0 / 15.5
     - 242 (75)
     - 42.1
     - 44.7 / 119.7
   * - CSR hub
     - 3 / 2
     - 1.2 / 2.1
     - 38 (30)
     - 15.4
     - 26.1 / 70.7
   * - Scan
     - 177 / 188
     - 8.1 / 8.9
     - 920 (707)
     - 18.6
     - 24.7 / 60.5

Three findings answer record 012's question.

The estimates were not the cause. On the global routes the repair saw nearly
the ends and shortfalls that the layout routed without repair shows once
extracted, within 3 ps a group. The tree stage's estimates from the extraction
rules (record 012) hold.

The repair padded past the margin. It reported 2,709 ends with hold
violations at the global routes, close to the 2,742 that its estimates put
below the margin at FF, and it built about twice the delay that they lacked.
The warp's other stages lacked 23 ps on average and took chains of 39 ps. In
the mesh store 612 ends lay 4 ps short before repair, and the repaired layout
holds 1,992 chains there of 16.6 ps each. The repair stage's own estimates
after repair give the same chain delays as extraction (56.0 against 56.2 ps
from stage 7 into stage 8), so the excess was what the repair aimed for, not
an error of its estimates. Its option that keeps nothing in hand at ends that
meet the margin took the count at the global routes from 12,552 to 8,243 (see
Tries). At SS, where no group binds, the chains keep 60 to 120 ps.

The need itself came from where the clock paths part. The warp gates each
stage, and the tree builder hung each gate wherever its registers lay. Where
consecutive stages' gates sat on opposite halves of the hub's tree, launch and
capture parted at the hub tap's first buffer, and each side kept 290 to 320 ps
of its own path:

.. list-table::
   :header-rows: 1

   * - Pair (layout routed without repair)
     - Ends below margin
     - Split
     - Launch / capture below the split
     - Skew
     - OCV
   * - Warp stage 1 to stage 2
     - 390
     - ``clock_spine_hub_buffer/Y``
     - 287 / 320
     - 32.4
     - 30.3
   * - Warp stage 7 to stage 8
     - 354
     - ``clock_spine_hub_buffer/Y``
     - 291 / 321
     - 29.1
     - 30.6
   * - Skid buffer to warp stage 0
     - 164
     - ``clock_spine_hub_buffer/Y``
     - 293 / 315
     - 21.8
     - 30.4
   * - Warp stage 3 to stage 4
     - 153
     - ``clkbuf_8_4_0_clock_spine_hub/Y``
     - 121 / 127
     - 6.1
     - 12.4
   * - Warp stage 2 to stage 3
     - 147
     - ``clkbuf_leaf_9_clock_spine_hub/Y``
     - 80 / 90
     - 9.3
     - 8.5

Stage pairs whose gates shared a low branch kept 4 to 5 ps of slack before
repair and needed almost nothing. A path from stage 1 into stage 2, from the
trace's report (times at FF, early launch and late capture)::

      12.5  179.3 ^ clock_spine_hub_buffer/Y (BUFx16f_ASAP7_75t_L)
      31.0  210.3 ^ clkbuf_2_2_0_clock_spine_hub/Y (BUFx3_ASAP7_75t_L)
      18.1  300.2 ^ u_warp.g_gate[1].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
       1.6  452.3 ^ u_warp.nodes2[0][0][20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    ...
      14.0  204.3 ^ clock_spine_hub_buffer/Y (BUFx16f_ASAP7_75t_L)
      43.8  248.1 ^ clkbuf_2_1_0_clock_spine_hub/Y (BUFx4_ASAP7_75t_L)
      20.1  470.2 ^ u_warp.g_gate[2].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
       0.8  540.4 ^ u_warp.base3[1][0][4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       8.0  548.4   clock uncertainty
     -25.1  523.3   clock reconvergence pessimism

The quad input's ``quad_*`` ports count their 0 ps minimum delay from the
mean-arrival register of the port budgets, and a port's reference clock path
gets no common-path credit. Its OCV of 18.6 ps and the port registers' 12 ps
behind the reference left each of the 160 bits 84 ps short, and the repair
gave each 108 ps.

Fix
---

**The clock gates on one branch** (``flow/top_clock_tree.tcl``). Before the
tree is built, the 94 clock gates of the top are put behind one BUFx16f at
their centroid, so the tree builder gives them a branch of their own below the
hub tap. Judged at the tree on the placement estimates, the ends that missed
hold fell from 1,612 to 850, and their summed shortfall below the margin from
about 47,900 to 16,400 ps. The pairs that parted at the hub tap now part at the leaf that
feeds the gates' branch. Their OCV falls from about 30 ps to 22 to 23 ps,
and the skew of stage 1 into stage 2 from 32.4 to 7.1 ps. On the ``quad_*``
ports the port registers now lie level with the reference, which takes their
shortfall from 84 to 52 ps.

**Hold repair pads only the ends that miss** (``tools/hooks/hold_repair.tcl``,
settings ``hold_pad_missed_only`` and ``hold_delay_cells``). The repair at the
global routes and the routed repair now leave ends above the margin alone, and
the repair at the global routes may use the kit's delay cells (HB1 to HB4 in
LVT), which the tree and setup repair still leave alone. The flow's margin is
unchanged at 6 ps.

**The last repair on the open extraction** (``flow/hold_eco.tcl``, stage
``11_hold_eco``). With the chains no longer padded, the first sign-off run of
the new layout (``--only slack,clocks,electrical``) failed hold at FF at 11
ends, by up to 6.7 ps, from ``u_head_1/csr_rdata`` into the CSR hub, where the
flow's own timing read at least +5.5 ps. Timed on sign-off's parasitics, the
layout tool read the same ends as missing, so the difference lay in
extraction. Against OpenROAD's extraction with the platform's rules and via
values, the layout tool's own gave the spine's nets to the heads and to the
hub tap 11 and 13% less capacitance, and its hold slacks differed by up to
23 ps on single paths of the broadcast, the CSR hub and the heads' edges,
about 1 ps on average. The new stage writes the
routed top as DEF, extracts it with ``flow/open_extraction.tcl``, repairs
setup and then hold on those parasitics, and routes only the nets of new,
resized or moved cells. The top's final parasitics come from the same
extraction. In the final build::

    eco: open extraction, before setup worst slack -6.4 ps, tns -15.8 ps; hold worst slack 0.6 ps, tns 0.0 ps
    eco: open extraction, after setup worst slack -0.0 ps, tns 0.0 ps; hold worst slack 6.1 ps, tns 0.0 ps
    final: 2351 hold buffers, 19 of them on macro inputs
    final: setup worst slack -0.0 ps, tns 0.0 ps; hold worst slack 6.1 ps, tns 0.0 ps

Tries
-----

Each try was judged at the tree or at the global routes before routing, unless
the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Try
     - Judged at
     - Result
     - Kept
   * - Hold repair as released, on release 1.2's tree
     - global routes
     - 12,552 hold buffers, at the repair's buffer limit
     - 
   * - ``-hold_beyond 0``, with and without the next row
     - global routes
     - no change
     - no
   * - Pad only ends that miss the margin
     - global routes
     - 8,243
     - yes
   * - Same, with the LVT delay cells
     - global routes
     - 4,213
     - yes
   * - Same, with the delay cells of every flavour and the weak buffers
     - global routes
     - 3,772, with SLVT and RVT cells that the flow keeps out elsewhere
     - no
   * - Only the warp's and the quad input's 12 gates on one branch
     - tree
     - the warp gained as much as with all 94, the mesh store's pending to
       active lost (358 ends missing hold, 66 before)
     - no
   * - All 94 gates on one branch
     - tree
     - 850 ends missing hold, 1,612 before
     - yes
   * - Both kept changes, routed
     - sign-off slack
     - 2,967 hold buffers, hold missed at FF by 6.7 ps at 11 ends
     - 
   * - Platform via values on the cut layers before the layout tool's
       extraction
     - final layout
     - identical layout and slacks, since that extraction already counts them
     - no
   * - The layout tool's extraction with ``-cc_model 10 -context_depth 5``,
       ``-cc_model 20`` or ``-context_depth 10``, and four delay calculators
     - one path at FF
     - no change on that path
     - no
   * - Last repair of hold on the open extraction
     - sign-off slack
     - 3,168 hold buffers, slack check passed
     - yes
   * - Delay cells HB1 only, or HB1 and HB2
     - global routes
     - 4,443 and 3,276 buffers against 2,022, with the same slack kept
     - no
   * - Hold margin 0 at the global routes, 6 ps at the routed repair
     - routed layout
     - 2,193 hold buffers, each group's kept slack 0.2 to 3.3 ps lower
     - no

The last try was not kept because its gain was small against the time it
would have taken to sign off the layout again.

Result
------

The final build is that of the grid of record 025 with every change above.
The same figures, group by group, at FF and at SS:

.. list-table::
   :header-rows: 1

   * - Group
     - Hold buffers, before / after
     - Slack kept at FF, before / after
     - Slack kept at SS, before / after
   * - Warp stage 3 to stage 4
     - 996 / 139
     - 24.9 / 16.4
     - 59.2 / 37.0
   * - Warp's other stages
     - 7,564 / 1,120
     - 33.0 / 20.3
     - 88.3 / 61.2
   * - Mesh store pending to active
     - 2,950 / 198
     - 24.3 / 17.8
     - 64.7 / 44.2
   * - ``quad_*`` into the quad input
     - 1,277 / 443
     - 28.6 / 23.8
     - 90.0 / 41.1
   * - Quad input internal, and into the warp
     - 1,351 / 263
     - 39.0 / 19.7
     - 97.2 / 81.6
   * - Across the heads' edges
     - 242 / 25
     - 44.7 / 17.4
     - 119.7 / 63.2
   * - CSR hub
     - 38 / 2
     - 26.1 / 23.3
     - 70.7 / 78.2
   * - Scan
     - 920 / 160
     - 24.7 / 20.6
     - 60.5 / 61.3
   * - Other
     - 79 / 1
     - 25.3 / 15.9
     - 60.6 / 42.9

.. list-table::
   :header-rows: 1

   * - Top, routed
     - Release 1.2
     - This build
   * - Hold buffers
     - 15,417
     - 2,351
   * - Standard cells, without taps, fill and decaps
     - 71,318
     - 58,208
   * - Register clock arrival at SS, mean (spread)
     - 821.1 (27.2)
     - 820.7 (38.8)
   * - Register clock arrival at FF, mean (spread)
     - 536.7 (34.4)
     - 526.7 (37.1)
   * - Cell area, sign-off's count (um²)
     - 11,207
     - 10,118
   * - Wire length (um)
     - 837,816
     - 823,434
   * - Power, bench workload, with the eight heads (mW)
     - 308.84
     - 308.66
   * - Static drop, VDD and VSS
     - 2.33% and 2.42%
     - 1.61% and 1.93%
   * - Hold slack at FF, sign-off
     - +6.6 ps
     - +6.1 ps

Arrivals are late arrivals at the 13,964 register clock pins on the open
extraction, and the spread is the latest less the earliest. The cell area,
wire length, power, drop and slack are sign-off's: release 1.2's as committed
in ``runs/signoff.csv`` and repeated by its release run (record 023), and this
build's from the run below. The eight heads take 299.9 mW of the power, so the
top's own share fell by about 0.2 mW, 2%. Where in the top the power went was
not broken down.

Sign-off
--------

``signoff run signoff/miyakodori_pg.toml --record -j 10`` ran on this build
from 19:05 to 20:01 and wrote the top's figures into ``runs/signoff.csv``. The
head's layout is unchanged, so its sign-off was not run again::

    PASS  slack        45 of 45 items passed, 524 s
    PASS  clocks       16 of 16 items passed, 1150 s
    PASS  ir           2 of 2 items passed, 1484 s
    PASS  mutants      2 of 2 items passed, 2471 s
    PASS  drc          3 of 3 items passed, 3256 s
    figures: ... cell_area_um2=10118 wire_length_um=8.2343e+05 power_mw=308.66 period_ns=0.7407 setup_slack_ns=0 hold_slack_ns=0.006053 ...
    SIGNOFF PASS miyakodori_pg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack (ps)
     - Hold slack (ps)
   * - Functional, SS
     - 0.0 (the lockup latches' half-cycle paths)
     - +10.7
   * - Functional, TT
     - +58.7
     - +9.0
   * - Functional, FF
     - +107.2
     - +6.1
   * - Shift, SS
     - +1,531.9
     - +10.7
   * - Shift, TT
     - +1,837.7
     - +9.0
   * - Shift, FF
     - +2,016.3
     - +6.1

The project's checks and flat timing passed on the same build (flat hold
+6.1 ps at FF, setup met in both modes), and so did ``make handoff``,
``make check-handoff-sdc`` (largest port difference 0.000 ps),
``make check-top-views`` and ``make check-top-lef``. The block's LEF is
unchanged, since its supply pins stay on the M9 straps.

What is not met or not checked
------------------------------

- The chains keep 16 to 24 ps of slack at FF on average where the margin is
  6 ps, less than the 24 to 45 ps before but still two to four times the
  margin. Most chains are now one cell. The repair still aims past the margin
  on the ends that miss it: with only the smallest delay cells it kept the
  same slack, and with a margin of 0 at the global routes it kept 0.2 to
  3.3 ps less. That try was not kept.
- The spread of the top's register clock arrivals grew from 27 to 39 ps at SS
  with the gates' own branch. Setup is met at sign-off.
- The layout tool's extraction still serves every stage but the last. Why it
  reads less coupling than OpenROAD's on the long clock nets was not traced.
- The head was not changed, and its layout rebuilds byte for byte.
