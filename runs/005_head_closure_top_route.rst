Head timing closure and the top's first routing
===============================================

The north-port budget of the head changed to keep 200 ps inside the head and a
minimum input delay of 25 ps (record 004). Four head runs followed, each timed at
sign-off with ``--only`` on the routed head.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow setup / hold (ps)
     - Sign-off setup / hold (ps)
     - Hold buffers
   * - before
     - old budget
     - -34.9 / -8.3
     - -31.0 / -8.8
     - 7,986
   * - 1
     - new budget, chains stitched in clock-gate order
     - +14.8 / +8.2
     - +22.9 / +2.6
     - 1,669
   * - 2
     - outline held at 100.548 x 285.39 um
     - -1.3 / +7.8
     - +0.8 / +7.6
     - 2,103
   * - 3
     - chain k in the k-th height band, level with its pins, clock gates grouped inside each band
     - -5.9 / +7.5
     - -2.1 / met
     - 2,017
   * - 4
     - SDC read again at the clock-tree stage, slew repair at global route
     - -2.0 / +7.6
     - +1.8 / +7.7
     - 2,134

Stitching purely in clock-gate order started and ended the chains far from
their pins, and at the top the chain paths between heads then failed badly, so
run 3 went back to height bands. The north and south input paths still carry
hold buffers that final timing shows they do not need (+37 ps of hold at FF with
them); their cause is not found. The flow's own final timing reads -2.0 ps where
sign-off reads +1.8 ps.

The head's full sign-off run (37.5 minutes) then failed on four real items: 58
scan-enable pins at 453 ps of slew through one repair buffer, which the flow does
not see while ``scan_en`` is held by case analysis; 248 M4.S.2 spacing markers in
the macros' pin channels; a static drop of 2.04% on VDD and 1.59% on VSS against
the head's 0.5% share, worst at a macro clock feed buffer; and the lockup
latches, not yet listed as allowed. Its gate simulation failed too: from a random
start a head's ``frame_valid`` was still high at core cycle 6, because the reset
register at the head's pins adds a cycle, and the packer's latency assertion
fired before the reset reached it. The latches are now listed, the
specification says 7 cycles, and the assertion waits for the reset; the head's
gate simulation then passed all 24 runs.

The top was taken through its clock tree, routing and GDS. Its first detailed
route found no access point on any of the heads' 2,520 pins (DRT-0073), because
the heads sat half a track off the top's routing grid; the grid stage now moves
each head onto it, and the route ended with 0 violations. The stock tree builder
put the top's own registers about 800 ps behind the clock port on a 20-level
tree, which took 24,758 hold buffers, most of them in the hub. The routed top
reads -122.6 ps of setup at SS and -15.2 ps of hold at FF in the flow; the worst
setup paths were the scan segments from head 3 to head 4 in functional mode,
which are now cut by an exception with its reason. A clock spine with one shared
delay ahead of the hub's tree is the next step.
