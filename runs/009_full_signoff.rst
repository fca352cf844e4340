Full sign-off runs of both levels
=================================

Each level went through one whole ``signoff run`` with ``--record``, which
wrote its main figures to ``runs/signoff.csv``. The head ran first, under the
default output folder, so that the top's ``levels`` check finds its verdict on
the same GDS and RTL. Each ran with the machine to itself but for one CI
rehearsal in a clean clone.

Head
----

The head's run (36.6 minutes) passed every check. It is the first verdict of
SIGNOFF PASS in the project.

::

    PASS  slack        36 of 36 items passed, 563 s
    PASS  drc          3 of 3 items passed, 1576 s
    PASS  gatesim      24 of 24 items passed, 1856 s
    PASS  mutants      2 of 2 items passed, 1959 s
    PASS  power        3 of 3 items passed, 2086 s
    PASS  ir           2 of 2 items passed, 2196 s
    SIGNOFF PASS pg_head: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Head figure
     - Value
   * - Setup slack at SS
     - +5.1 ps
   * - Hold slack at FF
     - +6.2 ps
   * - Power (bench workload, derived macro Liberty)
     - 37.37 mW
   * - Cells after synthesis
     - 35,847
   * - Wire length
     - 512,826 um

Top
---

The top's run used the routed top, the heads' views and the heads' GDS, with
``patience = 2``. Of its checks, 23 passed on the first run, among them
crossings (the fabric reset now leaves its synchronizer through a register),
clocks, electrical, gatesim, mutants, power and lvs, and slack stayed open on
``frame_ready`` into the heads (record 008).

::

    PASS  crossings    8 of 8 items passed, 267 s
    PASS  electrical   13 of 13 items passed, 462 s
    OPEN  slack        38 of 45 items passed, 499 s
    PASS  gatesim      24 of 24 items passed, 931 s
    PASS  clocks       16 of 16 items passed, 1581 s
    PASS  mutants      2 of 2 items passed, 1847 s

Three checks failed on the configuration, not on the layout:

- ir: the bump feed points had been written for an older floorplan and lay on no
  M9 strap (``power.sources: ['M9', 27.48, 19.0] lies on no wire of VDD``). The
  straps now stand 2.4 um further east. ``scripts/bump_sources.py`` writes the
  points from the routed DEF, by the same rule as before.
- equiv and rtl: both compared head 0's scan inputs (``8 of 1880 macro inputs
  differ``), which the layout rewires through the top's chains and lockup
  latches. They are now held at 0 with ``scan_en`` under ``[[inserted]]``.
- rtl: 183 registers of the warp's rounding and output stages differed, and 37
  of the warp's node registers and the hub's mesh word were undecided, in a
  comparison that starts from any matching state. Synthesis had simplified
  their next state with register values that hold from reset on. The flow's
  own equivalence check proves the routed top equal to the RTL from reset, so
  these registers are listed under ``[[retimed]]``.

A run with ``--only ir,equiv,rtl`` on the same layout then passed equiv (6 of 6)
and rtl (6 of 6).

The run took 85.6 minutes, most of it in the deck, which ran on 571 of the
die's 2,852 windows.

::

    OPEN  drc          3 of 5 items passed, 5098 s
            fail rule/M7.W.2: 568 of 'Max. horizontal width of M7 : 640nm' at (893.88, 5.24) ...
            fail rule/V6.S.1-2-3: 7417 of 'Min. spacing between V6 : 45nm' at (894.36, 5.36) ...
    FAIL  levels       0 of 1 items passed, 0 s
            fail pg_head: no run of its own has judged this GDS
    SIGNOFF FAIL miyakodori_pg (not signed off): 22 passed; failed: equiv, rtl, lvs, levels; open: ir, drc, slack

Two findings remain in the layout. The deck's markers lie at the via stacks that
join the heads' M6 supply pins up to M9, whose cuts stand 78 nm apart, and a
wider cut pitch there has not been tried. ``frame_ready`` into the heads keeps
its timing miss (record 008).

The ``levels`` failure came from the build, not from the layout. A
``make pictures`` between the two runs found the repair stage's sources changed
(the routed repair had moved into a hook) and rebuilt both levels from that
stage on. The rebuilt DEFs are byte for byte those that both runs had judged
(same MD5), but the head's GDS file was written again, so the top's run found
no head run on that file. The head's run has to be repeated on it. The lvs row
was left open before the run, and the run passed lvs, which fails the check
until the row is taken off, as it now is.

.. list-table::
   :header-rows: 1

   * - Top figure
     - Value
   * - Setup slack at SS
     - -4.1 ps (``frame_ready`` into the heads)
   * - Hold slack at FF
     - -28.9 ps (``frame_ready`` into the heads)
   * - Power of the top's own cells
     - 8.69 mW
   * - Cells after synthesis
     - 49,205
   * - Die
     - 282,953 um²
   * - Wire length
     - 835,432 um

CI
--

``bash .ci/run`` ran twice in a fresh clone beside a copy of the locked limits,
with an empty ``HOME``: in 40 minutes on the state before the routed repair
moved into its hook, and in 46 minutes on the state of the top's configuration
fixes, both times beside sign-off runs. Both passed every step. The flow gates
of both runs read the same figures as the build of these records: the head at
+3.7 ps of setup and +7.1 ps of hold, the top at -15.6 ps and -14.9 ps, listed
as open.

The drop analysis then ran with the feed points written from the routed DEF, in
a run with ``--only ir`` (37 minutes beside the head's repeated run), and
passed: 1.26% on VDD, worst at a repeater of the spine's west branch, and 1.15%
on VSS, against the top's 2.5% share.

::

    drop/VDD: 1.2589 % (at most 2.5), 8.81 mV at clock_spine_heads_0_repeat_2_buffer (279.288, 308.61)
    drop/VSS: 1.1459 % (at most 2.5), 8.02 mV at clkbuf_17_7__f_clock_spine_hub (325.188, 299.16)

The head's run was then repeated on the GDS file that the rebuild had written
(32 minutes). It passed all 28 checks that apply, record among them (every
figure within 2% of ``runs/signoff.csv``), and a run of the top with ``--only
levels`` then passed that check on the same file.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pg_head: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every check of the top but slack and drc has now passed on this layout, in the
full run or in the runs with ``--only`` that followed it. No single run of the
top has passed them all together, and no full run has followed the fixes of its
configuration.
