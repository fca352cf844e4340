Interface specification
=======================

Miyakodori-PG takes fractured, convex quadrilaterals (quads) from the host on one
stream, warps them through a distortion mesh, and delivers mirror states for eight
optical heads on eight frame streams. You configure it over AHB-Lite. This document
gives everything that is visible at the ports and in the registers, with the rules
that decide the outcome wherever two requests meet on one address or resource.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.35 GHz (period 740.7 ps). Every port but ``ahb_*`` is synchronous to it.
   * - ``core_rst_n``
     - in
     - Core reset, active low. Asserted asynchronously, released through a synchronizer.
   * - ``fabric_clk``
     - in
     - AHB-Lite clock, 400 MHz, asynchronous to ``core_clk``.
   * - ``fabric_rst_n``
     - in
     - Fabric reset, active low. Asserted asynchronously, released through a synchronizer.

A core reset reaches every core register, in the top and in every head, within 7
``core_clk`` cycles of assertion, and ends for all of them in the same cycle, 8
cycles after ``core_rst_n`` rises. Only the core half of the clock-domain bridge
leaves it later, after the fabric half. Outputs are not defined before the reset
has reached them. A reset pulse of any length takes effect in full. A fabric
reset takes effect at the latest at the second ``fabric_clk`` edge after
``fabric_rst_n`` falls. The AHB-Lite slave leaves it
4 ``fabric_clk`` cycles after ``fabric_rst_n`` rises, but the bridge takes
longer, because its fabric half stays in reset until the core half has
acknowledged the reset. Until then an access completes with ERROR and has no
effect. The fabric reset has ended, as seen at the AHB-Lite port, at the latest
16 ``fabric_clk`` cycles after ``fabric_rst_n`` rises. The counts in
``fabric_clk`` cycles in this section hold with ``core_clk`` at 1.35 GHz. The
block also runs with ``core_clk`` as slow as 200 MHz (period 5 ns) beside
``fabric_clk`` at 400 MHz: the counts that depend on the core clock then grow,
and the rules below hold. You can reset one domain alone:

* A core reset clears every core register, both mesh copies and every head. The
  tile buffers are marked empty, queued quads are discarded and frames in
  progress end without their remaining words. ``quad_ready`` and ``frame_valid``
  stay low until the reset has ended. An AHB-Lite access during a core reset
  completes with an ERROR response and has no effect. An access that is
  waiting for the core when ``core_rst_n`` falls completes with OKAY or ERROR,
  and the reset clears whatever it wrote. An access that starts after
  ``core_rst_n`` rises and before the port serves again gets ERROR with no
  effect, or waits and is served after the reset has ended. The port serves accesses
  again at the latest 6 ``fabric_clk`` cycles after the core reset has ended.
* A fabric reset clears the AHB-Lite slave and both halves of the clock-domain
  bridge, nothing else. Quads and frames keep flowing. An access that was waiting
  for the core when the fabric reset asserted is abandoned: it takes effect at
  most once, and its write may or may not have landed. Transfers presented
  from the assertion of ``fabric_rst_n`` until the AHB-Lite slave leaves reset
  complete with OKAY and have no effect, so start none before the fabric reset
  has ended.
* Each half of the bridge is also held in reset by the other domain's reset.
  The fabric half stays in reset until the core half has seen it there, and the
  core half leaves reset only after the fabric half, so a pending access never
  takes effect after a reset of either domain, and every later access gets its
  own answer.

The first access or quad in the first cycle after a reset ends is accepted
normally. After a core reset ``quad_ready`` is first high at the 10th
``core_clk`` edge after ``core_rst_n`` rises.

Quad input
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``quad_valid``
     - in
     - 1
     - A quad is offered.
   * - ``quad_ready``
     - out
     - 1
     - The block accepts the quad in this cycle. Driven from a register.
   * - ``quad_data``
     - in
     - 160
     - Four vertices. Vertex *k* is ``quad_data[40k+19:40k]`` (x) and ``quad_data[40k+39:40k+20]`` (y).
   * - ``quad_last``
     - in
     - 1
     - The quad is the last of its tile.

A quad transfers on a rising ``core_clk`` edge with ``quad_valid`` and
``quad_ready`` both high. ``quad_valid`` must stay high, with stable data, until
the transfer. Coordinates are unsigned, in units of 1/16 pixel, so the panel is
65,536 pixels square. Vertices are given clockwise as seen with x to the right
and y downward. A counterclockwise or degenerate quad covers nothing.

