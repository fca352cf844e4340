First placement of both levels
==============================

The head was floorplanned from its synthesis at 62% utilization and 2.9:1, and
the top from eight head abstracts of that placed head. Both ran through scan
swap, stitching, timing-driven placement with repair and global route.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - WNS placed (ps)
     - WNS routed globally (ps)
     - TNS placed (ns)
     - Overflow
   * - ``pg_head``
     - 100.0 x 285.9
     - +27.0
     - +22.4
     - 0
     - 4
   * - ``miyakodori_pg``
     - 931.6 x 310.5
     - -129.4
     - -139.6
     - -21.8
     - 171

The head met timing. Its logic band is 115.7 um tall at 48.4% density (densest
10 um bin 58.5%, limit 65%), its 32 macros stand in facing pairs, and its eight
chains hold 1,418 or 1,419 flops each.

The top missed by 129 ps. The failing paths were of two kinds:

* the warp's multiply-and-add stages (about -95 ps), which hold about 650 ps of
  logic where placement and OCV leave about 560 ps, and
* the broadcast's ``bq_valid`` into the far heads' north pins (up to -147 ps),
  because the head fed ``bq_valid`` straight into its FIFO's credit counter and
  its abstract charged that logic to the top's path.

The fix that follows: an input register at the head's north pins with budgets
derived again, and shorter warp stages. The hub was also stretched to 97 um to
force the die to 3:1, which leaves its cells at 13% density; it is sized by its
own cells next.
