Miyakodori-PG design specification
==================================

Miyakodori-PG is the pattern generator of a direct-imaging writer with eight
optical heads. The host sends fractured convex quads on one stream. The top
warps every vertex through a per-panel 8 x 8 bilinear distortion mesh and
broadcasts the warped quads to eight head partitions. Each head filters the
quads of its swath, rasterizes them into a double-buffered 256 x 128 gray tile,
and resamples the tile at the positions of a tilted micromirror array, giving
``LANES`` mirror states a cycle on its own frame stream. The block is built on
ASAP7 for 1.35 GHz, with the tile buffers on the 256x32 single-port macro after
the withdrawal of the 256x64 shape.

What the ports and registers do is specified in the interface specification.
This document is the plan of the implementation: its units, memories,
clocking, floorplan and budgets.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Notes
   * - Top
     - ``miyakodori_pg``
     - 1
     - Bridge, CSR hub, mesh store, quad input, warp, broadcast, reset synchronizers
   * - Partition
     - ``pg_head``
     - ``u_head_0`` to ``u_head_7``, west to east
     - Hardened once, placed eight times

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - AHB-Lite slave and bridge
     - ``fabric_clk``, ``core_clk``
     - Decodes AHB-Lite and carries each access into the core domain as one
       request, with a toggle handshake and held data. Each half is held in reset
       by either domain's reset. The fabric half catches a core reset of any
       length in a synchronizer of its own, shows the core half that it is held,
       and stays held until it sees an acknowledgement sampled in this hold. The
       core half acknowledges only while held, keeps the acknowledgement until it
       leaves reset, and leaves only once the fabric half has.
   * - CSR hub
     - ``core_clk``
     - Core-domain register bus to the top's registers and to each head,
       registered at least every 150 um along the north strip, with the same
       depth to every head.
   * - Mesh store
     - ``core_clk``
     - Two copies of the 9 x 9 node mesh in flops on a clock gate. The host writes
       the pending copy, and the swap follows the swap mark.
   * - Quad input
     - ``core_clk``
     - Registers at the south-edge pins and a skid buffer, so ``quad_ready`` is a
       register output. Sets the swap mark.
   * - Warp
     - ``core_clk``
     - One quad a cycle in ten stages. Cell selection, fractions, and bilinear
       interpolation of the four nodes for every vertex. Each product is formed in
       carry-save form in a stage of its own, and each final add is split into a
       compress and a short add, because a whole multiply-and-add did not fit the
       core clock after placement.
   * - Broadcast
     - ``core_clk``
     - Sends each warped quad to all heads through the north strip when every head
       has credit.
   * - Reset synchronizers
     - each clock
     - One per domain at the west edge, and one of the core reset in
       ``fabric_clk`` for the bridge's fabric half, each bypassed by
       ``test_mode``. The core reset reaches every head through the same number
       of registers.

Head units
----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - Swath filter
     - Swaps the window on the swap mark, drops quads whose box misses the window,
       and makes the coordinates relative to the tile. It always passes ``last``.
   * - Quad FIFO
     - 24 entries: 16 for the host's run bound and 8 for the broadcast's credit.
   * - Rasterizer
     - Clears the fill buffer, then adds 4-bit coverage from 4 x 4 subsamples
       into it by read, modify and write, one pixel a cycle.
   * - Tile buffers
     - Two buffers of eight banks, 32 macros.
   * - Trajectory generator
     - One run of ``LANES`` mirrors each cycle, issued only when the output FIFO
       has room for every run in flight.
   * - Gather network and lanes
     - Each lane gets its 2 x 2 neighborhood, interpolates and thresholds.
   * - Packer
     - Packs mirror states into 32-bit frame words, queues up to eight words and
       offers them from two output entries. ``frame_ready`` moves only the
       select between the entries. The packer sees a transfer one cycle later,
       when it frees the entry, returns the word's run credits and counts the
       frame.
   * - Memory self-test
     - March C- on all 32 macros at once, with first-fail capture.
   * - CSR block
     - The head's registers.

Read pipeline
~~~~~~~~~~~~~

