Bridge reset handshake at every core clock, and the top laid out again
======================================================================

Release 1.4's reset handshake between the two halves of the clock-domain bridge
hung the AHB-Lite port after a core reset, or after the power-on reset, once
``core_clk`` ran slower than about 480 MHz. Release 1.5 stated this as
a limit with a required reset order. This record gives the cause, the fix, the
bench runs on the old and the mended RTL, and the sign-off of the top laid out
again from the mended RTL. The head's RTL and layout are unchanged.

Cause
-----

The fabric half catches a core reset straight from ``core_rst_n``, holds itself
(``fabric_held``) and waits for the core half's acknowledgement (``core_ack``).
The core half held itself while its hub reset or ``fabric_held`` was seen,
and cleared the acknowledgement whenever it saw the fabric half let go while
its hub reset was still low. The fabric half lets go about six ``fabric_clk``
edges after ``core_rst_n`` rises, but the hub reset ends only at the eighth
``core_clk`` edge. With a slow core clock the core half therefore saw the
fabric half let go, dropped the acknowledgement, and then waited for a new
acknowledgement that only a new hold of the fabric half could set. Every later
access waited with ``ahb_hreadyout`` low.

Two more weak points were found while reading the handshake. The core half's
hold began only when the hub reset fell, five ``core_clk`` edges after the core
reset entered the trunk, so it could leave a hold started by the fabric half
and then enter its own hub reset with nothing left to acknowledge it. The
fabric half's acknowledgement synchronizer was cleared only by a fabric reset,
so a new hold that began while an acknowledgement from the previous one was
still on its way could let the fabric half go without the core half ever
seeing the new hold.

Fix
---

* The core reset distribution gives ``hub_reset_due``, high from the first
  edge that takes a core reset into the trunk until the hub leaves reset. The
  core half holds on it, so its hold has no gap between the trunk and the hub.
* The core half sets ``core_ack`` only while held and clears it in the cycle in
  which it leaves reset. It leaves only when its own reset is over, the fabric
  half has let go, and the acknowledgement was set in this hold.
* The fabric half clears its acknowledgement synchronizer in the first cycle of
  each hold, so only an acknowledgement sampled during the hold lets it go. The
  crossings check lists ``fabric_held`` as a clear of that synchronizer.

Both halves are therefore held at the moment the fabric half samples the
acknowledgement, and both leave reset after it. At 1.35 GHz the port serves
again at the same edge as before: every case that release 1.5 passed gave the
same service times, as the test prints them to 0.1 ns.

Bench runs
----------

The new bench test ``reset_orders`` (plusargs entry
``+test=core_reset+reset_skid+reset_orders``) runs 126 cases. There are seven
core periods (0.7407, 2.1, 2.42, 3.0, 3.7, 4.81 and 5.0 ns), six kinds of reset
and three phases of ``core_clk`` against ``fabric_clk`` a kind. The power-on
kinds release ``fabric_rst_n`` 2 to 18 ns before ``core_rst_n``, with it, 1 to
24 ns after it, and 50 to 74 ns after it. The core-only kinds pulse
``core_rst_n`` for 60 ps, and for 12 or 30 core cycles. After each reset, ID
must read 0x4D50_0108, a head register must read back what was written, and a
write made before the reset must be gone. An access that gets no answer in 800
``fabric_clk`` cycles fails the case, and the port is brought back for the next
case.

.. list-table::
   :header-rows: 1

   * - Core period (ns)
     - Release 1.5's bridge, failed cases of 18
     - Mended bridge
   * - 0.7407, 2.1, 2.42
     - 0
     - 0
   * - 3.0
     - 9: every power-on with ``fabric_rst_n`` first or at once, every core
       reset of 12 or 30 cycles
     - 0
   * - 3.7
     - 11: as at 3.0 ns, with one of ``fabric_rst_n`` 1 ns after and one 60 ps
       pulse
     - 0
   * - 4.81
     - 13: as at 3.0 ns, with one of ``fabric_rst_n`` 1 ns after and every
       60 ps pulse
     - 0
   * - 5.0
     - 12: as at 3.0 ns, with one of ``fabric_rst_n`` 1 ns after and two 60 ps
       pulses
     - 0

