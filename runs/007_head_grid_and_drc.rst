Head power grid, scan-enable tree and M4 spacing
================================================

The head's full sign-off run (record 005) left three physical faults: a static
drop of 2.04% on VDD and 1.59% on VSS against the head's 0.5% share, 58
scan-enable pins at 453 ps of slew behind one repair buffer, and 248 M4.S.2
markers at the macros' pin edges. The drop and the markers were traced in
``--only`` runs on the routed head before the flow was changed, and the head then
went through one full sign-off run.

The drop sat at the M1 pins of clock buffers, never at a macro. The worst pin,
``macro_clock_feed_buffer_6`` at (35.69, 233.55), is at the west end of a rail
in the pin channel of the second macro pair. With M5 straps at 5.4 um each
channel row of 5.8 um met one strap of each net, 3.7 um from that end. Three
macro clock feed buffers and the clock root buffer stood together on that rail
and drew 133 uA through 3.7 um of M1 and M2 rail (about 28 ohm/um together),
which gave 10.5 mV of the 14.3 mV. In the logic band six feed buffers shared
the rail at y = 172.53 um and drew 176 uA through one via stack of about
20 ohm, which gave 4.6 mV. Of 117,022 supply pins, 118 were above 3.5 mV, 110
of them in the pin channels.

Sign-off's drop analysis was run again on that placement, with the same power
for each instance and the grid rebuilt at other M5 settings. Wider straps do
little, since the rail and the stack carry the current before it reaches the
strap, while a shorter pitch shortens the rails and shares the current among
more stacks.

.. list-table::
   :header-rows: 1

   * - M5 straps
     - VDD drop
     - VSS drop
   * - 0.12 um at 5.4 um (stock)
     - 2.04%
     - 1.59%
   * - 0.216 um at 5.4 um
     - 1.90%
     - 1.38%
   * - 0.12 um at 2.7 um
     - 0.60%
     - 0.49%
   * - 0.216 um at 2.7 um
     - 0.42%
     - 0.34%
   * - 0.12 um at 2.16 um
     - 0.40%
     - 0.43%
   * - 0.12 um at 1.8 um
     - 0.33%
     - 0.35%
   * - 0.12 um at 1.35 um
     - 0.25%
     - 0.30%

The M5 pitch is now 1.8 um, a third of the stock pitch, which leaves margin
under the limit without taking as many M5 tracks from the router as 1.35 um. Every channel row then meets three or four straps of each net, with its
ends at most 1.74 um from one, and in the logic band no cell is more than
0.9 um of rail from a stack. The M6 straps, which are the head's
supply pins, the outline, the pins and the macro places are unchanged, and the
head's LEF view is the same as before.

``scan_en`` and ``test_mode`` are held by case analysis in both modes, so
repair saw no slew on their nets, and timing repair had left 58 scan-enable
pins behind one BUFx2. The global-route stage now lifts the case analysis on
the ports that the head's settings name (``scan_en`` and ``test_mode``), repairs
slew and load on them, and reads the SDC again. The flow's timing on the final
parasitics, with the case analysis lifted, puts the worst of the 11,436
scan-enable pins at 244 ps at SS, against the 320 ps limit, and sign-off's
electrical check passes in both modes.