The bound from a mirror run leaving the trajectory generator to its states
entering the packer is 8 cycles. An assertion in the head holds it, and the
LATENCY register reports it.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1
     - Bank addresses to the macros
   * - 2
     - Macro read and buffer select
   * - 3
     - Bank alignment
   * - 4
     - Coarse gather shift
   * - 5
     - Lane select
   * - 6
     - Horizontal interpolation
   * - 7
     - Vertical interpolation and threshold
   * - 8
     - Packer input register

Memories
--------

The tile buffers use 32 instances of ``fakeram7_256x32`` (8 kbit, 8.36 x 42 um,
pins on the west edge on M4) in place of 16 of the withdrawn 256x64. Every bank
is two macros side by side in width, holding the low and the high eight pixels
of its 16-pixel word, on the same address and enables. A width split adds no
select after the read, so the 8-cycle bound holds without a new stage. A depth
split on a 128x64 shape was rejected because it adds an address-bit select
after the read.

A word holds 16 adjacent pixels of one row. Pixel (x, y) lies in bank
(x/16 mod 2) + 2 (y mod 4) at address 8 (y/4) + x/32, so a run, which spans at
most two word columns and four rows, reads every bank at most once.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Macros a head
     - 32 (2 buffers x 8 banks x 2 halves)
   * - Bits a head
     - 262,144 (2 x 256 x 128 pixels x 4 bits)
   * - Bits in all
     - 2,097,152
   * - Power a macro at full access
     - 0.75 mW (1.5 mW per 16 kbit, prorated)

The technology setup step builds the run-time macro set from the installed kit
without the 256x64 shape, so an instance of it stops the build at setup. Every
macro sits behind a wrapper. Its simulation model is the project's own, because
the kit's model ORs writes and would pass a broken March test. The kit's Liberty
charges 1.345 pJ on every clock edge, about 3.7 mW at 1.35 GHz, so the setup
step derives a run-time Liberty whose energy gives 0.75 mW at full access, with
the timing unchanged. Power and IR figures that rest on it are estimates.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Domain
   * - ``core_clk``, functional
     - 740.7 ps
     - 22.2 ps
     - 8 ps
     - Everything but the AHB-Lite slave and its bridge half
   * - ``fabric_clk``, functional
     - 2,500 ps
     - 75 ps
     - 8 ps
     - AHB-Lite slave and its bridge half
   * - Both, scan shift
     - 10,000 ps
     - 300 ps
     - 8 ps
     - 

Timing is closed at SS, 0.63 V, 100 C, with hold also at FF, and 5% on-chip
variation. The macros have a typical view only, derated by 10%, which leaves
218 x 1.1 = 240 ps from the clock to the read data.

The core clock enters at the west edge and runs east on a spine in the north
strip, with taps of equal delay to each head's clock pin and to the hub. Inside
a head, the macros' clock arrives earlier than that of the registers that drive
them by about their 50 ps hold time, so their inputs need few hold buffers.

Repeaters no more than 110 um apart carry the spine along the north strip's top
row to a root beside the hub. From the root, halves of equal wire length and
buffer count reach each head's clock pin, and a tap beside them feeds the tree
of the top's own registers. Delay cells at the root put the top's registers
level with the heads' registers, whose arrival is that at the head's clock pin
plus the insertion delay of the head's slow view. The balance compares late
arrivals, from which the port budgets count, and is made once on estimated
wires and again on the extracted layout.

Below the hub's tap, the top's clock gates hang on one branch of their own,
behind one buffer at their centroid. The warp gates each of its ten stages, and
the mesh store and the quad input gate their words, so most of the top's hold
paths run from one gate's registers to another's. On a shared branch the two
clock paths part below the hub tap, and less of them pays the on-chip
variation with no common part to take back (run record 024). Hold repair pads
only the ends below its 6 ps margin, and the last repair works on OpenROAD's
extraction, on which the top's failing ends at sign-off were found as well.

Both resets are asserted asynchronously and released through a synchronizer at
the west edge. All other registers use synchronous resets, because ASAP7's scan
flops have no asynchronous reset.

Port budgets
~~~~~~~~~~~~

