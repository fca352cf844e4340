First synthesis and the choice of LANES
=======================================

Both levels were synthesized at SS (0.63 V, 100 C) from the complete RTL, with
registers kept, the RTL's clock gates kept and only flops that have a scan twin.
The head was synthesized at 16 lanes first, then at 8.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 16 lanes
     - Cells, 8 lanes
   * - Gather network
     - 11,322
     - 4,657
   * - Lanes
     - 5,459
     - 2,320
   * - Rasterizer
     - 12,888
     - 13,549
   * - Quad FIFO
     - 7,462
     - 4,796
   * - Tile buffers and wrappers
     - 3,744
     - 2,515
   * - Self-test
     - 2,691
     - 2,244
   * - Swath filter
     - 1,954
     - 1,539
   * - Trajectory, packer, CSR block, control
     - 3,347
     - 3,465
   * - Head in all
     - 48,889
     - 35,977

The sixteen-lane head was 36% over the planned 36,000 cells. At 8 lanes it came
to 35,977, the setting nearest the plan, so ``LANES`` is 8. The frame rate halves
to one 1920 x 1080 frame every 259,200 cycles (5.2k frames/s), which the
specification accepts. The 16-lane and 8-lane counts come from two trial runs of
the same RTL; the 8-lane breakdown is the make flow's run that followed the
change.

The top came to 46,522 cells against the planned 30,000, with the heads as black
boxes.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - Warp
     - 29,024
   * - Mesh store
     - 7,905
   * - CSR hub
     - 5,277
   * - Broadcast
     - 1,641
   * - Quad input, bridge, AHB-Lite slave and the rest
     - 2,640

The top stays far above its plan with ``LANES`` set, because ``LANES`` does not
reach it. The warp holds 24 multipliers of 17 x 18 and 18 x 22 bits for one quad
a cycle, and the mesh store holds two copies of 81 nodes of 32 bits (5,184
flops). Each flop also brings an inverter, because ASAP7's flops have only an
inverted output and registers keep their polarity. The top is within the locked
limit of 60,000 cells.

SLVT was 4.4% of the head's cells and 15.3% of the top's, against the limit of
28%, after the synthesis price on SLVT leakage was raised from 0.04 to 0.1. At
0.04 the top had 26.5%.
