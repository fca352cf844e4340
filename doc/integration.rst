Integration notes
=================

Miyakodori-PG is delivered as one hard block, ``miyakodori_pg``, that holds
eight copies of the hardened head ``pg_head``. These notes tell you what the
block expects from the chip around it and what each hand-off view contains. The
ports and registers are specified in the interface specification, and the
implementation plan in the design specification. Every figure names the run
record in ``runs/`` that measured it.

Hand-off views
--------------

``make handoff`` gathers the views of both routed levels of one build into
``build/handoff/`` and writes ``MANIFEST`` there, which lists each file with
the step that generated it, the commit and a SHA-256 checksum. Run it after
``make signoff``, so that the views are those that were signed off. On a clean
checkout it builds both levels first. Nothing in the list is committed, because
each view is rebuilt from the sources. Both GDS files are written without a
date, so a rebuild of the same commit gives the same checksums as its manifest.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/``
   * - GDS of the block, with the eight heads merged in
     - ``miyakodori_pg.gds``
   * - GDS of the head
     - ``pg_head.gds``
   * - Routed netlists (the block's instantiates ``pg_head`` as a module
       reference)
     - ``miyakodori_pg.v``, ``pg_head.v``
   * - Routed layout of the block
     - ``miyakodori_pg.def``
   * - Parasitics, extracted with the kit's rules
     - ``miyakodori_pg.spef``, ``pg_head.spef``
   * - LEF abstract of the block, and its timing model at SS, TT and FF
       (functional mode)
     - ``miyakodori_pg.lef``, ``miyakodori_pg_SS.lib``,
       ``miyakodori_pg_TT.lib``, ``miyakodori_pg_FF.lib``
   * - Partition abstract of the head, and its timing views at SS, TT and FF
     - ``pg_head.lef``, ``pg_head_SS.lib``, ``pg_head_TT.lib``,
       ``pg_head_FF.lib``
   * - Constraints of both levels, one file for each mode and corner
     - ``miyakodori_pg_func_SS.sdc`` to ``miyakodori_pg_shift_FF.sdc``,
       ``pg_head_func_SS.sdc`` to ``pg_head_shift_FF.sdc``
   * - Pin order, as placed and as a table read from the routed layout
     - ``pin_order.tcl``, ``pin_order.txt``
   * - Table of runs and the sign-off runs' figures
     - ``runs.rst``, ``signoff.csv``

Placing the block as a macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read ``miyakodori_pg.lef`` after the kit's technology LEF. It gives the
911.034 x 309.96 um outline, every signal pin at its routed rectangle (M5 on
the south edge, M4 on the west edge), ``VDD`` and ``VSS`` as the 43 M9 straps
of each net on which the bumps land, and obstructions over the whole outline
on M1 to M9. ``make check-top-lef`` compares every pin of the LEF with the
routed DEF by name, layer and rectangle. The LEF carries no antenna data.

Timing the block as a macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read ``miyakodori_pg_<corner>.lib`` with the kit's libraries of the same
corner, one corner a session. The model was written from the routed block with
the heads' views and the extracted parasitics, in functional mode, from the
block's constraints without their driving cell. Its setup and hold arcs at the
inputs hold the block's clock insertion delay, the register's check and the 5%
derates. Its clock-to-output arcs hold the insertion delay and the path,
without derates. No arc holds the clock uncertainty. Set the uncertainty on
your clocks, derate only the model's delay arcs (``set_timing_derate
-cell_delay`` on the cell ``miyakodori_pg``), set no clock latency on the
block's clock pins, and count the port budgets from the mean arrivals in the
Clocks section below.

The model leaves out the following:

* Scan shift. It covers functional mode only, with ``scan_en`` and
  ``test_mode`` low, so those two pins have no arcs. Time shift mode from the
  netlists and parasitics with the shift-mode constraints.
* Credit for clock paths shared inside the block. The ``frame_*`` outputs
  come out up to 93 ps pessimistic at SS and 50 ps at FF against flat timing,
  and ``quad_ready`` and the AHB-Lite outputs up to 37 ps. Every port still
  meets its budget through the model.
* The cut scan paths of functional mode. It keeps arcs at ``scan_in[0:7]`` and
  ``scan_out[0:7]``, since the writer drops exceptions with ``-to``. Cut them
  at chip level.