A port's budget counts from the mean clock arrival at the registers behind the
port. The hub beside the south edge must therefore be clocked with the arrival
of the block's south-edge port registers at each corner. The integration notes
give it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
     - Left for the block
   * - ``quad_*``, ``frame_*`` (functional)
     - 300 ps
     - 300 ps
     - 418.5 ps after 22.2 ps of uncertainty
   * - ``ahb_*`` (functional)
     - 1,250 ps
     - 1,250 ps
     - 1,175 ps after 75 ps of uncertainty
   * - Every port (shift)
     - 2,000 ps
     - 2,000 ps
     - 7,700 ps

Test
----

Every register is on a scan chain, except the nine flops of the three reset
synchronizers, which have an asynchronous reset. Clock gates are ICG cells
behind a wrapper, with their test enable on ``scan_en``. The wrapper ORs the
domain's synchronous reset into the enable, so every gated register takes its
reset. The top has nine chains. Chains 0 to 7 run in ``core_clk`` from
``scan_in`` through the top's own core registers and then through heads 0 to 7,
and chain 8 holds the ``fabric_clk`` registers. Each head has eight chains, each
ending in a lockup latch at the head's scan output. While ``test_mode`` and
``scan_en`` are both high, the macros' chip enables are held off, so a shift
cannot disturb their contents.

Floorplan
---------

The die is a rectangle of about 3:1 with the heads in one row, ``u_head_0`` at
the west and ``u_head_7`` at the east. The hub region, with the quad input,
warp, mesh store and CSR hub, lies between ``u_head_3`` and ``u_head_4``. A north
strip of about 20 um above all heads carries the broadcast and CSR pipeline
registers and the clock spine. The channels between adjacent heads are 12 um at
most. The bridge and the reset synchronizers sit at the west end of the north
strip, beside the west-edge pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - South, west to east
     - ``frame_*`` of heads 0 to 3, ``quad_*``, ``frame_*`` of heads 4 to 7, each
       head's stream right below that head
   * - West
     - ``core_clk``, ``core_rst_n``, ``fabric_clk``, ``fabric_rst_n``, ``ahb_*``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

A head is tall, near 2.9:1. Its 32 macros stand in four rows of eight, two rows
north and two south of a central logic band, each row in pairs that face a
shared pin channel. Both buffers' macros of one bank pair share a row, so the
buffer select stays local. The logic band's placement density stays at or below
65%. The head's ``frame_*`` pins lie on its south edge, its ``bq_*``, ``csr_*``,
clock, reset and ``scan_en`` pins on its north edge, and its scan pins on the
west and east edges.

Power
-----

The head's grid uses M1 to M6, with its supply pins on M6. The top routes
signals on M1 to M7 and carries power on M8 and M9. Over the heads M7 carries
only the via stacks that join the M9 straps to the heads' M6 pins. Over the hub and the
north strip it also carries straps down to the top's own rows. The 3% static IR
drop is shared as 0.5% inside the head and 2.5% at the top, because the two
drops add. The top's drop is analysed from feed points on M9 at the bump pitch,
spread over each bump's pad.

The top's M8 and M9 straps are 1.6 um wide at a 21.6 um pitch, and only every
second M9 strap of a net carries bumps. Over each head the top's grid adds M8
ties that join the M9 straps of a net, so that the straps without bumps feed
the heads too. Without them, a head's centre beside such a strap drew its
current along about 21 um of its own 0.288 um M6 pins, which took 12 to 16 mV
of the top's 16.9 mV, against 3.4 mV on the M9 strap and under 1 mV in the via
stacks (run record 025).

The ties are sized as follows. The analysis puts about 1 mA of a head's
current on each of its M6 pins of a net, and the heads' VSS and VDD pins lie in
pairs every 5.4 um. Each tie takes the middle of the 4.7 um gap between two
pairs, VSS and VDD in turn, so the ties of one net stand 10.8 um apart and each
serves two pins, 2.2 mA, over 21.6 um to the bumped straps on either side. At
0.401 ohm per square on M8, a tie of width W drops at most 9.5 mV / W, with W
in um. The goal of 2.25% (15.75 mV) leaves 9.4 mV for the ties beside up to
5.4 mV on the pins between a tie and a head's centre and 0.9 mV on the bumped
straps and their stacks, so the ties are 1.0 um wide. Wider M8 and M9 straps
act only on the strap segment and gained 0.6 mV at 2.0 um. The ties use no M7,
the via stacks onto the heads keep their size, and the bumps stay where they
were.

