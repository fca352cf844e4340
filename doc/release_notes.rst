Release notes
=============

Release 1.6
-----------

Release 1.6 mends the reset handshake of the clock-domain bridge, so that the
AHB-Lite port serves again after any reset of either domain, in any order and
at any core clock from 200 MHz to 1.35 GHz, and lays out the top again from
the mended RTL, with its clock spine balanced on the extraction that sign-off
reads. The head's RTL and layout are those of release 1.5. The reset order
that release 1.5 asked for at a slow core clock is no longer needed. Every
figure below comes from ``make signoff`` on the new layout (record 031). The
release run (record 032), one ``make release`` from a clean clone of commit
3478927 with an empty ``build/``, gives SIGNOFF PASS at both levels under the
release bars with every recorded figure repeated, and the project's checks and
flat timing pass in it; CI from another clean clone of that commit passed with
the same hand-off checksums.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Record
   * - The core half of the bridge holds without a break from the first edge
       of a core reset in the reset trunk until the hub leaves reset, sets its
       acknowledgement only while held and keeps it until it leaves reset.
       The fabric half counts only an acknowledgement sampled during its own
       hold. Release 1.5's bridge hung the port after a core reset, or after
       a power-on reset with ``fabric_rst_n`` released first, with
       ``core_clk`` slower than about 480 MHz.
     - ``rtl/top/pg_bridge_core.sv``, ``rtl/top/pg_bridge_fabric.sv``,
       ``rtl/top/pg_core_reset.sv``, ``rtl/top/miyakodori_pg.sv``,
       ``signoff/miyakodori_pg.toml`` (crossings)
     - 031
   * - Bench test ``reset_orders``: power-on resets in every order and core
       resets alone, from 60 ps, at core periods from 0.74 to 5 ns, 126 cases.
       Release 1.5's bridge hangs in 45 of them.
     - ``tb/``, ``design.json``
     - 031
   * - The limit on a slow core clock and the reset order that it required
       are gone.
     - Interface specification, Clocks and resets; integration notes, Clocks
     - 031
   * - The routed repair stage balances the top's clock spine on the open
       extraction that sign-off shares. On the layout tool's own extraction it
       had left the heads' registers 17.3 ps behind the top's at SS, and flat
       timing missed setup by 11.0 ps on ``frame_ready``.
     - ``flow/eco.tcl``, ``flow/flow.mk``
     - 031

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Release 1.5
     - Release 1.6
   * - Sign-off
     - SIGNOFF PASS at both levels
     - under the release bars: head 29 checks, top 30 checks, both modes
     - under the release bars: head 29 checks, top 30 checks, both modes
       (release run of commit 3478927)
   * - Setup slack at SS, 740.7 ps with 22.2 ps uncertainty and 5% OCV
     - 0 ps or more
     - head +10.5 ps, top 0.0 ps (lockup latches), flat timing met
     - head +10.5 ps, top 0.0 ps (lockup latches), flat timing met
   * - Hold slack at FF, 8 ps uncertainty
     - 0 ps or more
     - head +6.1 ps, top +6.1 ps in both modes, flat +6.0 ps
     - head +6.1 ps, top +5.3 ps in both modes, flat +5.3 ps
   * - Cells by synthesis (sign-off's count)
     - head 36,000 planned, top 48,059
     - head 36,672 (36,640), top 47,975 (47,967)
     - head 36,672 (36,640), top 48,050 (48,042)
   * - Top's hold buffers
     - fewer than 5,000
     - 2,247
     - 3,094
   * - SLVT share of standard cells
     - at most 28%
     - head 10.86%, chip 9.74% on the final layouts
     - head 10.86%, chip 9.92% on the final layouts
   * - Static IR drop
     - head 0.5%, top 2.5%
     - head 0.43% (VSS) and 0.41% (VDD), top 1.82% (VSS) and 1.50% (VDD)
     - head 0.43% (VSS) and 0.41% (VDD), top 2.35% (VSS) and 1.50% (VDD)
   * - Power, bench workload, derived macro Liberty
     -
     - head 37.29 mW, top 307.11 mW
     - head 37.29 mW, top 306.94 mW
   * - Outline of the top
     - at most 286,000 um²
     - 911.034 x 309.96 um, 282,384 um²
     - 911.034 x 309.96 um, 282,384 um²
   * - Latency and throughput
     - at most 8 cycles, at least 8.0 states a cycle
     - 8, 8.000
     - 8, 8.000
   * - Hub clock arrival of the port budgets at SS, TT and FF
     -
     - 758.6, 592.6, 496.2 ps
     - 757.9, 587.4, 489.0 ps
   * - Mutants caught, sign-off's draw (control)
     - 85% (70%)
     - head 96.7% (100%), top 100% (100%)
     - head 96.7% (100%), top 100% (100%)

The new top layout differs from release 1.5's in its clock tree, which the
changed netlist moved. The hold repair padded 777 ends from the pending to the
active mesh copy, where release 1.5's layout needed 174, and the top's hold
buffers rose from 2,247 to 3,094. The top's worst static drop on VSS rose from
1.82% to 2.35%, at a buffer of the hub's clock tree, within the top's 2.5%
share but above the 2.25% that the floorplan aims at. Where the drop
concentrates was not traced further (record 031).

What integration sees
~~~~~~~~~~~~~~~~~~~~~

* The AHB-Lite port serves again after any reset, in any order, at any
  ``core_clk`` from 200 MHz to 1.35 GHz. Release 1.5's required reset order
  at a slow core clock is gone. At 1.35 GHz every service time is as in
  release 1.5.
* The hub's clock arrival that the south-edge budgets count from is 757.9,
  587.4 and 489.0 ps at SS, TT and FF, within 7.2 ps of release 1.5's
  (integration notes, Clocks).
* The outline, the pins and their order are unchanged; the block's LEF and
  views are written again from the new layout.

Open items
~~~~~~~~~~

* The head's mutant draw leaves one survivor, ``u_raster.g_gate[10]``'s clock
  gate held open, which changes no register's value; the equivalence
  arguments for the surviving mutants are not proved (records 020 and 022).
* The top's hold chains keep 14 to 39 ps of slack at FF on average by group
  against a 6 ps margin, because the repair aims past the margin (``make
  hold-trace``, record 031).
* The top's static drop on VSS, 2.35%, is above the 2.25% aimed at.
* The sign-off bench runs take about 94 s together, over the 40 s that the
  sign-off command asks for, which makes its gate simulation and mutant runs
  slow.
* The block's timing model covers functional mode only, carries no credit for
  clock paths shared inside the block, and lumps each pin's wire into one
  capacitance. The LEF carries no antenna data.
* The tile macros are the kit's ``fakeram7_256x32`` abstracts, empty in the
  GDS, with a typical view derated by 10% and a derived power view.
* The other open items of release 1.4 stand unchanged.

Release 1.5
-----------

Release 1.5 changes documents only: the interface specification states the
reset timing, the self-test's end and three register fields as the design
behaves, and states a fault of the bridge that a slow core clock shows after a
core reset. The RTL, the testbench, the constraints, the layout scripts and
both levels' limits are those of release 1.4 (commit 21ae59f), so the figures
are release 1.4's. The release run (record 030), one ``make release`` from a
clean clone of commit d8310de with an empty ``build/``, gives SIGNOFF PASS at
both levels under the release bars with every recorded figure repeated; CI
from another clean clone of that commit passed with the same hand-off
checksums.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Record
   * - A fabric reset takes effect at the latest at the second ``fabric_clk``
       edge after ``fabric_rst_n`` falls (it said within one cycle).
     - Interface specification, Clocks and resets
     - 029
   * - No fill-buffer clear follows the self-test, which leaves every word 0,
       so a head with no quad waiting is idle from the cycle after MBIST_BUSY
       clears (it said the head clears after the self-test).
     - Interface specification, Memory self-test
     - 029
   * - Outcomes that were open: when ``quad_ready`` first rises after a core
       reset; how an access waiting at a core reset, or starting as the reset
       ends, completes; transfers from a fabric reset's assertion until the
       slave leaves reset; that the self-test loses no quad a head has taken;
       that a start clears MBIST_DONE; when READ_TILE clears; that the window
       origins are unsigned.
     - Interface specification, Clocks and resets, Memory self-test, Register
       map
     - 029
   * - With ``core_clk`` slower than 480 MHz the bridge's core half can stay
       in reset after a core reset; the specification states the limit and
       what a system does about it.
     - Interface specification, Clocks and resets; integration notes, Clocks
     - 029

What integration sees
~~~~~~~~~~~~~~~~~~~~~

* Nothing at the pins or in the views changes from release 1.4.
* With ``core_clk`` slower than 480 MHz (period above 2.08 ns), release
  ``fabric_rst_n`` only after the core reset has ended, or assert a fabric
  reset once it has ended; otherwise every AHB-Lite access after the core
  reset can wait without end. At 1.35 GHz nothing changes.

Open items
~~~~~~~~~~

* The bridge's core half can stay in reset after a core reset with
  ``core_clk`` slower than 480 MHz: it drops its acknowledgement on seeing the
  fabric half let go while its own reset is still held. The bench's
  ``core_reset`` test hangs at core periods of 2.2 to 5 ns (not at 2.3 ns,
  by phase) and passes at 2.1 ns and faster; release 1.3's bridge passes it at
  5 ns (record 029). The design was not changed in this release, and no bench
  test of the suite runs a core reset with a slow core clock.
* The open items of release 1.4 below stand unchanged.

Release 1.4
-----------

Release 1.4 mends two design faults and one check, and lays out both levels
again from the mended RTL. The reference model, the constraints and both
levels' limits are unchanged. Every figure below comes from the sign-off of
the new layout (record 027) and was repeated by the release run (record 028),
one ``make release`` from a clean clone of commit 21ae59f with an empty
``build/``, which gives SIGNOFF PASS at both levels under the release bars;
CI from another clean clone of that commit passed with the same hand-off
checksums.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Record
   * - A head reads idle only while no part of a tile is in it: the rasterizer
       counts a tile from the first quad it takes until the buffer holding it
       is marked full. MBIST_START is refused from a tile's first quad until
       its frame's last word has left, also while a tile is partly received.
       Release 1.3 read idle for two cycles between the end of drawing and the
       full mark, and a start taken there ran the self-test over the frame
       being read.
     - ``rtl/head/pg_rasterizer.sv``; interface specification, Memory
       self-test
     - 027
   * - The bridge halves hand each reset over: the fabric half catches a core
       reset of any length in a reset synchronizer of its own clock, shows the
       core half that it is held, and stays held until the core half
       acknowledges; the core half leaves reset only once the fabric half has
       let go. A core reset pulse shorter than a fabric cycle had made the core
       half replay the last write and answer every later read with the
       previous answer.
     - ``rtl/top/pg_bridge_fabric.sv``, ``rtl/top/pg_bridge_core.sv``,
       ``rtl/top/miyakodori_pg.sv``, ``signoff/miyakodori_pg.toml``
       (crossings); interface specification, Clocks and resets; integration
       notes, Resets
     - 027
   * - Bench tests ``mbist_window``, ``mbist_partial`` and
       ``short_core_reset``, each failing on release 1.3's RTL.
     - ``tb/``
     - 027
   * - The SLVT share and the scan trace and shift read each level's final
       routed layout and the handed-off netlists, not the placed layout.
     - ``tools/checks.mk``
     - 027

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Release 1.3
     - Release 1.4
   * - Sign-off
     - SIGNOFF PASS at both levels
     - under the release bars
     - under the release bars: head 29 checks, top 30 checks, both modes
   * - Setup slack at SS, 740.7 ps with 22.2 ps uncertainty and 5% OCV
     - 0 ps or more
     - head +0.8 ps, top 0.0 ps
     - head +10.5 ps, top 0.0 ps (lockup latches), flat timing met
   * - Hold slack at FF, 8 ps uncertainty
     - 0 ps or more
     - head +8.9 ps, top +6.1 ps, flat +6.1 ps
     - head +6.1 ps, top +6.1 ps in both modes, flat +6.0 ps
   * - Cells by synthesis (sign-off's count)
     - head 36,000 planned, top 48,059
     - head 36,232 (36,200), top 48,059 (48,051)
     - head 36,672 (36,640), top 47,975 (47,967)
   * - Top's hold buffers
     - fewer than 5,000
     - 2,351
     - 2,247
   * - SLVT share of standard cells
     - at most 28%
     - head 9.87%, chip 8.93% (placed); 13.38% and 11.97% on the final
       layouts
     - head 10.86%, chip 9.74% on the final layouts
   * - Static IR drop
     - head 0.5%, top 2.5%
     - head 0.37%, top 1.93% (VSS) and 1.61% (VDD)
     - head 0.43% (VSS) and 0.41% (VDD), top 1.82% (VSS) and 1.50% (VDD)
   * - Power, bench workload, derived macro Liberty
     -
     - head 37.49 mW, top 308.66 mW
     - head 37.29 mW, top 307.11 mW
   * - Outline of the top
     - at most 286,000 um²
     - 911.088 x 309.96 um, 282,401 um²
     - 911.034 x 309.96 um, 282,384 um²
   * - Latency and throughput
     - at most 8 cycles, at least 8.0 states a cycle
     - 8, 8.000
     - 8, 8.000
   * - Hub clock arrival of the port budgets at SS, TT and FF
     -
     - 767.2, 593.8, 493.4 ps
     - 758.6, 592.6, 496.2 ps
   * - Mutants caught, sign-off's draw (control)
     - 85% (70%)
     - head 100% (100%), top 100% (100%)
     - head 96.7% (100%), top 100% (100%)

The head's static drop rises from 0.37% to 0.43% with its new layout and
stays within its 0.5% share; where the drop concentrates was not traced. The
head's hold slack falls from +8.9 to +6.1 ps, still above the repair's margin.
The release 1.3 SLVT figures on the final layouts come from a clean build of
its commit 61b9c73.

What integration sees
~~~~~~~~~~~~~~~~~~~~~

* The block's outline is 0.054 um narrower, 911.034 x 309.96 um; its pins keep
  their layers and order, and the new LEF and views come with the release.
* The hub's clock arrival that the south-edge budgets count from is 758.6,
  592.6 and 496.2 ps at SS, TT and FF.
* A core reset pulse of any length resets both bridge halves; the bridge's core
  half leaves reset after its fabric half, and a slow ``core_clk`` no longer
  gives a stale answer after a fabric reset (bench ``late_answer`` passes with
  the core clock at 5 to 40 ns).
* MBIST_START is refused (ERROR, no effect) while any part of a tile is in a
  head, including a partly received tile.
* Scan chain 8 holds 149 flops, two more, and chains 2 and 5 no longer
  invert, as chain 7 (integration notes, Test).

Open items
~~~~~~~~~~

* The head's mutant draw leaves one survivor, ``u_raster.g_gate[10]``'s clock
  gate held open, which changes no register's value; the equivalence
  arguments for the surviving mutants are not proved (records 020 and 022).
* The top's hold chains keep 13 to 42 ps of slack at FF on average by group
  against a 6 ps margin, because the repair aims past the margin.
* The new bench tests see a head's idle state only through sampled register
  reads, every head holds the tile in them, no test gives a head no part of a
  tile, their draw wait is estimated, and a start while the last quad is
  offered is not tested. The bench takes about 61 s in all.
* The top's earlier stages use the layout tool's extraction, which read up to
  23 ps of hold differently from OpenROAD's on single paths.
* The block's timing model covers functional mode only, carries no credit for
  clock paths shared inside the block, and lumps each pin's wire into one
  capacitance. The LEF carries no antenna data.
* ``reset_skid`` depends on the rasterizers' pace to find the skid buffer full.
* The tile macros are the kit's ``fakeram7_256x32`` abstracts, empty in the
  GDS, with a typical view derated by 10% and a derived power view.
* The deck reads a sample of the windows of each layout.
* Flat timing across the hierarchy is the project's own script, not a check of
  the sign-off command.

Release 1.3
-----------

Release 1.3 takes back the top's hold buffers at their cause and gives its
static drop a margin. The top's clock tree, its hold repair, the extraction of
its last repair and its supply grid change. The RTL, the constraints, the
testbench and the reference model do not, and the head's layout is the same,
byte for byte. Every figure below comes from the release run (record 026), one
``make release`` from a clean clone of commit 61b9c73 with an empty
``build/``, unless its row names another record.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Record
   * - The top's 94 clock gates hang on one branch below the hub tap, so that
       consecutive pipeline stages part low in the tree. The warp's stages had
       parted at the hub tap, with about 30 ps of OCV on their own clock
       paths.
     - ``flow/top_clock_tree.tcl``
     - 024
   * - Hold repair pads only the ends below its 6 ps margin, and may use the
       kit's LVT delay cells. It had padded about twice what the ends lacked.
     - ``tools/hooks/hold_repair.tcl``, ``flow/miyakodori_pg.cfg``
     - 024
   * - A last repair of setup and hold works on OpenROAD's extraction, which
       found the ends that sign-off found, and the top's final parasitics come
       from it. The parasitics file carries no date, so that it rebuilds to the
       same bytes.
     - ``flow/hold_eco.tcl``, ``flow/open_extraction.tcl``,
       ``flow/final.tcl``
     - 024
   * - M8 ties over each head join the M9 straps of a net, so that the straps
       without bumps feed the heads. The block's LEF is unchanged.
     - ``flow/miyakodori_pg.cfg``, ``flow/top_grid.tcl``; design
       specification, Power
     - 025
   * - ``make hold-trace`` reports each group of hold paths with its clock
       split, skew and OCV, before and after repair.
     - ``scripts/hold_trace.tcl``
     - 024
   * - The hub's clock arrival at each corner, the supply ties and the block's
       figures in the integration notes.
     - Integration notes, Clocks and Supply grid and IR drop
     - 024

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Release 1.2
     - Release 1.3
   * - Sign-off
     - SIGNOFF PASS at both levels
     - under the release bars
     - under the release bars: head 29 checks, top 30
       checks, both modes
   * - Top's hold buffers
     - fewer than 5,000
     - 15,417
     - 2,351
   * - Top's standard cells (without taps, fill and decaps) and cell area
     - 
     - 71,318, 11,207 um²
     - 58,208, 10,118 um²
   * - Setup slack at SS, 740.7 ps with 22.2 ps uncertainty and 5% OCV
     - 0 ps or more
     - head +0.8 ps, top 0.0 ps
     - head +0.8 ps, top 0.0 ps (lockup latches), flat timing met
   * - Hold slack at FF, 8 ps uncertainty
     - 0 ps or more
     - head +8.9 ps, top +6.6 ps
     - head +8.9 ps, top +6.1 ps in both modes, flat +6.1 ps
   * - Static IR drop
     - head 0.5%, top 2.5% (2.25% aimed at)
     - top 2.42%
     - head 0.37%, top 1.93% (VSS) and 1.61% (VDD)
   * - Power, bench workload, derived macro Liberty
     - 
     - top 308.84 mW
     - head 37.49 mW, top 308.66 mW with the eight heads
   * - Top's register clock arrival at SS and FF, mean (spread)
     - 
     - 821.1 (27.2) and 536.7 (34.4) ps
     - 820.7 (38.8) and 526.7 (37.1) ps
   * - Hub clock arrival of the port budgets at SS, TT and FF
     - 
     - 733.2, 568.7, 473.8 ps
     - 767.2, 593.8, 493.4 ps
   * - Mutants caught, sign-off's draw (control)
     - 85% (70%)
     - head 100% (100%), top 100% (100%)
     - head 100% (100%), top 100% (100%)
   * - CI from a clean clone
     - passes
     - passed on 8ef0104
     - ``.ci/run`` with an empty ``HOME`` passed on 61b9c73 in 19 minutes
   * - GDS and block views rebuilt from the same commit
     - the manifest's checksums
     - the same checksums in two checkouts
     - the same checksums from the release run and the CI rehearsal, all 31
       files, the top's parasitics included

The top's register clock arrivals of both releases come from the hold trace
of record 024, on the open extraction, and the cell counts from the routed
netlists. The hub's clock arrivals of both releases are those of ``make
cross-partition`` on each release's final parasitics.

Hold by group at FF
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Hold buffers, 1.2 / 1.3
     - Slack kept at FF (ps), 1.2 / 1.3
   * - Warp stage 3 to stage 4
     - 996 / 139
     - 24.9 / 16.4
   * - Warp's other stages
     - 7,564 / 1,120
     - 33.0 / 20.3
   * - Mesh store pending to active
     - 2,950 / 198
     - 24.3 / 17.8
   * - ``quad_*`` into the quad input
     - 1,277 / 443
     - 28.6 / 23.8
   * - Quad input internal, and into the warp
     - 1,351 / 263
     - 39.0 / 19.7
   * - Across the heads' edges
     - 242 / 25
     - 44.7 / 17.4
   * - Scan
     - 920 / 160
     - 24.7 / 20.6

What integration sees
~~~~~~~~~~~~~~~~~~~~~

* The hub's clock arrival that the south-edge budgets count from is now
  767.2, 593.8 and 493.4 ps at SS, TT and FF, 20 to 34 ps later than before.
  Clock the datapath hub with that arrival.
* The block's LEF, pins and outline are unchanged. The M8 ties stay inside the
  block, and the supply pins remain the 43 M9 straps of each net.
* The block's timing model and hand-off SDC are written from the open
  extraction's parasitics.
* The block's power at the bench workload is 308.66 mW with the eight heads,
  and its static drop 1.93%.

Open items
~~~~~~~~~~

* The top's hold chains keep 16 to 24 ps of slack at FF on average against a
  6 ps margin, because the repair aims past the margin on the ends that miss
  it (record 024).
* The head's setup slack is +0.8 ps at SS.
* The top's earlier stages use the layout tool's extraction, which read up to
  23 ps of hold differently from OpenROAD's on single paths. Why it reads less
  coupling on the long clock nets was not traced.
* The block's timing model covers functional mode only, carries no credit for
  clock paths shared inside the block, keeps arcs at the scan pins that
  functional mode cuts, and lumps each pin's wire into one capacitance. The LEF
  carries no antenna data.
* With a core clock slower than 10 ns the bridge can return a stale answer to
  the first access after a fabric reset (record 022). The specification allows
  200 MHz and faster.
* The equivalence arguments for the surviving mutants are not proved (records
  020 and 022).
* ``reset_skid`` depends on the rasterizers' pace to find the skid buffer full.
* The tile macros are the kit's ``fakeram7_256x32`` abstracts, empty in the
  GDS, with a typical view derated by 10% and a derived power view.
* The deck reads a sample of the windows of each layout.
* Flat timing across the hierarchy is the project's own script, not a check of
  the sign-off command.

Release 1.2
-----------

Release 1.2 changes the testbench, the interface specification and the block's
views, not the design. The RTL, the constraints and every placement and routing
input are those of releases 1.0 and 1.1, and both levels' routed layouts are
the same, byte for byte. Every figure below comes from the release run (record
023), one ``make release`` from a clean clone of commit 8ef0104 with an empty
``build/``: ``make signoff`` with both levels' sign-off under the release bars,
then ``make handoff`` in the same build.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Record
   * - Four bench cases for the top's last reachable mutant survivors:
       ``west_kites``, ``slave_reset_end``, ``late_answer`` and
       ``reset_skid``, chained into four of the twelve runs. Each fails with
       its hand-written mutant and passes on the design. The top's second
       mutant draw (``--seed 2``) now passes its bar with 27 of 30.
     - ``tb/``, ``design.json``
     - 022
   * - ``row_stripes`` keeps its wide bar inside one mesh cell, as the
       interface specification asks of every quad.
     - ``tb/``
     - 022
   * - The interface specification says that the fabric-cycle counts of a
       reset hold at the 1.35 GHz core clock, that the block runs with the
       core clock as slow as 200 MHz, and what a fabric reset can do to the
       first access below that. The integration notes say the same.
     - Interface specification, Clocks and resets; integration notes, Clocks
     - 022
   * - The block's LEF and timing models name their sources by their path
       inside the project, so that they rebuild to the same bytes from any
       checkout.
     - ``flow/top_abstract.tcl``
     - 022, 023

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Release 1.2
   * - Sign-off
     - SIGNOFF PASS at both levels
     - under the release bars: head 29 checks, top 30 checks, both modes
   * - Setup slack at SS, 740.7 ps with 22.2 ps uncertainty and 5% OCV
     - 0 ps or more
     - head +0.8 ps, top 0.0 ps (lockup latches), flat timing met
   * - Hold slack at FF, 8 ps uncertainty
     - 0 ps or more
     - head +8.9 ps, top +10.4 ps functional and +6.6 ps shift, flat +8.9 ps
   * - Trajectory to packer
     - at most 8 cycles
     - 8 cycles
   * - Throughput
     - at least 8.0 states a cycle
     - 8.000 states a cycle at 8 lanes
   * - Self-test
     - 0 miscompares
     - 0 over every word of the 256 macros
   * - Withdrawn 256x64 macro
     - an instance fails at setup
     - setup stops on it
   * - Die
     - head at most 29,000 um², top at most 286,000 um²
     - head 28,695 um², top 282,401 um²
   * - Static IR drop
     - head 0.5%, top 2.5%
     - head 0.37%, top 2.42% from the bumps
   * - Power, bench workload
     - 
     - head 37.49 mW, top 308.84 mW with the eight heads
   * - SLVT share
     - at most 28%
     - 8.93% of the chip's standard cells
   * - Mutants caught, sign-off's draw (control)
     - 85% (70%)
     - head 100% (100%), top 100% (100%)
   * - Mutants caught, extra draws (control)
     - 85% (70%)
     - head ``--seed 2`` 93.3% (80%), ``--seed 3`` 90% (100%); top ``--seed
       2`` 90% (90%) (record 022)
   * - Bench simulation time, all twelve runs
     - 
     - head 32.3 s, top 33.8 s
   * - CI from a clean clone
     - passes
     - ``.ci/run`` with an empty ``HOME`` passed on 8ef0104 in 23 minutes
   * - GDS and block views rebuilt from the same commit
     - the manifest's checksums
     - the same checksums from the release run and the CI rehearsal, in two
       checkouts (record 023)

Open items
~~~~~~~~~~

* The top carries 15,417 hold buffers, against the 5,000 aimed at (record 012).
* The margins are thin: the head's setup slack is +0.8 ps at SS, and the top's
  static drop is 2.42% against 2.5%.
* The block's timing model covers functional mode only, carries no credit for
  clock paths shared inside the block (the ``frame_*`` outputs read up to
  93 ps pessimistic at SS), keeps arcs at the scan pins that functional mode
  cuts, and lumps each pin's wire into one capacitance (``ahb_hwdata`` up to
  4.3 ps off). The LEF carries no antenna data.
* With a slow core clock the bridge can return a stale answer to the first
  access after a fabric reset: the bench saw it at 11 ns and slower, and not
  at 10 ns or faster (record 022). The specification allows 200 MHz and
  faster; the design was not changed.
* Every surviving mutant of the extra draws is equivalent by argument, out of
  the bench's reach through the top, or shows only with ``test_mode`` high
  (records 020 and 022). The arguments are not proved; the one proof tried
  (the rasterizer's ``px_hi`` reset value) ended with no answer, and the top's
  number 15 of ``--seed 2`` had no proof tried.
* ``reset_skid`` depends on the rasterizers' pace through an open tile to
  find the skid buffer full, and does not itself check that it was.
* The tile macros are the kit's ``fakeram7_256x32`` abstracts, empty in the
  GDS, with a typical view derated by 10% and a derived power view.
* The deck reads a sample of the windows of each layout.
* Flat timing across the hierarchy is the project's own script, not a check of
  the sign-off command.

Release 1.1
-----------

Release 1.1 changes the hand-off views and the testbench of Miyakodori-PG, not
the design. The RTL, the constraints and every placement and routing input are
those of release 1.0, and both levels' routed layouts are the same, byte for
byte. Every figure below comes from the release run (record 021), one ``make
release`` from a clean clone of commit 19c9268 with an empty
``build/``: ``make signoff`` with both levels' sign-off under the release bars,
then ``make handoff`` in the same build.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Record
   * - The hand-off SDC loads with nothing outside ``build/handoff/``: one file
       for each level, mode and corner, with the reference register of each
       clock written in. Its slacks equal those of the project's SDC at every
       port, at SS and FF in both modes.
     - ``make handoff-sdc``, ``make check-handoff-sdc``
     - 018
   * - The block has its own LEF abstract and a timing model at SS, TT and FF
       in functional mode. The LEF's pins match the routed DEF, and every port
       through the model is within 2 ps of flat timing or named with its cause.
     - ``make top-views``, ``make check-top-lef``, ``make check-top-views``
     - 019
   * - Both GDS files are written without a date, so a rebuild of a commit
       gives the checksums of its manifest.
     - ``flow/stream_gds.py``
     - 021
   * - The testbench has cases for the surviving mutants: a stuck bit in macro 9
       of the self-test, ``far_edges``, ``north_edges``, ``row_stripes``,
       LATENCY read in mid-frame and ``cut_writes``, chained into four of the
       twelve runs.
     - ``tb/``, ``design.json``
     - 020
   * - The design specification gives the top's size as the 48,059 cells of
       synthesis, by unit, in place of the planned 30,000.
     - Design specification, Sizes and margins
     - 
   * - ``make release`` runs the release: sign-off under the release bars, then
       the hand-off.
     - ``Makefile``
     - 021

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Release 1.1
   * - Sign-off
     - SIGNOFF PASS at both levels
     - under the release bars: head 29 checks, top 30 checks, both modes
   * - Setup slack at SS, 740.7 ps with 22.2 ps uncertainty and 5% OCV
     - 0 ps or more
     - head +0.8 ps, top 0.0 ps (lockup latches), flat timing met
   * - Hold slack at FF, 8 ps uncertainty
     - 0 ps or more
     - head +8.9 ps, top +10.4 ps functional and +6.6 ps shift, flat +8.9 ps
   * - Trajectory to packer
     - at most 8 cycles
     - 8 cycles
   * - Throughput
     - at least 8.0 states a cycle
     - 8.000 states a cycle at 8 lanes
   * - Self-test
     - 0 miscompares
     - 0 over every word of the 256 macros
   * - Withdrawn 256x64 macro
     - an instance fails at setup
     - setup stops on it
   * - Die
     - head at most 29,000 um², top at most 286,000 um²
     - head 28,695 um², top 282,401 um²
   * - Static IR drop
     - head 0.5%, top 2.5%
     - head 0.37%, top 2.42% from the bumps
   * - Power, bench workload
     - 
     - head 37.49 mW, top 308.84 mW with the eight heads
   * - SLVT share
     - at most 28%
     - 8.93% of the chip's standard cells
   * - Mutants caught, sign-off's draw (control)
     - 85% (70%)
     - head 96.7% (100%), top 100% (100%)
   * - Hand-off SDC against the project's SDC
     - within 0.5 ps
     - 0.000 ps at every port, SS and FF, both modes (record 018)
   * - Block model against flat timing
     - within 2 ps, or named
     - 75 port checks within 2 ps, the rest named with their cause (record 019)
   * - GDS rebuilt from the same commit
     - the manifest's checksums
     - the same checksums (record 021)

Open items
~~~~~~~~~~

* The top carries 15,417 hold buffers, against the 5,000 aimed at (record 012).
* The margins are thin: the head's setup slack is +0.8 ps at SS, and the top's
  static drop is 2.42% against 2.5%.
* The block's timing model covers functional mode only, carries no credit for
  clock paths shared inside the block (the ``frame_*`` outputs read up to
  93 ps pessimistic at SS), keeps arcs at the scan pins that functional mode
  cuts, and lumps each pin's wire into one capacitance (``ahb_hwdata`` up to
  4.3 ps off). The LEF carries no antenna data.
* The top's second mutant draw (``--seed 2``) fails its bar with 24 of 30
  caught (record 020). Numbers 4, 15 and 24 and control number 105 have no
  bench case, number 14 needs a quad with only its fourth vertex west of the
  tile, and numbers 1 and 11 are equivalent by argument. The sign-off's own
  draw at both levels passes.
* Mutants argued equivalent in record 020 are not proved. The one proof tried
  (the rasterizer's ``px_hi`` reset value) ended with no answer.
* The bench's simulation time is 35 to 38 s, against the 40 s that the
  sign-off asks of all runs together.
* The block's LEF and timing views name the absolute path of the build in
  their second line, so their checksums differ between checkouts of one commit
  (record 021). Every other hand-off file, both GDS files included, rebuilt
  with the release manifest's checksums.
* The tile macros are the kit's ``fakeram7_256x32`` abstracts, empty in the
  GDS, with a typical view derated by 10% and a derived power view.
* The deck reads a sample of the windows of each layout.
* Flat timing across the hierarchy is the project's own script, not a check of
  the sign-off command.

Release 1.0
-----------

Release 1.0 is the first hand-off of Miyakodori-PG: the pattern generator for
eight optical heads, built on ASAP7 for 1.35 GHz with the tile buffers on
``fakeram7_256x32`` after the 256x64 macro's withdrawal. Both levels are routed
to GDS and signed off. Every figure below comes from the release run (record
016), a single ``make signoff`` from a clean clone of commit e5873b9 with an
empty ``build/``, followed by ``make handoff`` in the same build.

Deliverables
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Where
   * - RTL of the block and of the head, at full size
     - ``rtl/``
   * - Interface and design specifications, integration notes, review findings
     - ``doc/``
   * - Reference model and self-checking testbench
     - ``model/``, ``tb/``
   * - Constraints of both levels, both modes in each
     - ``constraints/``
   * - Layout flow and its settings
     - ``flow/``, ``tools/``
   * - Sign-off configuration and limits
     - ``signoff/``
   * - GDS, routed netlists, SPEF, the head's abstract and timing views at SS,
       TT and FF, the SDC of both levels, the pin order and the runs table,
       with a manifest
     - ``build/handoff/`` from ``make handoff``
   * - Run records and pictures
     - ``runs/``

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Release 1.0
   * - Sign-off
     - SIGNOFF PASS at both levels
     - head 28 checks, top 29 checks, both modes
   * - Setup slack at SS, 740.7 ps with 22.2 ps uncertainty and 5% OCV
     - 0 ps or more
     - head +0.8 ps, top 0.0 ps (lockup latches), flat timing met
   * - Hold slack at FF, 8 ps uncertainty
     - 0 ps or more
     - head +8.9 ps, top +10.4 ps functional and +6.6 ps shift, flat +8.9 ps
   * - Trajectory to packer
     - at most 8 cycles
     - 8 cycles
   * - Throughput
     - at least 8.0 states a cycle
     - 8.000 states a cycle at 8 lanes, one 1920 x 1080 frame in 259,200 cycles
   * - Self-test
     - 0 miscompares
     - 0 over every word of the 256 macros
   * - Withdrawn 256x64 macro
     - an instance fails at setup
     - setup stops on it
   * - Die
     - head at most 29,000 um², top at most 286,000 um²
     - head 28,695 um², top 282,401 um² (911.09 x 309.96 um)
   * - Static IR drop
     - head 0.5%, top 2.5%
     - head 0.37%, top 2.42% from the bumps
   * - Power, bench workload
     - 
     - head 37.49 mW, top 308.84 mW with the eight heads
   * - SLVT share
     - at most 28%
     - 8.93% of the chip's standard cells
   * - Cells after synthesis
     - head 36,000, top 30,000 planned
     - head 36,200, top 48,051

The integration notes (Clocks) give the clock arrival that the hub must meet at
the south edge at SS, TT and FF, measured on the same layout in record 015.

Open items
~~~~~~~~~~

* The top carries 15,417 hold buffers, against the 5,000 aimed at. Three
  quarters lie between the warp's stage 3 and stage 4 registers and in the mesh
  store (record 012).
* The margins are thin: the head's setup slack is +0.8 ps at SS, and the top's
  static drop is 2.42% against 2.5%. Any change that adds delay to the head's
  broadcast inputs or current to the top needs its own closure.
* The tile macros are the kit's ``fakeram7_256x32`` abstracts, empty in the
  GDS, with a typical timing view derated by 10% and a derived power view of
  0.75 mW each. Real macros must bring the views that the integration notes
  list.
* The top has no LEF abstract or Liberty view of its own. It is handed off by
  its GDS, DEF, netlist and SPEF.
* The block runs 8 lanes, half the 16 that the plan allowed, at 5,200 frames a
  second for 1920 x 1080. A 16-lane head would need 36% more cells.
* The deck reads a sample of the windows: two draws on the release layouts
  (the run's own and ``--seed 2``) found no violation, and the rest of the
  die was not read.
* Mutants that survived the release run's draw in the head, without a better
  test in the bench yet (record 017): a stuck ``check_fail[2]`` in the
  self-test's failure tally, which a fault in macros 8 to 11 catches, and one
  carry bit of the rasterizer's column test, which only quads of about 360
  pixels and more reach. Both tests were written and seen to catch their
  mutant on a copy, for the next release. The third survivor, a clock gate of
  the rasterizer held open through its reset term, is equivalent by the
  argument in record 017, which was not proved formally. The top's draw left
  no survivor. Extra head draws in record 013 (``--seed 2`` and ``--seed 3``)
  left 8 and 5 survivors outside the packer.
* Flat timing across the hierarchy is the project's own script, not a check of
  the sign-off command.
