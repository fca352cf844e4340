Top timing and congestion at placement
======================================

After the first placement the top missed by 129 ps. Three rounds followed, each
from a fresh synthesis of the top.

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - WNS placed (ps)
     - TNS placed (ns)
     - Overflow
   * - First placement
     - 
     - -129.4
     - -21.8
     - 171
   * - 1
     - Head north inputs registered at the pins; warp products in carry-save form (eight stages); hub sized at 55%
     - -108.3
     - -2.9
     - 63,943
   * - 2
     - Mesh readback decoded one stage earlier; warp final adds split (ten stages); hub at 40%
     - not recorded
     - not recorded
     - 16,000 to 41,000
   * - 3
     - North strip rows cut for 100 um either side of the hub
     - -6.7
     - -0.007
     - 15

Round 1 cleared the paths into the heads' pins. The worst path then was the mesh
readback, a 162-way select straight into the bridge's answer register
(-108.3 ps), followed by the warp's final adds (-61.6 ps for x). The hub sized at
55% density was 47 um wide and global routing overflowed by 63,943 tracks.

Round 2 moved the readback select into the first link stage and split each final
add into a compress with the carry into the low bits and a short add. The warp
grew from 8 to 10 stages and about 1,300 registers; a scratch bench matched the
reference model on all 1,542 checks after each change. The hub at 40% density
(68 um) still left 16,000 to 41,000 tracks of overflow.

The congestion map showed the CSR hub's core and about 1,400 mesh-store cells
spread into the north strip over heads 2 and 3, where 1,058 nets crossed
x = 350 um. Round 3 cut the strip's rows for 100 um on either side of the hub,
keeping the top two rows so that the hub's rails stay joined to the strip's.
A cut of 120 um gave an overflow of 8 but -39.6 ps. Two other cures failed: a
density-capped blockage outside the hub fails detailed placement's check on the
fixed taps under it, and fencing the warp, mesh store and quad input into the
hub made repair add 12,700 buffers (-798 ps).

The global-route figure of round 3 (0.0 ps, overflow 15) comes from an
ideal-clock global route without repair, because the top's clock-tree stage was
not yet written. The die is 912.9 x 310.0 um (2.95:1), with 49,197 synthesized
cells and 56,136 standard cells after placement.
