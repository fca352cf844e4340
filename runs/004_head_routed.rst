Head through clock tree and routing
===================================

The head went on from its placement through the clock tree, global and detailed
routing, fill, GDS and its timing views.

Two router stops came first. The router found no access point on any of the
2,400 macro pins (DRT-0073), because exact macro placement had left the macro
rows off the M4 track grid; the floorplan now snaps every row onto the tracks.
It then left 160 spacing violations between macro obstructions 10 nm apart in
each facing pair, and 16 more where edge-pin wires met the macro above. A gap of
0.1 um between pairs and between stacked rows brought the count to 0.

The macros' clock was first taken straight from an upper tap of the register
tree, which loaded that tree from 190 to 262 ps at FF. A feed buffer beside each
tap's driver limits it to 198 ps, with the macros about 51 ps ahead of their
registers at FF (32 to 91 ps over the 32 macros) and 78 ps at SS. Hold buffers on
macro inputs fell from about 27 to 0, of 7,986 hold buffers in all; 5,653 of
them sit on scan-in paths that cross between clock-gate subtrees.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off (slack only)
   * - Setup at SS, WNS / TNS
     - -34.9 ps / -5.61 ns
     - -31.0 ps / -4.54 ns, 223 endpoints
   * - Hold at FF, WNS
     - -8.3 ps
     - -8.8 ps, 191 endpoints
   * - Router violations
     - 0
     - 
   * - Standard cells
     - 49,137
     - 
   * - Die
     - 100.5 x 285.4 um
     - 

Every failing path started at a north input port. The port budget kept 140 ps
inside the head for the pin's wire, the register's setup and the skew, but the
5% derates on both clock paths cost another 34 ps at SS and 21 ps at FF with no
pessimism removal between the levels, and setup at SS and hold at FF fought over
the same paths. The budget now keeps 200 ps inside the head (the top gets
518.5 ps) and gives the north inputs a minimum delay of 25 ps, the clock to
output of the top's launching register at FF.