* The routed wire behind each pin, which it lumps into one pin capacitance.
  At the ``ahb_hwdata`` inputs this puts the model up to 4.3 ps off the
  block's own timing.
* Power data. The Liberty area is the cells' area, not the outline.

Run record 019 compares every south-edge and AHB-Lite port's slack through the
model with the flat timing of the routed block and names each difference with
its cause.

Constraints
~~~~~~~~~~~

The project's own SDC of each level holds both modes and takes the reference
register of its port budgets from the sign-off installation's procedures, so it
does not load on its own. The hand-off SDC files do. ``make handoff-sdc``
writes one file for each level, mode and corner from the project's SDC, with
the mode fixed and the reference register of each clock written in. The
project's SDC picks, in a session at each corner, the register whose clock
arrival lies nearest the mean of the port registers, and the pick differs from
corner to corner. Read the file of the corner that you time, in a session with
that corner's libraries alone, and the SPEF of the hand-off. Each file ends
with ``set_propagated_clock [all_clocks]``, since the reference registers only
mean something on the routed trees. ``make check-handoff-sdc`` times both
levels at SS and FF in both modes on the hand-off and on the project's SDC and
compares the worst slacks and every port's slack (record 018).

Each head timing view was written in a session that had only its own corner
loaded, from the routed head's extracted wires, so the head's clock insertion
delay is inside its arcs. The views were written from a copy of the head's SDC
without its driving cell, since the timing model would otherwise add the clock
port's driver into every arc.

Clocks
------

``core_clk`` (1.35 GHz, 740.7 ps) and ``fabric_clk`` (400 MHz, 2,500 ps) enter
on the west edge and are asynchronous to each other. Both must run in
functional use. In scan shift both run at 100 MHz. A slower ``core_clk`` is
allowed down to 200 MHz (5 ns) beside ``fabric_clk`` at 400 MHz, as the
interface specification says (Clocks and resets), and the resets may then be
asserted and released in any order, as at 1.35 GHz.

The core clock runs on a spine of repeaters along the north strip to a root
beside the hub. From there, halves of equal wire length and buffer count reach
the clock pins of the eight heads, and a tap feeds the tree of the block's own
registers. Below that tap the block's 94 clock gates hang on one branch of
their own, so that consecutive pipeline stages share most of their clock path
(record 024). Delay cells of 27 ps at the root bring the block's registers to
within half a cell of the heads' registers at SS, as the open extraction that
sign-off shares reads them. The routed block puts the heads' registers 8.5 and
1.4 ps ahead of its own at SS and TT, and 6.9 ps behind them at FF (record
031).

The south-edge port budgets count from the mean clock arrival at the block's
south-edge port registers. Clock your datapath hub with that same arrival at
every corner, or the 300 ps that the hub takes on its side of each port no
longer holds. The arrivals below come from the routed block's extracted wires
with one corner loaded at a time (record 031, measured by ``make
cross-partition``). They are 0.7, 5.2 and 7.2 ps earlier than those of
release 1.5 at SS, TT and FF. The block's final parasitics come from the open
extraction that its last repair works on (record 024). The
heads' registers drive and capture the ``frame_*``
ports, so their arrival is taken at each head's clock pin plus the insertion
delay of the head's timing view, and the spread is that over the eight heads.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival at the port registers (ps)
     - Spread over the heads (ps)
   * - SS
     - 757.9
     - 20.8
   * - TT
     - 587.4
     - 17.6
   * - FF
     - 489.0
     - 15.7

Port budgets
------------

The block's budgets are those of the design specification. Each counts from
the mean arrival above. Inputs have a minimum delay of 0 ps, so you can change
an input right after your clock edge. The block pads hold on its own side.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block
     - Inside the block
   * - ``quad_*``, ``frame_*`` (functional)
     - 300 ps
     - 418.5 ps after 22.2 ps of uncertainty
   * - ``ahb_*`` (functional)
     - 1,250 ps
     - 1,175 ps after 75 ps of uncertainty
   * - ``scan_in``, ``scan_out`` (functional, not used)
     - 50 ps
     - the rest of the cycle
   * - Every port (shift)
     - 2,000 ps
     - 7,700 ps after 300 ps of uncertainty

