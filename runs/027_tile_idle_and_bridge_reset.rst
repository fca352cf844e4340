Self-test start in a tile's hand-over, short core resets, and checks on the final layouts
========================================================================================

Release 1.3 had two design faults and one check that read an earlier layout than
the documents said. A head read idle while part of a tile was in it, so a
MBIST_START could be taken while a frame was being read. A core reset pulse
shorter than a fabric cycle left the two halves of the clock-domain bridge out
of step. The SLVT share and the scan-shift simulation read the placed layout.
This record gives the cause and the fix of each, the bench runs before and
after, and the sign-off of the new layout of both levels (``make signoff``,
which records each level's figures in ``runs/signoff.csv``).

Head idle during a tile's hand-over
-----------------------------------

The rasterizer raised ``raster_idle`` as soon as its pipe was empty. Its
``fill_done`` is registered, and the tile control marks the buffer full one
cycle later, so the head's ``idle`` register read 1 for two cycles with a
complete tile about to be read. The same flag also read 1 while a tile was only
partly received, between its quads. The hub starts the self-test on all heads
idle and no quad in the top's pipeline, and QUAD_BUSY had cleared long before,
so a start decoded in those cycles ran March C- over the buffer that the head
was reading.

The other hand-overs were read in the RTL and hold no such gap. The queue
counts a quad from the swath filter's input register until the rasterizer takes
it, and the broadcast keeps QUAD_BUSY for 12 cycles after the last quad has
reached the heads. From the full mark the buffer state (FILL_TILE, then
READ_TILE from the frame start) covers the read until the gather network's
second stage releases the buffer, and from there the gather network, the lanes
and the packer each cover their own stages until the last word has left.

The rasterizer now counts a tile as present from the first quad it takes until
the buffer holding it is marked full: it is idle only while it waits for a
grant, or holds a cleared buffer with no quad of the tile drawn yet. The
release state that lasts until the full mark covers the two cycles. As a
consequence a start is refused while a tile is partly received, where release
1.3 took it and lost the quads drawn so far. The interface specification
(Memory self-test) now says so.

Bench test ``mbist_window``: three MBIST_START writes swept from 0 to 130
core cycles after a one-quad tile that every head draws into a 256 x 8 frame,
with status reads around them.

.. list-table::
   :header-rows: 1

   * - RTL
     - Two-state simulator
     - Four-state simulator
   * - Release 1.3
     - fails in every seed (1 to 8): a start 47 to 60 cycles after the quad
       gets OKAY and frame words come out wrong
     - fails in seeds 1 to 3 the same way; over delays 100 to 130 the status
       reads alone show a head idle with FILL_TILE set (0x41)
   * - Mended
     - passes: 393 starts, every one ERROR, every frame word as the model's
     - passes

First failure on release 1.3 (two-state, seed 1)::

    BENCH FAIL at 23402.130 ns (core cycle 31624): head 0 frame 55 word 1: got 0x0000bb00 last 0, expected 0x00000000 last 0
    BENCH FAIL at 23406.550 ns (core cycle 31630): MBIST_START with its address phase 56 cycles after the quad got OKAY, with the tile's frames not yet delivered

Short core reset pulses
-----------------------

``core_srst_n``, the last stage of the core reset synchronizer, stays low for
two or three core cycles after a short pulse, less than a fabric period. The
fabric half sampled it through two ``fabric_clk`` flops and could miss it,
while the core half left reset with its request and answer toggles at 0. After
an odd number of accesses the fabric half's request toggle still read 1, so the
core half took it for a new request and sent the held write to the hub again,
and the answer toggles stayed one apart, so every later read returned the
answer of the access before it.

The two halves now hand each reset over. The fabric half catches ``core_rst_n``
in a reset synchronizer of its own clock, which clears at once on any pulse and
stays low for two ``fabric_clk`` edges after it ends, followed by a two-stage
synchronizer. It raises ``fabric_held`` and stays held until the core half's
``core_ack`` has come back through two stages. The core half sees
``fabric_held`` through a free-running two-stage synchronizer, holds itself on
it or on the hub's reset, acknowledges, and leaves reset only once the fabric
half has let go. A core reset clears an acknowledgement left from an earlier
hold. The toggles still pass three stages against the reset's two, so each half
is held before it could see the other's toggle move. The crossing entries of
``signoff/miyakodori_pg.toml`` name the new handshake, and sign-off's
crossings check matches every path of it.

Bench test ``short_core_reset``: core reset pulses of 60 ps, 350 ps, 1 ns and
2 ns at 36 points across the fabric period, after an odd or an even number of
accesses, then 2 us of idle bus and reads of the written registers, reads once
the port serves again, or reads polled from the pulse's release.

.. list-table::
   :header-rows: 1

   * - RTL
     - Points failed, seeds 1 to 3
     - Cases failed, seed 1 (idle bus / reads after / reads during the reset)
   * - Release 1.3, two-state
     - 22, 23, 21 of 36
     - even 0 / 0 / 11, odd 21 / 21 / 5
   * - Release 1.3, four-state
     - 21, 23, 23 of 36
     - even 0 / 0 / 10, odd 19 / 20 / 2
   * - Mended, two-state
     - 0 of 36
     - none

First failure on release 1.3 (two-state, seed 1)::

    odd, idle bus, pulse 0.021 ns after a fabric edge, 0.101 ns after a core edge: head 1 THRESHOLD read 0x0000003c, expected 0x00000080
    odd, reads after the reset, ...: ID read 0x00000000 in 5 fabric cycles, expected 0x4d500108

The reads polled during a pulse also failed after an even number of accesses:
the first poll got ERROR and every read after it the previous answer. The
handshake mends that case too. The bench's ``late_answer`` test, whose fabric
reset had returned a stale answer with the core clock at 11 ns and slower
(record 022), now passes with the core clock at 5, 11, 20 and 40 ns.

Checks on the final layouts
---------------------------

``make check-slvt`` counted each level's placed DEF, and the scan trace and
shift simulation took a netlist written from it. Both now read the final routed
layout and the netlists that are handed off, in ``make checks``, which ``make
signoff``, ``make release`` and CI run.

.. list-table::
   :header-rows: 1

   * - SLVT share of standard cells
     - Release 1.3, placed
     - Release 1.3, final
     - Release 1.4, final
   * - Head
     - 9.87%
     - 13.38%
     - 10.86%
   * - Whole chip
     - 8.93%
     - 11.97%
     - 9.74%

The release 1.3 final figures come from a clean build of commit 61b9c73 on
this machine. In both releases every one of the head's 8 chains and the top's 9
chains traced and shifted intact on the final netlists. The top's chain 8 holds
149 flops, two more than in release 1.3, for the bridge's new flops.

Sign-off of the new layout
--------------------------

Both levels were laid out again from the mended RTL, and ``make signoff
SIGNOFF_FLAGS="--record -j 10"`` ran from 06:50 to 08:27 on 2026-12-22 with
exit status 0. It wrote the figures of ``runs/signoff.csv``. A rebuild of the
same commit on a replaced machine of the same kind (layout, ``make handoff``,
``make checks``, ``make flat-timing``, ``make check-top-lef``, ``make
check-top-views``, ``make check-handoff-sdc`` and ``make hold-trace``) gave the
same SLVT shares, chain lengths and flat-timing slacks, and every one of those
checks passed; the pictures in ``runs/pictures`` come from that rebuild.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (record 026)
     - Release 1.4
   * - Verdicts
     - SIGNOFF PASS, both levels
     - SIGNOFF PASS, head 28 checks, top 29 checks (the release comparison
       N/A under ``--record``)
   * - Setup at SS
     - head +0.8 ps, top 0.0 ps
     - head +10.5 ps, top 0.0 ps (lockup latches)
   * - Hold at FF
     - head +8.9 ps, top +6.1 ps
     - head +6.1 ps, top +6.07 ps
   * - Flat timing
     - met, hold +6.1 ps
     - func setup at SS 0.0 ps, shift setup +1,480 ps, hold +6.0 ps at FF in
       both modes
   * - Cells by sign-off's count (synthesis)
     - head 36,200 (36,232), top 48,051 (48,059)
     - head 36,640 (36,672), top 47,967 (47,975)
   * - Cell area
     - head 7,597 um², top 10,118 um²
     - head 7,575 um², top 10,109 um²
   * - Top's hold buffers (flow), head's
     - 2,351, 2,320
     - 2,247, 1,928
   * - Power
     - head 37.49 mW, top 308.66 mW
     - head 37.29 mW, top 307.11 mW
   * - Static IR drop
     - head 0.37%, top 1.93% VSS, 1.61% VDD
     - head 0.43% VSS, 0.41% VDD; top 1.82% VSS, 1.50% VDD
   * - Die
     - head 28,695 um², top 911.088 x 309.96 um (282,401 um²)
     - head 28,695 um², top 911.034 x 309.96 um (282,384 um²)
   * - Latency, states a cycle, lane efficiency
     - 8, 8.000, 1.00
     - 8, 8.000, 1.00
   * - Mutants (control)
     - head 100% (100%), top 100% (100%)
     - head 96.7% (100%), 29 of 30; top 100% (100%)
   * - Hub clock arrival SS, TT, FF (spread over the heads)
     - 767.2, 593.8, 493.4 ps
     - 758.6 (21.8), 592.6 (18.9), 496.2 (17.1) ps

The head's static drop rose with its new layout and stays within its 0.5%
share; where it concentrates was not traced. The head's hold slack fell to
+6.1 ps, above the repair's 6 ps margin. The top's outline is 0.054 um
narrower because its LEF outline follows the routed die.

The head's draw left mutant 13 alive: ``u_raster.g_gate[10]``'s clock gate
held open (``~srst_n`` stuck at 1 in its enable). Its only register,
``read_word``, is used only in the cycle after the gate's own enable, when the
original loads the same read data, so the mutant is equivalent at the head's
ports and register reads. The argument is that of record 017 and is not
proved.

The hold trace at FF on this layout gives each group's mean slack kept from
13.5 ps (warp stage 2 to 3) to 42.2 ps (``quad_last``) against the 6 ps margin.

Not checked: the bench's view of a head's idle state is sampled register
reads; every head holds the tile in the new tests, and no test gives a head no
part of a tile; the draw wait is estimated; a start while the last quad is
offered is not tested. The whole bench takes about 61 s.