Tiles and ordering rules for the host:

* A tile is the run of quads up to and including one with ``quad_last`` set. An
  empty tile is one degenerate quad (all four vertices equal) with
  ``quad_last`` set.
* Every quad lies inside one cell of the distortion mesh, its four vertices
  within one 8,192-pixel square (2^17 units) whose origin is a multiple of 2^17.
  A vertex may lie on the cell's upper edge (coordinate equal to the cell origin
  plus 2^17).
* No more than 16 consecutive quads should belong to one head alone. A longer
  run is accepted and drawn correctly, but stalls the broadcast to every head
  until that head has drawn enough of it. The heads' quad queues are sized to
  this bound.

Frame outputs
-------------

Head *h* (0 to 7, west to east) drives one stream. Bit ranges below are per head.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``frame_valid[h]``
     - out
     - 8
     - A frame word is offered.
   * - ``frame_ready[h]``
     - in
     - 8
     - The receiver takes the word in this cycle.
   * - ``frame_data[32h+31:32h]``
     - out
     - 256
     - Frame word. Bit *i* is the state of mirror 32\ *w*\ +\ *i* of the current mirror row, for the *w*-th word of that row.
   * - ``frame_last[h]``
     - out
     - 8
     - The word is the last of its frame.

A word transfers with ``frame_valid`` and ``frame_ready`` both high. Once
``frame_valid`` is high it stays high, with stable data, until the transfer.
Words come in mirror-row order, row 0 first. Each head delivers ``LANES``
mirror states a cycle while ``frame_ready`` is high and a tile is ready, so a
frame word leaves every 32/``LANES`` cycles.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 16
     - Byte address.
   * - ``ahb_htrans``
     - in
     - 2
     - Transfer type. NONSEQ and SEQ start an access, IDLE and BUSY do not.
   * - ``ahb_hwrite``
     - in
     - 1
     - Write when high.
   * - ``ahb_hsize``
     - in
     - 3
     - Transfer size. Only 32-bit transfers (2) are supported.
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - 1
     - The bus's ready. An address phase is taken when it is high.
   * - ``ahb_hreadyout``
     - out
     - 1
     - The slave's ready.
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data.
   * - ``ahb_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR (two-cycle response).

Every access is carried into the core domain as one request and completes when
the core has answered, so an access takes several ``fabric_clk`` cycles with
``ahb_hreadyout`` low. An access gets ERROR, with no effect, when:

* the address is not mapped, or the size is not 32 bits,
* either domain is in reset,
* it writes a pending mesh node or a pending window while a swap is armed,
* it writes COMMIT while a swap is armed,
* it writes MBIST_START with bit 0 set while some head or the quad path is busy and no self-test runs,
* it writes a read-only register, or reads a write-only one.

Register map
------------

Registers are 32 bits wide. Fields not listed read 0 and ignore writes.

