Release notes
=============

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