Sizes and margins
-----------------

The head's outline comes from its first full synthesis. Its standard cells
took about 5,970 um² and its 32 macros 11,236 um² (32 x 8.36 x 42 um). At 62%
utilization, counted as OpenROAD counts it, that needs a core of 27,770 um². At
2.9:1 the core is 97.9 x 283.8 um, and the die 100.548 x 285.39 um with its
margins. The pin channels between facing macros came out 7.8 um wide, wider
than pin access needs, because the aspect fixes the width.

The die follows from the heads. Eight heads of 100.548 um, seven channels and a
west channel for the lockup latches, and a hub sized by its own cells at 40%
density give 911.0 um (912.9 um before the warp's constant bits were left out). The heads' 285.39 um and a north strip of
20.25 um give 309.96 um. The aspect is 2.94:1.

.. list-table::
   :header-rows: 1

   * - Item
     - Head
     - Top
   * - Cells after synthesis
     - 36,672
     - 47,975 (heads as blocks)
   * - Die (um)
     - 100.548 x 285.39
     - 911.034 x 309.96
   * - Macros
     - 32 tile macros
     - 8 heads
   * - Routing layers
     - M1 to M6
     - M1 to M7, power on M8 and M9

Size of the top
~~~~~~~~~~~~~~~

The top was planned at about 30,000 cells of its own logic. Synthesis at SS,
with the heads as blocks, gives 48,059 (release 1.0, run record 016), 47,975 in release 1.4 (record 027) and 48,050 in release 1.6 (record 031), so the
plan is corrected to the first. The sign-off size limit of the top, twice the
planned 30,000 cells, still holds it. Almost all of the top is registers and
the warp's multipliers, and the register counts below follow from the
datapath's widths.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Register bits
     - What sets the size
   * - Warp
     - 31,253
     - 5,964
     - 24 products of a 17-bit difference by a nine-digit radix-4 fraction
       (16 along x, two rows for each component of each vertex, and 8 along y),
       all four vertices at once, in carry-save form over ten stages
       (5,016 full and half adders)
   * - Mesh store
     - 7,998
     - 5,184
     - two copies of 81 nodes of two 16-bit displacements, and the read
       multiplexers that pick a cell's four nodes
   * - CSR hub
     - 4,635
     - 1,115
     - the register bus to the eight heads, registered along the north strip
       with the same depth to every head, and the top's own registers
   * - Broadcast
     - 1,649
     - 1,089
     - the warped quad of 160 bits and its control, registered along the north
       strip to every head
   * - Quad input, bridge, AHB-Lite slave, resets and the rest
     - 2,524
     - 764
     - the input stage of the 160-bit stream, the clock-crossing bridge and
       the reset synchronizers

The warp alone exceeds the whole planned figure, and the mesh store's 5,184
flops are fixed by the mesh that the interface specification defines. The
figures are read from synthesis's report of cells by unit and its register
list for commit e5873b9.

RTL freeze
----------

The RTL is frozen at the commit that declares it in the README. A later RTL
change needs a reason from a report, a review finding or a failing test, and is
recorded in ``runs/``.

The packer's two-entry output stage came after the freeze. Its reason is the
top's sign-off slack report, which missed setup by 4.1 ps at SS and hold by
28.9 ps at FF only on ``frame_ready`` into the heads. With ``frame_ready``
driving a single register in the head, the head keeps 200 ps of the cycle for
that input, as for its north inputs, and the top gets the rest.
The change is recorded in run record 013.

Two changes to the warp followed, with the top's sign-off rtl check as their
reason (run record 011). Its rounding carries are packed vectors, one bit for
each sum, so that the check pairs each carry with its own register. Its stage
registers no longer hold the product bits that are constant or copy a
neighbouring bit for every input (272 register bits). The warp's results at its
ports are unchanged, which the bench and the flow's equivalence check show.