Release 1.5's bridge fails 45 of 126 cases, all of them as hangs with
``ahb_hreadyout`` low, and never with ``fabric_rst_n`` released 50 ns or more
after ``core_rst_n``. A run of eight phases a kind (``+order_phases=8``, 336
cases) adds hangs at 2.42 ns (6 of 48) and none at 2.1 ns. The mended bridge
passes all 126 cases, and all 336. First failure on release 1.5's bridge
(four-state simulator, seed 1)::

    BENCH FAIL at 20846.550 ns (core cycle 12967): case 55, power-on, fabric_rst_n first,
      core_clk at 3.0000 ns and phase 0.083 ns, core_rst_n released 0.031 ns after a core edge
      and 1.114 ns after a fabric edge, fabric_rst_n 2.000 ns before it: ID read 1 unanswered
      for 800 fabric cycles with ahb_hreadyout low
    Reset orders: 45 of 126 cases failed: 45 hung, 0 kept answering ERROR, 0 gave a wrong
      answer or a late ERROR

The suite's other reset tests pass on the mended RTL in the four-state
simulator: ``core_reset`` at 0.74, 2.2 and 5 ns (it hung at 2.2 and 5 ns on
release 1.5's bridge), ``reset_skid``, the fabric reset entry, the entry from
``pending_write`` to ``short_core_reset``, and ``short_core_reset`` at 5 ns.

The sign-off command's bench check runs every plusargs entry in the two-state
simulator. Its runs took 61 s together before this change, over the 40 s that
its help asks for because mutation runs repeat them, and ``reset_orders`` adds
about 3 s. The check passes, so the budget is recorded here and not met.

Layout and sign-off
-------------------

``make layout`` rebuilt both levels from the mended RTL in 13 min on the
flow's 8 threads. The head came out as in release 1.5, with the same figures
and the same GDS, netlist and views to the byte. ``make signoff`` on that
first layout gave SIGNOFF PASS at both levels (head 28 passed, top 29
passed), but the project's flat timing failed::

    flat timing: group core_clk, max slack -10.95 ps at u_head_0/u_packer.select$_SDFFE_PP0P_/D
    flat timing: 3 ends miss
    flat timing: 3 of them from frame_ready[*]
    flat timing: FAIL, max slack -11.0 ps in func mode at SS

The changed netlist had moved the clock tree. ``make cross-partition`` on that
layout and on a clean build of release 1.5's commit d8310de gave the block's
own registers 22 to 25 ps earlier at every corner (786.6 against 811.9 ps at
SS), and the heads' arrivals within 2 ps of release 1.5's. The routed repair
stage balances the two with delay cells of 27 ps at the spine's root, to
within half a cell. It read the offset on the layout tool's extraction as
11.7 ps and moved nothing, while the open extraction that sign-off shares
read 17.3 ps. The port budgets' reference arrival, the mean over the port
registers, moved 24.5 ps earlier with the top's registers. The hold repair
then gave the ``frame_ready`` inputs, which the heads capture, chains of 54.9
ps at FF against 41.8 ps, and flat timing, which launches them from the
heads' own arrival, lost the setup slack.

The stage now reads the offset on the open extraction (``flow/eco.tcl``), and
moved one delay cell to the top's side::

    eco: SS top registers at 786.0 ps, head registers at 803.3 ps on the open extraction
    eco: SS top registers at 811.6 ps, head registers at 803.3 ps on the open extraction

Both levels ran again from the routed repair stage, whose script they share,
and the head came out the same to the byte. The new layout
puts the heads' registers 8.5 and 1.4 ps ahead of the top's at SS and TT and
6.9 ps behind at FF, the ``frame_ready`` chains are 41.2 ps, and flat timing
passes.

``signoff run signoff/miyakodori_pg.toml --record`` then ran on the final
layout from 02:20 to 03:36 beside a CI run, and ``make checks`` after it. The
head's run of the first ``make signoff`` stands, since its GDS, netlist and
views are unchanged::

    PASS  mutants      2 of 2 items passed, 2615 s
    PASS  drc          3 of 3 items passed, 4559 s
    figures: ... synth_cells=48042 die_area_um2=2.8238e+05 cell_area_um2=10164 wire_length_um=8.3478e+05
             power_mw=306.94 period_ns=0.7407 setup_slack_ns=0 hold_slack_ns=0.005282 ...
    SIGNOFF PASS miyakodori_pg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat timing: PASS, max slack -0.0 ps in func mode at SS
    flat timing: PASS, max slack 1402.9 ps in shift mode at SS
    flat timing: PASS, min slack 5.3 ps in func mode at FF
    flat timing: PASS, min slack 5.3 ps in shift mode at FF

.. list-table::
   :header-rows: 1

   * - Top
     - Release 1.5 (record 027)
     - First layout
     - Final layout
   * - Setup at SS, func (TT, FF)
     - 0.0 ps (lockup latches)
     - 0.0 ps (+15.4, +78.6 ps)
     - 0.0 ps (+16.9, +79.0 ps)
   * - Setup at SS, shift
     - +1,480 ps
     - +1,458 ps
     - +1,484 ps
   * - Hold at FF, both modes (SS, TT)
     - +6.07 ps
     - +5.77 ps (+16.0, +11.0 ps)
     - +5.28 ps (+15.7, +9.3 ps)
   * - Flat timing
     - met; hold +6.0 ps
     - setup -11.0 ps on ``frame_ready``
     - met; hold +5.3 ps
   * - Cells, sign-off's count (synthesis)
     - 47,967 (47,975)
     - 48,042 (48,050)
     - 48,042 (48,050)
   * - Cell area
     - 10,109 um²
     - 10,164 um²
     - 10,164 um²
   * - Hold buffers (flow)
     - 2,247
     - 3,087
     - 3,094
   * - Wire length
     - 818,473 um
     - 834,755 um
     - 834,779 um
   * - Power, with the eight heads
     - 307.11 mW
     - 306.94 mW
     - 306.94 mW
   * - Static drop, VSS and VDD
     - 1.82% and 1.50%
     - 2.35% and 1.50%
     - 2.35% and 1.50%
   * - SLVT share, chip (head)
     - 9.74% (10.86%)
     - 9.92% (10.86%)
     - 9.92% (10.86%)
   * - Hub arrival of the port budgets, SS, TT, FF
     - 758.6, 592.6, 496.2 ps
     - 734.1, 569.9, 475.2 ps
     - 757.9, 587.4, 489.0 ps
   * - Heads after the top's registers, SS, TT, FF
     - -6.7, -4.7, +1.4 ps
     - +17.3, +17.6, +21.9 ps
     - -8.5, -1.4, +6.9 ps
   * - Mutants, all (control)
     - 100% (100%)
     - 96.7% (100%)
     - 100% (100%)
   * - Die; latency, states a cycle
     - 911.034 x 309.96 um; 8, 8.000
     - the same
     - the same

The CI rehearsal, ``.ci/run`` with an empty ``HOME`` in a fresh clone of
commit 9d3fc90 (the final design, before its documents), ran from 02:20 to
04:05 (105 min) beside the top's sign-off and passed ("ci: every step
passed"). It rebuilt both layouts and checked the hand-off on them::

    handoff sdc: PASS, 6968 figures in 8 comparisons within 0.5 ps, largest port difference 0.000 ps
    block lef: PASS, 557 signal pins match the routed DEF in name, layer and rectangle
    top views: PASS, 533 ports both ways: 239 checks within 2 ps of the flat timing, 819 named with
      their reason (model within 2 ps of the block's own timing), 6 within the bounds of
      tests/cases/top_views/named_ports.txt, 2 with no path

The hold buffers did not come back with the balance. ``make hold-trace`` on
the final layout and on release 1.5's build puts the extra buffers mainly on
the copy from the pending to the active mesh. Before repair, 281 of its ends
lay below the 6 ps margin at FF on the global routes, against 70 in release
1.5, short by 1.5 ps on average, and the repaired layout carries 779 buffers
there against 181. The warp's stage-to-stage groups hold 1,442 against 1,193.
The skew of the mesh copy at its split is 11.5 against 10.4 ps, so about one
picosecond moved some 200 ends across the margin, and the repair's habit of
aiming past it (open since record 024) turned each into a chain.

The worst static drop on VSS, 2.35% in both layouts, lies at
``clkbuf_10_2__f_clock_spine_hub`` (424.4, 259.2 um), a buffer of the hub's
clock tree; where the drop concentrates around it was not traced. It is
within the top's 2.5% share and above the 2.25% that the floorplan aims at.

The top's mutant draw changes with the RTL. On the first layout one mutant
survived: bit 1 of ``run_tag``'s reset value in head 6's trajectory
generator inverted. On the final layout, with the same RTL and draw, the
sign-off command proved the same mutant equivalent, and the draw passed 30 of
30. The tag travels beside the run's valid flag through the gather network,
the lanes and the packer, which takes it into ``latency`` and the latency
assertion only with that flag, and ``run_tag`` is written in the cycle that
sets ``run_valid``. Why the first run did not prove it was not looked into.

Not checked
-----------

* The release run, one ``make release`` from a clean clone under the release
  bars, was not made on this layout.
* The layout was not tried again to bring the hold buffers or the static
  drop back to release 1.5's figures, because neither fails a limit.
* The sign-off bench runs take about 94 s together, over the 40 s that the
  sign-off command asks for.
* The hold trace and the arrivals of release 1.5 come from a rebuild of its
  commit on this machine, whose top repeated its 2,247 hold buffers and its
  recorded arrivals.
