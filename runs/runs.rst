Runs
====

One row a run that reached a new stage or decided something. Slack is at SS for
setup and at FF for hold, from the flow's own report unless the row says
sign-off. Each record named in the last column tells the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - Router DRC
     - Area (um²)
     - Record
   * - First synthesis, 16 lanes
     - head
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 48,889 cells
     - 001
   * - First synthesis, 8 lanes
     - head
     - synthesis
     - +1 (estimate)
     - 
     - 
     - 
     - 
     - 35,977 cells
     - 001
   * - First synthesis
     - top
     - synthesis
     - -6 (estimate)
     - 
     - 
     - 
     - 
     - 46,522 cells
     - 001
   * - First placement
     - head
     - global route
     - +22.4
     - 0
     - 
     - 4
     - 
     - 28,590 (die)
     - 002
   * - First placement
     - top
     - global route
     - -139.6
     - -20.7
     - 
     - 171
     - 
     - 289,262 (die)
     - 002
   * - Head inputs registered, warp in carry-save
     - top
     - placement
     - -108.3
     - -2.9
     - 
     - 63,943
     - 
     - 274,596 (die)
     - 003
   * - Strip rows cut beside the hub
     - top
     - global route (ideal clocks)
     - -6.7 (placed), 0.0 (routed)
     - -0.007
     - 
     - 15
     - 
     - 282,999 (die)
     - 003
   * - First routing
     - head
     - GDS, views
     - -31.0 (sign-off)
     - -4.54
     - -8.8 (sign-off)
     - 0
     - 0
     - 28,695 (die)
     - 004
   * - Head closure, run 4
     - head
     - GDS, views, full sign-off
     - +1.8 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - 0
     - 28,695 (die)
     - 005
   * - First routing
     - top
     - GDS
     - -122.6
     - -4.85
     - -15.2
     - 0
     - 0
     - 282,970 (die)
     - 005
   * - Clean CI run, scan segments cut
     - top
     - GDS
     - 0.0 (placed), -51.5 (routed)
     - -36.2
     - -27.8
     - 0
     - 0
     - 282,970 (die)
     - 006
   * - M5 straps at 1.8 um, scan-enable tree, macros as empty cells
     - head
     - GDS, views, full sign-off
     - +5.1 (sign-off)
     - 0
     - +6.2 (sign-off)
     - 0
     - 0
     - 28,695 (die)
     - 007
   * - Clock spine, routed-layout repair
     - top
     - GDS, sign-off slack
     - -56.4 (flow), -40.3 (sign-off)
     - -0.40
     - +9.0 (flow), -6.4 (sign-off)
     - 0
     - 0
     - 282,955 (die)
     - 008
   * - Hold repaired from the global routes on
     - top
     - GDS, sign-off slack
     - -15.6 (flow), -4.1 (sign-off)
     - -0.10
     - -14.9 (flow), -28.9 (sign-off)
     - 0
     - 0
     - 282,955 (die)
     - 008
   * - Full sign-off run
     - head
     - GDS, views, full sign-off, SIGNOFF PASS
     - +5.1 (sign-off)
     - 0
     - +6.2 (sign-off)
     - 0
     - 0
     - 28,695 (die)
     - 009
   * - Full sign-off run
     - top
     - GDS, full sign-off
     - -4.1 (sign-off)
     - -0.012
     - -28.9 (sign-off)
     - 0
     - 0
     - 282,953 (die)
     - 009
   * - Flat timing by the cell tables alone, both modes
     - top with eight heads
     - flat timing
     - -19.0 (flat)
     - -0.54
     - -9.3 (flat)
     - 
     - 
     - 
     - 010
   * - Rounding carries packed, constant product bits left out
     - top
     - GDS, rtl and equiv checks
     - -50.6 (flow)
     - -0.47
     - +4.4 (flow)
     - 0
     - 0
     - 282,401 (die)
     - 011
   * - Estimates from the extraction rules at the tree and the global routes
     - top
     - GDS, sign-off slack
     - -5.9 (flow), +3.0 (sign-off)
     - -0.05
     - -18.5 (flow), -32.8 (sign-off)
     - 160 (global routes)
     - 0
     - 282,953 (die)
     - 012
   * - frame_ready into a registered select, head's budget split
     - head
     - GDS, sign-off run (all checks)
     - +0.8 (sign-off)
     - 0
     - +8.9 (sign-off)
     - 0
     - 0
     - 28,695 (die)
     - 013
   * - Via stacks held to eight columns and three rows of cuts
     - top
     - GDS, sign-off drc
     - 
     - 
     - 
     - 
     - 0
     - 
     - 014
   * - Clean sign-off run, head
     - head
     - GDS, SIGNOFF PASS
     - +0.8 (sign-off)
     - 0
     - +8.9 (sign-off)
     - 0
     - 0
     - 28,695 (die)
     - 015
   * - Clean sign-off run, top (second run, fillers beside the fixed scan cells)
     - top
     - GDS, SIGNOFF PASS
     - 0.0 (sign-off)
     - 0
     - +6.6 (sign-off)
     - 0
     - 0
     - 282,401 (die)
     - 015
   * - Release run, both levels from one clean clone
     - head, top
     - GDS, SIGNOFF PASS
     - +0.8 head, 0.0 top (sign-off)
     - 0
     - +8.9 head, +6.6 top shift (sign-off)
     - 0
     - 0
     - 28,695 and 282,401 (die)
     - 016
   * - Surviving mutants of the release draw, traced on a copy
     - head
     - analysis
     - 
     - 
     - 
     - 
     - 
     - 
     - 017
   * - Hand-off SDC per corner, against the project's SDC on the routed levels
     - head, top
     - hand-off views
     - +0.6 head, 0.0 top (flow's extraction)
     - 
     - +8.9 head, +10.6 top
     - 
     - 
     - 
     - 018
   * - Block LEF and timing model, ports against flat timing
     - top
     - hand-off views
     - 
     - 
     - 
     - 
     - 
     - 
     - 019
   * - Bench cases for the surviving mutants, five final draws
     - head, top
     - analysis
     - 
     - 
     - 
     - 
     - 
     - 
     - 020
   * - Release run 1.1, both levels from one clean clone under the release bars
     - head, top
     - GDS, SIGNOFF PASS
     - +0.8 head, 0.0 top (sign-off)
     - 0
     - +8.9 head, +6.6 top shift (sign-off)
     - 0
     - 0
     - 28,695 and 282,401 (die)
     - 021
   * - Bench cases for the top's last survivors, five draws
     - head, top
     - analysis
     - 
     - 
     - 
     - 
     - 
     - 
     - 022
   * - Release run 1.2, both levels from one clean clone under the release bars
     - head, top
     - GDS, SIGNOFF PASS
     - +0.8 head, 0.0 top (sign-off)
     - 0
     - +8.9 head, +6.6 top shift (sign-off)
     - 0
     - 0
     - 28,695 and 282,401 (die)
     - 023
   * - Hold traced by group; gates on one branch, repair of missed ends only,
       last repair on the open extraction; 2,351 hold buffers
     - top
     - GDS, SIGNOFF PASS
     - 0.0 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 0
     - 0
     - 282,401 (die)
     - 024
   * - M8 ties over the heads, static drop 1.66% (VSS) and 1.51% (VDD) on
       release 1.2's flow, 1.93% and 1.61% with the hold changes
     - top
     - GDS, sign-off ir check
     - 0.0
     - 0
     - +7.8
     - 0
     - 0
     - 282,401 (die)
     - 025
   * - Release run 1.3, both levels from one clean clone under the release bars
     - head, top
     - GDS, SIGNOFF PASS
     - +0.8 head, 0.0 top (sign-off)
     - 0
     - +8.9 head, +6.1 top (sign-off)
     - 0
     - 0
     - 28,695 and 282,401 (die)
     - 026
   * - Release 1.4 layout: tile idle and bridge reset mended, checks on the
       final layouts
     - head, top
     - GDS, SIGNOFF PASS (``--record``)
     - +10.5 head, 0.0 top (sign-off)
     - 0
     - +6.1 head, +6.1 top (sign-off)
     - 0
     - 0
     - 28,695 and 282,384 (die)
     - 027
   * - Release run 1.4, both levels from one clean clone under the release bars
     - head, top
     - GDS, SIGNOFF PASS
     - +10.5 head, 0.0 top (sign-off)
     - 0
     - +6.1 head, +6.1 top (sign-off)
     - 0
     - 0
     - 28,695 and 282,384 (die)
     - 028
   * - Interface statements checked against the release 1.4 RTL; bench
       ``core_reset`` at core periods of 0.74 to 5 ns hangs after a core reset
       from 2.2 ns
     - top (RTL)
     - bench
     -
     -
     -
     -
     -
     -
     - 029
   * - Release run 1.5, both levels from one clean clone under the release bars
     - head, top
     - GDS, SIGNOFF PASS
     - +10.5 head, 0.0 top (sign-off)
     - 0
     - +6.1 head, +6.1 top (sign-off)
     - 0
     - 0
     - 28,695 and 282,384 (die)
     - 030
   * - Release 1.6 first layout: bridge reset handshake mended, bench
       ``reset_orders``; flat timing misses setup by 11.0 ps on
       ``frame_ready``
     - head, top
     - GDS, SIGNOFF PASS (``--record``)
     - +10.5 head, 0.0 top (sign-off), -11.0 flat
     - 0
     - +6.1 head, +5.8 top (sign-off)
     - 0
     - 0
     - 28,695 and 282,384 (die)
     - 031
   * - Release 1.6 final layout: spine balanced on the open extraction
     - top
     - GDS, SIGNOFF PASS (``--record``)
     - 0.0 top (sign-off), 0.0 flat
     - 0
     - +5.3 top (sign-off)
     - 0
     - 0
     - 282,384 (die)
     - 031
   * - Release run 1.6, both levels from one clean clone under the release bars
     - head, top
     - GDS, SIGNOFF PASS
     - +10.5 head, 0.0 top (sign-off)
     - 0
     - +6.1 head, +5.3 top (sign-off)
     - 0
     - 0
     - 28,695 and 282,384 (die)
     - 032