Every M4.S.2 marker lay inside a macro. The SRAM's abstract puts some signal
pins on the track of a supply pin, with 24 nm between the signal pin's inner
edge (where the router's wire ends) and the supply pin, against the 40 nm
end-to-end rule. The GDS merge had drawn the SRAMs' LEF pins into their cells,
so the deck read the abstract as a layout. The merge now leaves a macro without
a layout as an empty cell, which sign-off takes as a black box: it draws the
LEF pins itself, checks the router's wires against them, and leaves the
abstract's own markers out.

The M4 shapes at the first marker, as read from the GDS before the change
(layer 40 is M4, datatype 251 its pins)::

    40/0   pg_head          (17.088,65.136;17.25,65.16)    the router's wire onto wd_in[8]
    40/251 fakeram7_256x32  (17.226,65.136;17.25,65.16)    the pin wd_in[8]
    40/251 fakeram7_256x32  (17.274,65.088;25.538,65.184)  a VDD pin of the same macro

In the first layout with the new grid and the scan-enable tree, ``bq_data[43]``
and ``bq_data[163]`` reached their registers through four hold buffers where
they had had three, the fourth a BUFx4 added at global route. These paths missed
setup at SS by 3.3 ps in a ``--only slack,electrical,drc,routing`` run, and the
flow's extracted timing gave them 35 ps of hold to spare at FF. Hold repair at
global route now keeps 10 ps of setup slack on the paths that it pads, and that
fourth buffer is now a BUFx2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Static drop, VDD
     - 2.04% (14.3 mV)
     - 0.33% (2.28 mV)
   * - Static drop, VSS
     - 1.59% (11.1 mV)
     - 0.30% (2.13 mV)
   * - M4.S.2 markers
     - 248
     - 0
   * - Worst scan-enable slew, SS
     - 453 ps on 58 pins
     - 244 ps in the flow's timing with the case analysis lifted; sign-off's
       worst slew in the head is 244.5 ps
   * - Sign-off setup at SS
     - +1.8 ps
     - +5.1 ps
   * - Sign-off hold at FF
     - +7.7 ps
     - +6.2 ps
   * - Flow final setup / hold
     - +2.0 / +10.5 ps
     - +3.7 / +7.1 ps
   * - Hold buffers
     - 2,448
     - 2,408
   * - Router violations
     - 0
     - 0

The "before" figures of the drop and of M4.S.2 are from ``--only ir`` and
``--only drc`` runs on the layout that the work started from, which gave the
same values as the full run of record 005. The flow figures and the hold
buffers are from that layout's final report. The sign-off slack and the
scan-enable slew are from the full run of record 005, and were not measured
again on that layout.

Lines from the reports::

    fail drop/VDD: 2.039 % (at most 0.5), 14.3 mV at macro_clock_feed_buffer_6 (35.694, 233.55)
    fail rule/M4.S.2: 248 of 'Min. horizontal spacing between M4 : 40nm' at (17.27, 65.15) ...
    fail setup/func/SS: -0.003293 ns (at least 0), bq_data[43] to u_filter.in_data[43]$_DFF_P_/D
    drop/VDD: 0.32614 % (at most 0.5), 2.28 mV at macro_clock_feed_buffer_6 (39.042, 165.51)
    drop/VSS: 0.30414 % (at most 0.5), 2.13 mV at clkbuf_leaf_2_core_clk (40.122, 210.06)
    slew/shift/SS: 0 pins over; worst u_mbist._2386_/B3 0.2445 ns (at most 0.32)
    SIGNOFF FAIL pg_head (not signed off): 24 passed; failed: ir, drc, electrical; open: record

The last line is the head's full sign-off run after the changes. Every check
that applies passed but ``record``, which has no recorded run of the head to
compare with. The three failures were only the rows of ``signoff/pending`` that
named the faults, which sign-off asks to remove once nothing fails under them,
and they are removed.

A second ``--only drc`` run with ``--seed 2`` drew another 64 windows and
passed too.

Some things were left unchecked. The deck runs on 64 of the die's 319 windows a
run, so the two draws do not cover the whole die, and M4.S.2 is only known to
be gone from the windows drawn. The denser grid brings more via arrays. The
markers in rules that stock blocks break too went from 26,620 to 48,332, mostly
V2.M3.AUX.2 (3,011 to 9,068) and V4.M5.AUX.2 (7,417 to 21,033), and these are
not judged. The top has not been built on the head's new views. Its flow reads
the head's LEF view, which is the same as before, and the head's timing views,
which have changed.