Top registers:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x4D50_01\ *LL*
     - [7:0] ``LANES``, [15:8] 0x01, [31:16] 0x4D50
   * - 0x0004
     - STATUS
     - RO
     - 0x0000_0000
     - [0] SWAP_ARMED, [1] MBIST_BUSY (some head), [2] MBIST_FAIL (some head), [3] QUAD_BUSY (a quad in the top's pipeline), [15:8] HEAD_IDLE, one bit a head
   * - 0x0008
     - COMMIT
     - WO
     - 
     - [0] write 1 to arm the swap of the mesh and of every head's window
   * - 0x000C
     - MBIST_START
     - WO
     - 
     - [0] write 1 to start the memory self-test on every head
   * - 0x0400 + 4\ *n*
     - MESH_PENDING\ *n*
     - RW
     - 0
     - Node *n* (0 to 80) of the pending mesh: [15:0] x displacement, [31:16] y displacement, both signed
   * - 0x0600 + 4\ *n*
     - MESH_ACTIVE\ *n*
     - RO
     - 0
     - Node *n* of the active mesh, in the same format

Head registers, at 0x1000 + 0x100\ *h* for head *h*. A write to 0x1800 + offset
goes to the same register of every head, completes when all heads have taken it,
and gets ERROR if any head answers ERROR. Reads of 0x1800 to 0x18FF get ERROR.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - RW
     - 0x1
     - [0] ENABLE: frames are started when a tile is ready
   * - 0x04
     - STATUS
     - RO
     - 0x0
     - [0] IDLE, [1] MBIST_BUSY, [2] MBIST_DONE, [3] MBIST_FAIL, [4] FRAME_ACTIVE, [5] READ_TILE (set from a frame's start until its last mirror run has been read from the buffer), [6] FILL_TILE (the fill buffer holds a complete tile), [12:8] quads queued
   * - 0x08
     - WINDOW_X
     - RW
     - 0
     - [19:0] pending tile window origin x, unsigned, in 1/16 pixel
   * - 0x0C
     - WINDOW_Y
     - RW
     - 0
     - [19:0] pending tile window origin y, unsigned, in 1/16 pixel
   * - 0x10
     - WINDOW_X_ACTIVE
     - RO
     - 0
     - [19:0] window origin x, unsigned, in 1/16 pixel, in use for the tile being filtered
   * - 0x14
     - WINDOW_Y_ACTIVE
     - RO
     - 0
     - [19:0] window origin y, unsigned, in 1/16 pixel, in use
   * - 0x18
     - FRAME_SIZE
     - RW
     - 0x0438_0780
     - [10:0] mirrors a row (1920), [26:16] mirror rows (1080)
   * - 0x1C
     - ORIGIN_X
     - RW
     - 0
     - [19:0] signed x of mirror 0 of row 0, in 1/256 pixel
   * - 0x20
     - ORIGIN_Y
     - RW
     - 0
     - [19:0] signed y of mirror 0 of row 0, in 1/256 pixel
   * - 0x24
     - MIRROR_STEP
     - RW
     - 0x0000_001F
     - [7:0] STEP_X, pitch along a row is (STEP_X + 1)/256 pixel; [13:8] STEP_Y, signed, y step along a row in 1/256 pixel
   * - 0x28
     - ROW_STEP
     - RW
     - 0x0020_0000
     - [15:0] signed x step from one mirror row to the next, [31:16] signed y step, both in 1/256 pixel
   * - 0x2C
     - THRESHOLD
     - RW
     - 0x80
     - [7:0] mirror threshold, in 1/16 coverage level
   * - 0x30
     - LATENCY
     - RO
     - 0
     - [3:0] cycles from a mirror run leaving the trajectory generator to its states entering the packer, measured on every run
   * - 0x34
     - FRAME_COUNT
     - RO
     - 0
     - [15:0] frames completed since reset, wrapping
   * - 0x38
     - MBIST_FAIL_WHERE
     - RO
     - 0
     - [4:0] macro of the first failure, [15:8] its address
   * - 0x3C
     - MBIST_FAIL_DATA
     - RO
     - 0
     - [31:0] the word read at the first failure
   * - 0x40
     - MBIST_FAIL_COUNT
     - RO
     - 0
     - [15:0] failing macro reads (a read that fails in two macros counts twice), saturating

The frame geometry (FRAME_SIZE, ORIGIN_*, MIRROR_STEP, ROW_STEP, THRESHOLD) is
sampled when a frame starts, so you can write it at any time and it applies
from the next frame. The mirror count of a row must be a multiple of 32 and at
least 32. The row count must be at least 1.

Function
--------

The block is fully defined by integer arithmetic. The reference model in
``model/`` computes the same.

Warp
~~~~

The mesh has 9 x 9 nodes. Node *n* = 9\ *j* + *i* (0 <= *i*, *j* <= 8) sits at
panel position (*i* x 2^17, *j* x 2^17) and holds a displacement
(*dx*\ :sub:`n`, *dy*\ :sub:`n`) in 1/16 pixel.

For each quad the cell is (*ci*, *cj*), the top three bits of the smallest x and
of the smallest y of its four vertices. Each vertex then gets the fractions

*fx* = min(*x* - *ci* x 2^17, 2^17) and *fy* = min(*y* - *cj* x 2^17, 2^17),

so a vertex on the cell's upper edge gets exactly 1.0. The displacement of each
component *d* (x and y alike), from the cell's nodes *d00* (*i*, *j*), *d10*
(*i*\ +1, *j*), *d01* (*i*, *j*\ +1) and *d11* (*i*\ +1, *j*\ +1), is

* *h0* = (*d00* x 2^17 + *fx* x (*d10* - *d00*) + 2^12) >> 13
* *h1* = (*d01* x 2^17 + *fx* x (*d11* - *d01*) + 2^12) >> 13
* *disp* = (*h0* x 2^17 + *fy* x (*h1* - *h0*) + 2^20) >> 21

with arithmetic shifts (rounding half up). The warped vertex is (*x* + *disp_x*,
*y* + *disp_y*), a signed 22-bit value that may lie outside the panel.

Swath filter
~~~~~~~~~~~~

Each head has a tile window: origin (*wx*, *wy*) and size 4,096 x 2,048 units
(256 x 128 pixels). A quad passes to the head when its warped bounding box
meets the window, that is when min x < *wx* + 4096, max x >= *wx*, min y <
*wy* + 2048 and max y >= *wy*. A quad that misses is dropped, but its
``last`` flag still ends the tile in that head.

Coverage
~~~~~~~~

Relative to the window, vertex *k* is (*xk*, *yk*) = (warped x - *wx*, warped y
- *wy*). Pixel (*px*, *py*), 0 <= *px* < 256 and 0 <= *py* < 128, has 16
subsamples at (16\ *px* + 4\ *sx* + 2, 16\ *py* + 4\ *sy* + 2) for *sx*, *sy* in 0
to 3. For edge *k* from vertex *k* to vertex *k*\ +1 (mod 4), with *ex* =
*x*\ :sub:`k+1` - *xk* and *ey* = *y*\ :sub:`k+1` - *yk*, a sample (*X*, *Y*)
gives

*E* = (*Y* - *yk*) x *ex* - (*X* - *xk*) x *ey*.

The sample is covered when every edge gives *E* > 0, or *E* = 0 on a top or left
edge (*ey* < 0, or *ey* = 0 and *ex* > 0). The pixel's coverage *c* (0 to 16) is
the count of its covered samples, and the tile pixel becomes min(15, pixel + *c*).
A tile starts at 0 in every pixel.

Trajectory
~~~~~~~~~~

A frame has *R* mirror rows of *W* mirrors. In 1/256 pixel, mirror *m* of row
*r* sits at

*X* = ORIGIN_X + *r* x ROW_STEP.x + *m* x (STEP_X + 1)

*Y* = ORIGIN_Y + *r* x ROW_STEP.y + *m* x STEP_Y

computed in 24-bit two's complement. The position is split into the pixel
(*X* >> 8, *Y* >> 8) and the fraction (*X* mod 256, *Y* mod 256), of which the
top four bits (*fx*, *fy*, 0 to 15) weigh the interpolation.

Interpolation and threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The samples are *a* at the pixel, *b* to its east, *c* to its south and *d* to
its southeast. A sample outside the tile (column outside 0 to 255 or row
outside 0 to 127) reads 0. Then

* *t* = *a* x (16 - *fx*) + *b* x *fx*
* *u* = *c* x (16 - *fx*) + *d* x *fx*
* *v* = *t* x (16 - *fy*) + *u* x *fy*

and the mirror is on when *v* >= 16 x THRESHOLD.

Tiles and frames in a head
--------------------------

A head fills one buffer with a tile while it reads the other for a frame. One
tile gives exactly one frame. A frame starts when ENABLE is set, no frame is in
progress, and a complete tile is waiting. When the last mirror run of a frame
has been issued and the next tile is complete, the next frame starts in the
following cycle, so frames follow one another without a gap.

Settings and the swap
---------------------

The mesh and each head's window have a pending copy that you write and an
active copy in use. A write of 1 to COMMIT arms the swap and returns OKAY as
soon as the core has taken it. The swap applies to the first tile whose first
quad is accepted at ``quad_*`` after the core took the COMMIT, which is before
the write completes. A tile that starts while the COMMIT write is in progress
can get either settings, so start a tile that needs the old settings before you
issue the COMMIT write. The first quad of the new tile carries a swap mark
through the pipeline. The mesh store swaps just before the marked quad reads
its nodes, and each head swaps its window just before the marked quad is
filtered. A core reset counts as a tile boundary, so a commit before the first
quad after reset applies to that quad's tile.

SWAP_ARMED stays set from the COMMIT write until every head has swapped. While
it is set, writes to MESH_PENDING, WINDOW_X, WINDOW_Y and COMMIT get ERROR.
Reads are always allowed. The pending copies keep their values after the swap.

Memory self-test
----------------

A write of 1 to MBIST_START runs March C- on all 32 tile macros of every head at
once. The outcome depends on the state:

.. list-table::
   :header-rows: 1

   * - State when MBIST_START is written
     - Outcome
   * - A self-test is running
     - Ignored, OKAY. STATUS.MBIST_BUSY shows it.
   * - Every head idle and no quad in the top's pipeline
     - The test starts, OKAY.
   * - Otherwise
     - ERROR, nothing changes.

A head is idle when it holds no part of a tile: its quad queue is empty, it is
not rasterizing, no quad of an unfinished tile has been drawn, no frame is in
progress or waiting, and its output is empty. A head is therefore not idle from
a tile's first quad in its swath until the last word of that tile's frame has
left. A head also clears its fill
buffer (256 cycles) after every reset and whenever a buffer
is handed to the rasterizer, and is not idle while it does. No clear follows
the self-test, which leaves every word 0, so a head with no quad waiting is
idle from the cycle after MBIST_BUSY clears. So STATUS.IDLE and
the top's HEAD_IDLE bits keep their reset value 0 for at least 256 cycles after
a reset ends, and are set within 320 cycles.
Start the self-test between tiles, because a start is refused with ERROR while
a head holds a partly received tile or a frame not yet sent, so the test loses
no quad that a head has taken. QUAD_BUSY stays set for 12
cycles after the last quad has reached the heads, so that their idle flags have
come back. A quad accepted in the two cycles after a start waits in the top
until the test ends. While the test runs,
``quad_ready`` and ``frame_valid`` stay low. The test writes and reads every
word of every macro in the six elements of March C- (up w0; up r0 w1; up r1 w0;
down r0 w1; down r1 w0; up r0), 2,560 accesses to every macro, with backgrounds
of all zeros and all ones. The first failing read records its
macro (0 to 31, macro 2\ *b* + *k* is half *k* of bank *b*, banks 0 to 7 of
buffer 0 then 8 to 15 of buffer 1), address and read word, and every failing
read counts. A start clears MBIST_DONE, and the end of the test sets it. When
the test ends, MBIST_FAIL shows whether any read failed, and both tile buffers are marked empty, so their old contents are
never sent.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the clock gates' test enable.
   * - ``test_mode``
     - in
     - 1
     - Bypasses the reset synchronizers.
   * - ``scan_in``
     - in
     - 9
     - Chains 0 to 7 run in ``core_clk`` through every head, chain 8 in ``fabric_clk``.
   * - ``scan_out``
     - out
     - 9
     - Chain outputs.

In functional use, hold ``scan_en`` and ``test_mode`` low.

Pin order
---------

The block's south edge faces the datapath hub, and the hub's layout must take
the south-edge pins in the order below, from west to east. Each head's frame
stream lies right below that head, within the x extent of its instance
(``u_head_0`` to ``u_head_7``, west to east). The quad input lies in the gap
between ``u_head_3`` and ``u_head_4``.

.. list-table::
   :header-rows: 1

   * - South edge, west to east
     - Pins, in order
   * - Frame streams of heads 0 to 3
     - One stream a head, head 0 first
   * - Quad input
     - ``quad_valid``, ``quad_ready``, ``quad_last``, then ``quad_data[0]`` to
       ``quad_data[159]`` in bit order
   * - Frame streams of heads 4 to 7
     - One stream a head, head 4 first

The frame stream of head *h* is ``frame_valid[h]``, ``frame_ready[h]`` and
``frame_last[h]``, followed by ``frame_data[32h]`` to ``frame_data[32h+31]`` in
bit order.

The clock, reset, AHB-Lite and test ports are on the west edge, from south to
north:

.. list-table::
   :header-rows: 1

   * - West edge, south to north
     - Pins, in order
   * - Clocks and resets
     - ``core_clk``, ``core_rst_n``, ``fabric_clk``, ``fabric_rst_n``
   * - AHB-Lite
     - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``, ``ahb_hreadyout``,
       ``ahb_hresp``, then the buses ``ahb_htrans``, ``ahb_hsize``,
       ``ahb_haddr``, ``ahb_hwdata`` and ``ahb_hrdata``, each from bit 0 up
   * - Scan and test
     - ``scan_en``, ``test_mode``, then ``scan_in[n]`` and ``scan_out[n]`` in
       turn for chains 0 to 8 (``scan_in[0]``, ``scan_out[0]``,
       ``scan_in[1]`` and so on)

No pin lies on the north or east edge. ``make pin-order`` lists the routed
block's pins in ``build/handoff/pin_order.txt`` and checks them against this
order.
