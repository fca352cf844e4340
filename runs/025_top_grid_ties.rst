M8 ties over the heads
======================

The top's ``ir`` check passed release 1.2 (record 023) close to its limit of
2.5%, with 2.42% on VSS (16.9 mV) and 2.33% on VDD (16.3 mV). The goal of this
change was 2.25% (15.75 mV) or less, by a change to the top's M8 and M9 grid
alone, with the M7 straps, the via stacks onto the heads, the bump pitch, the
die and the pins as they were. The tries below ran on release 1.2's flow with
the grid change alone. The layout with the hold changes of record 024 was
signed off with the new grid in record 024.

Cause
-----

The worst drop lay at the heads' centres, where the analysis puts each head's
current, about 1 mA on each of its 54 M6 pins of a net. The drop was split
along the feed path from the segment currents that the check writes
(``ir/VDD.current.csv`` and ``ir/VSS.current.csv``) and the kit's resistances
(0.38 ohm/sq on M6 and 0.401 ohm/sq on M8 and M9, 8.2 ohm a cut on V6 and V7
and 6.3 ohm on V8):

.. list-table::
   :header-rows: 1

   * - Segment
     - VDD, head 2 (mV)
     - VSS, head 3 (mV)
   * - M9 strap, bump pad to the centre row
     - 3.3 to 3.4
     - 0.1
   * - Via stack (V8, M8 pad, V7, M7 pad, V6, 24 cuts each)
     - 0.4 to 0.6
     - 0.7 to 0.8
   * - M8 strap
     - none over the heads
     - none over the heads
   * - Head's own M6 pin, stack to centre
     - 12.3 to 12.6
     - 16.0 to 16.2
   * - At the centre
     - 16.3
     - 16.9

Only every second M9 strap of a net carries bumps, 43.2 um apart. The straps
between them reach the heads' pins through their stacks, but their only other
path to a bump is the north strip's M8 strap, 150 um away. Along head 3's
centre rows the VSS strap at x = 372.28 um carried under 0.03 mA. A head whose
centre lies beside such a strap draws that current from the bumped straps
about 21 um away on either side, along 0.288 um pins of 1.32 ohm/um. The drop
therefore followed each head's place against the bumped straps: heads 1 and 4
of VDD, whose centres lie near a bumped strap, stayed at 6.2 and 5.6 mV.

Tries
-----

Wider straps act mainly on the M9 segment. Try 1 widened the M8 and M9
straps from 1.6 to 2.0 um, with their centres kept, and gained 0.5 to 0.6 mV.
The router also left one M8 spacing violation there, between the thin VDD and
VSS pieces that the core grid leaves below the heads at y = 1.1 to 2.1 um,
which came 0.06 um apart with the wider core straps.

Try 2 keeps every strap at 1.6 um and gives each head's grid M8 straps that
tie its M9 straps together. The heads' VSS and VDD pins lie in pairs every
5.4 um, so a tie takes the middle of each 4.7 um gap between pairs, the two
nets in turn, 10.8 um apart for each net. A tie of width W serves two pins of
its net, about 2.2 mA, over 21.6 um towards the bumped straps on both sides,
and so drops at most 0.401 x 21.6 / W / 2 x 2.2 mA, or 9.5 mV / W with W in
um, if the pins share none of that current. The ties must fit the 15.75 mV goal
beside up to 5.4 mV on head 1's pins, whose centre lies 5.7 um from a tied
strap, and 0.9 mV on the bumped straps and their stacks. That leaves 9.4 mV
and gives W = 1.0 um.

.. list-table::
   :header-rows: 1

   * - Try
     - Grid
     - VDD
     - VSS
   * - Release 1.2
     - M8 and M9 straps 1.6 um, no M8 over the heads
     - 2.33% (16.30 mV)
     - 2.42% (16.91 mV)
   * - 1
     - M8 and M9 straps 2.0 um
     - 2.26% (15.81 mV)
     - 2.33% (16.31 mV)
   * - 2
     - straps 1.6 um, M8 ties 1.0 um at 10.8 um over the heads
     - 1.51% (10.57 mV)
     - 1.66% (11.63 mV)

::

    PASS  ir           2 of 2 items passed, 1126 s
    Net              : VDD
    Percentage drop  : 1.51 %
    Net              : VSS
    Percentage drop  : 1.66 %

The ties, with the tied straps' own stacks, take 5.5 to 7.5 mV of the new
drop, less than the bound above, because the pins still carry part of the
current. The worst point is head 1's centre on VSS, with 5.2 to 5.4 mV on its
pins and 6.3 to 6.5 mV above them. The north strip also
gains, from 14.3 to 9.5 mV on VDD, and the hub from 12.1 to 7.5 mV on VSS.

Checks
------

The grid adds 424 M8 ties and 2,014 V8 arrays where they cross the M9 straps
of their net. The M7 straps (323) and the stacks onto the heads
(3,816 under full straps and 212 at the heads' edges) are the same in number
and size. The
router closed with no violation. Global routing left 155 gcell edges above
their adjusted capacity, and 191 after the repair's reroute, all with free
tracks (141 and 155 in release 1.2). The placement is the same as in release
1.2, but the clock tree and the repairs after it came out slightly differently
on the new grid:

::

    final: 0 routing violations
    final: 0 unrouted nets
    final: 0 unconnected supply pins
    final: 15832 hold buffers, 77 of them on macro inputs
    final: setup worst slack -0.0 ps, tns 0.0 ps; hold worst slack 7.8 ps, tns 0.0 ps

Release 1.2 had 15,417 hold buffers and a hold worst slack of 8.5 ps. The
die, the 557 signal pins with their order and places, the floorplan check, and
the bump points that ``scripts/bump_sources.py`` writes from the routed DEF
are unchanged. The block LEF is the same file byte for byte, and
``make check-top-lef`` passes. The sign-off's grid and routing checks
(``--only routing,grid``), whose router check runs afresh with the supply
wires, pass on the new top:

::

    PASS  grid         7 of 7 items passed, 238 s
    PASS  routing      6 of 6 items passed, 611 s

Not checked: the rest of a full sign-off run, the deck's DRC and timing among
them. The figures of ``runs/signoff.csv`` are not recorded again, and the
top's wire length there (837,816 um) now differs (835,320 um).

On the final layout of record 024, with the hold changes, the check reads
1.61% on VDD and 1.93% on VSS. The worst point has moved from the heads'
centres to the hub's west edge near x = 424 um, under the clock tree's buffers
(``clkbuf_0_clock_spine_hub``, 13.5 mV on VSS).