Inside the block, the frame streams' budget is split between the top level and
the head, as the head's constraints set it (record 013).

.. list-table::
   :header-rows: 1

   * - Path
     - Top level
     - Head
   * - ``frame_valid``, ``frame_data``, ``frame_last``
     - 50 ps for the channel and the port buffer
     - 368.5 ps, from the output entries through one multiplexer level
   * - ``frame_ready``
     - 218.5 ps for the port buffer, the variation between your clock and the
       heads' clocks, and hold padding
     - 200 ps, into the single register that selects the output entry
   * - Broadcast and register bus (the head's north pins)
     - 518.5 ps from the north strip's registers to the farthest head
     - 200 ps, into or out of a register beside each pin

``frame_ready`` reaches only the select of the packer's two output entries. A
word moves when ``frame_valid`` and ``frame_ready`` are both high at one edge,
and you can hold ``frame_ready`` low for any number of cycles.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low. Assert either
asynchronously and release it at any time, with its clock running. A pulse
of any length takes effect in full. Each is released through synchronizers at
the west edge, and the interface specification gives the sequence that follows.
A core reset reaches every core register within 7 ``core_clk`` cycles of
assertion and ends everywhere in the same cycle, 8 cycles after
``core_rst_n`` rises, but in the bridge's core half, which follows its fabric
half. A fabric reset has ended, as seen at the AHB-Lite port,
at the latest 16 ``fabric_clk`` cycles after ``fabric_rst_n`` rises. Either
domain can be reset alone, and each half of the bridge is also held in reset
by the other domain's reset, until the other half has seen it.

Hold ``test_mode`` low in functional use, because it bypasses the reset
synchronizers. In functional mode the resets are bounded to one period of their
own clock from the port, with no hold check, since their assertion bears no
relation to the clock.

Test
----

Shift with ``scan_en`` and ``test_mode`` both high and both clocks at 100 MHz.
``scan_en`` selects the chains and opens every clock gate, and ``test_mode``
bypasses the reset synchronizers, so that you drive both resets as synchronous
inputs. While both are high, the tile macros' chip enables are held off, so a
shift leaves the macros' contents alone. The macros are not on a chain. Test
them with the memory self-test over AHB-Lite (MBIST_START).

Every register is on a chain, except the nine flops of the three reset
synchronizers, which have an asynchronous reset. ASAP7's scan flop has
only an inverted output, so a chain may invert. The lengths below are those of
the final routed netlists that are handed off, traced and shifted by ``make
checks`` (record 031).

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Scan flops
     - Path
     - Inverts
   * - 0, 1, 3, 4, 6
     - ``core_clk``
     - 13,169 to 13,177
     - ``scan_in[n]``, the block's own core flops, a lockup latch, chain *n*
       of heads 0 to 7, ``scan_out[n]``
     - yes
   * - 2, 5, 7
     - ``core_clk``
     - 13,178
     - as chains 0, 1, 3, 4 and 6
     - no
   * - 8
     - ``fabric_clk``
     - 149
     - ``scan_in[8]``, the AHB-Lite slave and its bridge half, a lockup latch,
       ``scan_out[8]``
     - yes

Each head holds eight chains of 1,428 or 1,429 flops, and each ends in a lockup
latch at the head's scan output. The first flop behind each lockup latch sits
on another clock branch, so it takes the bit half a cycle after the latch
opens. The block's own segment of each core chain, ahead of head 0, holds
1,745 or 1,746 flops.

Tile macros
-----------

Each head holds 32 ``fakeram7_256x32`` macros (8 kbit, 8.36 x 42 um), 256 in
the block. The kit ships these as abstracts, so they are left as empty cells in
both GDS files. Replace them with real macros of the same outline before tape
out. A real macro's views must bring the following:

* Its pins on M4 at the west edge, with the same order and pitch, since the
  heads' pin channels were routed to them.
* Its own timing views at SS, TT and FF. The kit's view is typical only, and
  the heads were timed with it derated by 10% (240 ps from the clock to the
  read data at SS, the read path's budget) and with the macros' clock arriving
  about 50 ps ahead of the registers that drive them, for their hold time.
* A power view. The derived Liberty assumes 0.75 mW per macro at full access
  and 1.35 GHz (24.06 mW for a head's 32, record 016), in place of the kit's
  3.76 mW.
* Supply pins as horizontal M4 bars across the macro, under the head's M5
  straps, as the kit's abstract has them.

Supply grid and IR drop
-----------------------

The block's supplies are ``VDD`` and ``VSS`` (0.7 V nominal). The head's grid
runs M1 and M2 rails, M5 straps at a 1.8 um pitch and M6 straps, with its supply
pins on M6. The block routes signals on M1 to M7 and carries power on 1.6 um
straps on M8 and M9 (21.6 um pitch). Over the heads, M7 carries only the via
stacks that join the heads' M6 pins to the M9 straps, and M8 carries those
stacks' pads and 1.0 um ties, 10.8 um apart for each net, that join the M9
straps of a net, so that the straps without bumps feed the heads too (record
025). Over the hub and the north strip, M7 straps feed the block's own rows.
The block's LEF gives the M9 straps as its supply pins, and the ties stay
inside the block.

Place the bumps over the M9 straps. The sign-off analysis feeds the grid from
246 bumps: 126 on ``VDD`` and 120 on ``VSS``, on every second strap of each
net, in rows 50 um apart, with ``VSS`` offset from ``VDD`` by about half a
pitch each way. Each bump feeds its strap at three points across its 16 um pad
(``scripts/bump_sources.py`` writes them from the routed DEF). The 3% static
drop is shared as 0.5% inside the head and 2.5% at the block's level.

.. list-table::
   :header-rows: 1

   * - Level
     - Static IR drop
     - Limit
     - Power (bench workload, derived macro Liberty)
   * - Head, fed at its M6 pins
     - 0.43% (VSS), 0.41% (VDD)
     - 0.5%
     - 37.29 mW
   * - Block, fed at the bumps
     - 2.35% (VSS), 1.50% (VDD)
     - 2.5%
     - 306.94 mW with the eight heads

Both levels' figures come from their sign-off in record 031. The block's
worst point, at a buffer of the hub's clock tree, leaves 0.15% of the block's
share, and is above the 2.25% that the floorplan aims at.

Timing exceptions
-----------------

These are every exception in the two SDC files. The head's SDC has none but
the doubled derate on the macros' typical view.

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Reason
   * - ``set_max_delay`` of one period and ``set_false_path -hold`` from
       ``core_rst_n`` and ``fabric_rst_n``
     - functional
     - Each reset is asserted asynchronously and reaches only its synchronizer.
       The bound keeps assertion within a cycle, and hold has no meaning.
   * - ``set_max_delay`` of one core period, ``set_false_path -hold``, between
       ``core_clk`` and ``fabric_clk``
     - both
     - The bridge carries each access across by a toggle through a two-stage
       synchronizer, with the data held. The bound keeps the held data settled
       before the synchronized toggle is sampled, without hiding a long route.
   * - ``set_false_path -to scan_out[0:7]``
     - functional
     - The core chains end in head 7 at the east end. You read them only in
       shift mode, where they are timed.
   * - ``set_false_path -to u_head_*/scan_in*``
     - functional
     - Each head's scan inputs reach only the scan input of its chains' first
       flops, whose select is ``scan_en``, held low in this mode. The scan
       trace of ``make checks`` shows that structure. Shift mode times them.
   * - ``set_timing_derate`` of 0.90 and 1.10 on ``fakeram7_256x32``
     - both
     - The macros have a typical view only.

Sign-off exceptions
-------------------

The sign-off configuration of each level compares the routed netlist with the
RTL and accepts the differences below, which the layout flow makes on purpose.

.. list-table::
   :header-rows: 1

   * - Entry
     - Level
     - Covers
     - Cause
   * - Inserted logic
     - both
     - ``scan_in*`` and ``scan_out*``, compared with ``scan_en`` held at 0 (and
       head 0's scan inputs at the block's level)
     - The layout flow swaps every register for a scan flop, except the first
       reset synchronizer stages, and stitches the chains. The RTL wires
       ``scan_in[7:0]`` straight to head 0, takes ``scan_out[7:0]`` from head
       7 and ties ``scan_out[8]``.
   * - Latch
     - both
     - ``scan_lockup_*``
     - The lockup latches at the end of each chain segment.
   * - Unread input
     - block
     - ``ahb_htrans[0]``
     - NONSEQ and SEQ start an access alike, and IDLE and BUSY start none.
   * - Crossings
     - block
     - resets, bridge toggles, held data
     - Each reset is released through its own synchronizer (functional mode)
       or driven synchronously through the bypass (shift mode). The bridge's
       toggles pass two-stage synchronizers, and its held request and answer
       are taken only after the synchronized toggle changes.

The comparison pairs the registers of the two designs, by name where the names
agree, and starts from any state in which paired registers agree. Declare a
register that holds one bit for each element of an array as a packed vector, as
the warp's rounding carries ``h_round5`` and ``v_round9`` are. For an unpacked
array of single bits in two dimensions, synthesis and the comparison's reader of
the RTL order the elements differently under the same names, and the comparison
then pairs each bit with another element's. No register of the block needs an
exception (record 011).

Pin order
---------

The south edge carries, from west to east, the frame streams of heads 0 to 3,
the quad input, and the frame streams of heads 4 to 7. Each head's stream lies
right below that head. Within a stream the handshake comes first (valid, ready,
last) and the data follows in bit order. The west edge carries, from south to
north, the clocks and resets, the AHB-Lite port, and the scan and test pins.
``flow/pin_order.tcl`` gives the order that the floorplan places, and
``pin_order.txt`` in the hand-off lists every south and west pin of the routed
block with its order, stream, bit, layer and coordinates. ``make pin-order``
writes that table and checks it against ``flow/pin_order.tcl`` and against the
hub's order in the interface specification. Your hub's layout must follow it.

Host order of quads
-------------------

Fracture quads to fit inside one mesh cell and send them clockwise. To keep
every head busy, interleave the heads' quads so that no more than 16
consecutive quads belong to one head alone. Longer runs are drawn correctly but
stall the broadcast.

Frame rate
----------

The block is built with ``LANES`` = 8, so each head resamples 8 mirror states a
cycle (8.000 states a cycle in the bench workload, record 016). One 1920 x
1080 frame takes 259,200 cycles, about 5,200 frames a second at 1.35 GHz. The
plan allowed 8 to 16 lanes. With 16 lanes a frame would take 129,600 cycles
(about 10,400 frames a second), but the head synthesized to 48,889 cells against
35,977 at 8 lanes (record 001), 36% more, almost all of it in the gather network
and the lanes. At the head's final density, the standard-cell area would grow by
about 2,700 um², so a 16-lane head would need about 32,900 um² against
28,695 um², and the block about 316,000 um² against 282,384 um². That figure
is scaled from the cell count and was not laid out.

Known limitations and open items
--------------------------------

* The tile macros are the kit's abstracts, empty in the GDS, with a derived
  power view. The heads' timing rests on the kit's typical view with a 10%
  derate.
* The block carries 3,094 hold buffers (2,247 in release 1.5, and 15,417 in
  release 1.2, record 024).
  Its hold chains keep 14 to 39 ps of slack at FF on average by group against
  a 6 ps margin (``make hold-trace`` on the layout of record 031), because the
  repair aims past the margin on the ends that miss it.
* The block's last repair and its final parasitics use OpenROAD's extraction,
  which matched sign-off's, while its earlier stages use the layout tool's,
  which read up to 23 ps of hold differently on single paths (record 024).
* The block's timing model covers functional mode only and carries no credit
  for clock paths shared inside the block (see Timing the block as a macro).
* Flat timing across the hierarchy is the project's own script (``make
  flat-timing``), not part of the sign-off command.
* The deck reads a sample of the windows: two draws on the final layouts
  (record 016) found no violation, and the rest of the die was not read.
* The sign-off's mutant draws pass at both levels: the block's kills 30 of
  30 (record 031), and the head's 29 of 30, whose survivor holds one of the
  rasterizer's clock gates open, which changes no register's value (record
  027). The extra
  draws, run on release 1.2's RTL, pass too: the head's with ``--seed 2`` and
  ``--seed 3`` and the block's with ``--seed 2``, which rose from 24 to 27 of
  30 with the bench cases of record 022. Every survivor is equivalent by
  argument, out of the bench's reach through the block, or shows only with
  ``test_mode`` high (records 020, 022 and 027). The equivalence arguments are
  not proved.
