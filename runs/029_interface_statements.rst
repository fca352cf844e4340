Interface statements checked against the design, and the slow core clock after a core reset
===========================================================================================

The interface specification had two false statements (when a fabric reset
takes effect, and a fill-buffer clear after the self-test) and left eight
outcomes open that a user of the block has to know. Each statement below was
checked against the release 1.4 RTL, which this release does not change, and
against the bench where a test covers it. Checking the core-reset outcomes
found a fault of the release 1.4 bridge with a slow core clock; its runs are
below. No layout was run for this record; the release run (record 030)
rebuilds both levels from the release commit.

Statements and how each was checked
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Statement (interface specification, section)
     - Checked by
   * - A fabric reset takes effect at the latest at the second ``fabric_clk``
       edge after ``fabric_rst_n`` falls (Clocks and resets).
     - RTL read: the reset synchronizer clears at once, the top registers its
       output once more (``fabric_srst_n``), and the slave and the bridge's
       fabric half take it as a synchronous reset at the next edge. An access
       pending at the assertion ends at the third edge, with the bridge half
       held from the first. No bench test times the assertion.
   * - After a core reset ``quad_ready`` is first high at the 10th
       ``core_clk`` edge after ``core_rst_n`` rises (Clocks and resets).
     - RTL read: synchronizer 3 edges, trunk 2, hub delay 3, so the reset ends
       at the 8th edge; ``quad_ready`` is a register set at the 9th. Bench
       ``core_reset`` checks that a quad held through the reset is taken at the
       edge after the reset's end, which is the 10th.
   * - An access waiting for the core when ``core_rst_n`` falls completes with
       OKAY or ERROR, and the reset clears whatever it wrote (core reset
       bullet).
     - RTL read: the fabric half sees the reset through its own synchronizer
       and two stages, so it is held from the second or third edge after the
       assertion; an answer that crossed before completes with OKAY. The hub
       serves for up to 5 core cycles after the assertion, and every register
       a bus write reaches is cleared by the reset. Not tested by the bench.
   * - An access that starts after ``core_rst_n`` rises and before the port
       serves again gets ERROR with no effect, or waits and is served after
       the reset has ended (core reset bullet).
     - RTL read: the slave answers ERROR while the fabric half is held; once
       the fabric half is out, a request waits in the core half's synchronizer
       until the core half leaves reset. At 1.35 GHz the fabric half leaves
       last, so such an access gets ERROR. The waiting case holds only for the
       core clocks below, where the core half does leave reset.
   * - Transfers from the assertion of ``fabric_rst_n`` until the slave leaves
       reset complete with OKAY and have no effect (fabric reset bullet).
     - RTL read: the slave in reset sits in IDLE (``ahb_hreadyout`` high,
       OKAY); a transfer whose address phase the slave took at the first edge
       issues no request, because the bridge half is held from that edge.
       Bench ``slave_reset_end`` checks a write in the last cycle of the reset
       (OKAY) and in the first after it (ERROR).
   * - No fill-buffer clear follows the self-test; a head with no quad waiting
       is idle from the cycle after MBIST_BUSY clears (Memory self-test).
     - RTL read: at the test's end the tile control keeps the buffer granted
       to the rasterizer and empties the other; the rasterizer stays in its
       draw state with no tile open, and the head's idle register follows
       ``mbist_busy``, which STATUS.MBIST_BUSY shows, one edge later.
   * - A start is refused while a head holds part of a tile, so the test loses
       no quad that a head has taken (Memory self-test).
     - Release 1.4 RTL and bench ``mbist_partial``, which sends a tile without
       its last quad and sees the start refused.
   * - A start clears MBIST_DONE, and the end of the test sets it (Memory
       self-test).
     - RTL read: ``mbist_done`` clears on the accepted start and sets when the
       drain ends. A refused or ignored start does not reach the head's test
       engine.
   * - READ_TILE is set from a frame's start until its last mirror run has
       been read (register map).
     - RTL read: the buffer reads READING from ``frame_start`` until the
       gather network's second stage releases it with the frame's last run.
   * - The window origins are unsigned (register map).
     - RTL read: the swath filter subtracts the 20-bit origin, zero-extended,
       from the sign-extended warped coordinate.

A slow core clock after a core reset
------------------------------------

Release 1.4's handshake lets the core half of the bridge leave reset only
after it has acknowledged the fabric half's hold and seen the fabric half let
go. The core half clears its acknowledgement when it sees the fabric half let
go while its own reset (``hub_srst_n``) is still held. The fabric half lets go
6 ``fabric_clk`` edges after ``core_rst_n`` rises, and the core half sees that
2 edges later, while its reset ends 8 ``core_clk`` edges after the rise. With
core edges at phase *pc* and fabric edges at phase *pf* after the rise, the
acknowledgement is lost when 5\ *Tc* + *pc* > 5\ *Tf* + *pf*: never with
*Tc* at most 2.083 ns (480 MHz), depending on the phases up to 3.0 ns, and
always above. The core half then stays held, and every later access waits with
``ahb_hreadyout`` low. A fabric reset after the core reset has ended sets the
acknowledgement again while the core half's own reset is over, and the port
comes back.

Runs of the bench's ``core_reset`` test, each alone (the simulator as
``tools/`` names it, ``--threads 4`` or 2, ``--seed 1``, the bench's files from
``design.json``, ``+test=core_reset +period_ns=P``):

.. list-table::
   :header-rows: 1

   * - Core period P (ns)
     - Release 1.4 RTL (this release)
     - Release 1.3's bridge (the tree of d790843, before the handshake)
   * - 0.7407, 1.0, 1.5, 1.8, 2.0, 2.05, 2.1, 2.3
     - BENCH PASS
     -
   * - 2.2, 2.4, 2.6, 3.0, 5.0
     - BENCH FAIL: watchdog after 120.0 us in test core_reset
     -
   * - 5.0
     -
     - BENCH PASS

At 5 ns the port already hangs after the power-on reset of the bench, which
releases the core reset one core cycle before the fabric reset. A signal probe
of that run showed the fabric half let go at 41.55 ns, the core half's
acknowledgement drop at 52.5 ns with its reset still held, and the reset end at
62.5 ns with the core half held from then on.

A stimulus written for this record, spliced into a copy of the bench and not
kept in the repository, read the ID register with a limit of 2,000 fabric
cycles in five situations, at 5.0, 2.6 and 0.7407 ns:

.. list-table::
   :header-rows: 1

   * - Situation
     - 5.0 ns
     - 2.6 ns
     - 0.7407 ns
   * - After the power-on reset (core released a cycle before the fabric)
     - no answer
     - answered
     - answered
   * - After a fabric reset that follows
     - answered
     - answered
     - answered
   * - After a core reset alone
     - no answer
     - no answer
     - answered
   * - After a fabric reset once the core reset has ended
     - answered, and a head register written and read back
     - answered, and written and read back
     - answered, and written and read back
   * - After a core reset inside a fabric reset released after it
     - answered
     - answered
     - answered

The interface specification (Clocks and resets) and the integration notes
(Clocks) state the limit and what a system does about it. The bench runs only
at 1.35 GHz apart from ``late_answer``, which slows the core clock after the
power-on reset and applies only fabric resets, so no bench test sees this
fault; no test was added in this release, and the RTL is unchanged. A mend
would keep the acknowledgement until the core half's own reset has ended.
