Block abstract and timing views
===============================

The block now has a LEF abstract and a timing model at SS, TT and FF of its
own, written from the routed layout of the release run (record 016), whose
build was copied and not routed again. ``make -j3 top-views``, ``make -j4
check-top-views``, ``make check-top-lef`` and ``make test-top-lef`` ran on
that copy at commit 7f30a33, each session on one thread.

Views
-----

``flow/top_abstract.tcl`` reads the routed block with the heads' views of one
corner and the block's extracted parasitics, in functional mode, one corner a
session. It reads a copy of the block's constraints without
``set_driving_cell``, as the head's views are written, and writes
``miyakodori_pg_<corner>.lib`` with ``write_timing_model``. The slow corner's
session also writes ``miyakodori_pg.lef`` with ``write_abstract_lef
-bloat_occupied_layers``. Each session then reads the full constraints again
and records the mean clock arrival and the reference register that the port
budgets count from, and the slack of every south-edge and AHB-Lite port with
the heads by their views.

The model's arcs were read against the session's own path reports. Each
setup and hold arc at an input holds the path to the capturing register with
the 5% derates applied (late data and early clock for setup, early data and
late clock for hold), the clock's insertion delay from the block's clock pin
and the register's check time, but not the clock uncertainty. For
``quad_valid`` at SS the fall table reads -427.17 ps at zero slew, against
232.8 ps of data, 674.2 ps of clock and 14.2 ps of setup time in the session.
The clock-to-output arcs are nominal, without derates: the late group holds
the longest path and the group with an ``sdf_cond`` the shortest. At
``quad_ready`` at SS the chip check below reaches the port at 957.6 ps
through the model without derates, and the block's own timing at 1,004.6 ps.
With the 5% late derate on the model's delay arcs the two slacks agree within
0.8 ps.

.. list-table::
   :header-rows: 1

   * - Part of the model
     - Contents
   * - Clock pins ``core_clk``, ``fabric_clk``
     - clock, minimum and maximum clock tree path, minimum pulse width and
       period
   * - 225 inputs
     - setup and hold against their clock, over the clock and data
       transitions, derated
   * - 307 outputs
     - clock to output over the clock transition and the load, nominal
   * - Every pin
     - one capacitance, the pin and its routed wire together
   * - Left out
     - clock uncertainty, credit for clock paths shared inside the block,
       exceptions with ``-through`` or ``-to``, power, shift mode

The LEF holds the 911.088 x 309.96 um outline, the 557 signal pins on M4
(west edge) and M5 (south edge) at their routed rectangles, ``VDD`` and
``VSS`` as 43 M9 straps each, and obstructions over the whole outline on M1
to M9.

Chip check of the model
-----------------------

``scripts/top_model_slack.tcl`` links ``tests/cases/top_views/miyakodori_pg_chip.v``,
one instance of the model, and times it at SS for setup and at FF for hold
with ``tests/cases/top_views/miyakodori_pg_chip.sdc``. That file counts each part
once. The clock uncertainty (22.2 and 8 ps on the core clock, 75 and 8 ps on
the fabric clock) is set on the clocks, since no arc holds it. The 5% derates
are set on the model's delay arcs only, since its checks hold them already. No
clock latency is set, since the arcs start at the clock pins. The driving cell
and the 10 fF load are those of the block's constraints.

The budgets (300 ps on ``quad_*`` and ``frame_*``, 1.25 ns on ``ahb_*``)
count from the block's reference register, which sign-off picks at the mean
arrival of the port registers. The timer takes that register's late arrival
for setup at an input and for hold at an output, and its early arrival for
the other two, so the chip check sets its delays from those arrivals:

.. list-table::
   :header-rows: 1

   * - Corner
     - Core clock mean (early, late) (ps)
     - Fabric clock mean (early, late) (ps)
   * - SS
     - 733.2 (676.1, 790.2)
     - 163.4 (152.0, 174.9)
   * - TT
     - 568.7 (525.3, 612.0)
     - 124.7 (115.8, 133.6)
   * - FF
     - 473.8 (437.6, 510.0)
     - 103.0 (95.9, 110.1)

``scripts/flat_port_slack.tcl`` times the flat chip, both routed netlists with
their parasitics as in the flat timing, with the block's own constraints, and
writes each port's slack with and without the credit for the clock path that
a port's register shares with the reference register.
``scripts/compare_top_views.py`` splits each port's difference between the
model and the flat timing into five parts that add up to it. The model against
the block's own timing is what the model gets wrong. The driving cells differ
because the model folds each pin's wire into one capacitance. The shared clock
credit is one that the model can't carry. The reference register differs
because the flat run picks one inside a head (683.2 to 787.3 ps at SS). The
heads' views stand in for their netlists in the block's own timing. A port
passes within 2 ps of the flat timing, or with its parts named where the model
is within 2 ps of the block's own timing, or within the bound and reason that
``tests/cases/top_views/named_ports.txt`` gives it.

Results
-------

::

    top views: PASS, 533 ports both ways: 75 checks within 2 ps of the flat timing,
    962 named with their reason (model within 2 ps of the block's own timing),
    27 within the bounds of tests/cases/top_views/named_ports.txt, 2 with no path

All values are in ps and add up to the model's slack less the flat slack.
Negative values mean that the model gives less slack.

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - Model - flat
     - Model - block
     - Driving cells
     - Shared clock
     - Reference
     - Heads
   * - ``quad_data``, ``quad_valid``, ``quad_last`` (162)
     - setup SS
     - -3.49 to -2.58
     - +0.26
     - -0.82
     - 0
     - -2.93
     - 0
   * - ``frame_ready`` (8)
     - setup SS
     - -1.26 to -1.25
     - +0.12
     - +0.25
     - 0
     - -2.93
     - +1.34
   * - ``quad_ready``
     - setup SS
     - -36.53
     - -0.84
     - +0.12
     - -28.73
     - -7.08
     - 0
   * - ``frame_data``, ``frame_valid``, ``frame_last`` (272)
     - setup SS
     - -93.13 to -40.95
     - -0.73
     - +0.12
     - -83.18
     - -7.08
     - -2.30
   * - AHB-Lite inputs but ``ahb_hwdata`` (23)
     - setup SS
     - +0.67 to +2.46
     - -0.71
     - +2.75
     - 0
     - 0
     - -0.36
   * - ``ahb_hwdata`` (32)
     - setup SS
     - -8.41 to +1.80
     - +3.97
     - -12.00
     - 0
     - 0
     - 0
   * - AHB-Lite outputs (34)
     - setup SS
     - -13.67 to -13.37
     - +0.24
     - -1.63
     - -11.99
     - 0
     - 0
   * - ``quad_data``, ``quad_valid``, ``quad_last`` (162)
     - hold FF
     - -3.28 to -1.75
     - -0.24
     - +1.75
     - 0
     - -3.26
     - 0
   * - ``frame_ready`` (8)
     - hold FF
     - -3.91 to -3.87
     - -0.05
     - +0.05
     - 0
     - -3.26
     - -0.65
   * - ``quad_ready``
     - hold FF
     - -21.70
     - -0.01
     - +0.15
     - -19.96
     - -1.88
     - 0
   * - ``frame_data``, ``frame_valid``, ``frame_last`` (272)
     - hold FF
     - -50.41 to -22.91
     - -0.30
     - +0.15
     - -46.70
     - -1.88
     - -1.92
   * - AHB-Lite inputs but ``ahb_hwdata`` (23)
     - hold FF
     - -1.77 to +0.47
     - +0.44
     - -2.03
     - 0
     - 0
     - -0.25
   * - ``ahb_hwdata`` (32)
     - hold FF
     - -0.37 to +5.02
     - -4.31
     - +9.32
     - 0
     - 0
     - -0.12
   * - AHB-Lite outputs (34)
     - hold FF
     - -4.90 to -4.76
     - -0.37
     - +2.37
     - -6.91
     - 0
     - 0

From the model-block column on, each entry gives the part with the largest
magnitude in its group. The largest difference is ``frame_data[206]`` at setup, 51.74 ps through
the model against 144.87 ps flat, of which the shared clock credit is 83.2 ps.
The frame streams leave the heads' registers, whose clock path shares the
spine with the reference register, and the model can't give that credit back,
so it is pessimistic there. ``ahb_htrans[0]``, which the block does not read,
has no path in any timing and no arc.

The model meets every budget. Its worst slacks against the flat timing's are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS, model (flat) (ps)
     - Hold at FF, model (flat) (ps)
   * - South-edge inputs
     - 14.91 (17.59), ``quad_data[111]``
     - 23.99 (27.09), ``quad_data[81]``
   * - South-edge outputs
     - 30.45 (71.95), ``frame_data[115]``
     - 2.90 (25.84), ``frame_data[193]``
   * - AHB-Lite inputs
     - 819.83 (817.71), ``ahb_hready``
     - 16.42 (16.18), ``ahb_haddr[10]``
   * - AHB-Lite outputs
     - 892.27 (905.68), ``ahb_hreadyout``
     - 45.24 (50.01), ``ahb_hrdata[25]``

Failures on the way
-------------------

A first chip check without derates put the model 47 ps ahead of the block's
own timing at ``quad_ready``, which showed that the clock-to-output arcs are
nominal. The comparison then failed with the driving cells counted into the
model's error (``top views: FAIL, 78 problems``), and, once the clock and data
drivers were split off, still on the write data:

::

    top views: FAIL, 27 problems, ahb_hwdata[12] setup: model 935.82 ps,
    flat 941.52 ps, block's own timing 941.52 ps, driving cells -7.71 ps

``ahb_hwdata[11]`` shows the cause. Its pin has 27 ps of routed wire to its
first buffer. The chip's driver takes 24.9 ps into the lumped 19.9 fF and
gives a 50.6 ps edge, against 16.0 ps and 60.2 ps on the routed wire, and the
model's table, read at the sharper edge, gives the path up to 4.3 ps less
delay than the block's own timing. ``tests/cases/top_views/named_ports.txt`` allows
the write data 5 ps for that reason.

LEF check
---------

::

    block lef: PASS, 557 signal pins match the routed DEF in name, layer and rectangle;
    supply VDD 43 shapes on M9, VSS 43 shapes on M9
    test: block LEF check on a copy of build/miyakodori_pg/abstract/miyakodori_pg.lef
    with frame_data[37] moved by one track
    block lef: FAIL, differences 1: frame_data[37] at M5 172.944 0 172.968 0.084 in the LEF,
    M5 172.896 0 172.92 0.084 in the DEF
    test: PASS, the block LEF check failed the moved pin

Run times
---------

.. list-table::
   :header-rows: 1

   * - Target
     - Time
   * - ``make -j3 top-views`` (three sessions side by side)
     - 1 min 1 s
   * - ``make -j4 check-top-views`` (two flat and two model sessions)
     - 2 min 15 s
   * - ``make check-top-lef``
     - 0.9 s
   * - ``make test-top-lef``
     - 1.2 s

Not checked
-----------

Shift mode has no model, and the TT model was checked only for its pins, arcs
and capacitances. The model keeps arcs that functional mode cuts, since the
writer leaves out exceptions with ``-to``: clock-to-output at ``scan_out[0:7]``
and setup and hold at ``scan_in[0:7]``. ``scan_en`` and ``test_mode`` have no
arcs, because they are held at 0. The reset inputs' arcs were not compared.
The Liberty area (160,045 um²) is the cells' area, not the outline. The LEF
has no antenna values, was read by no router or sign-off run, and its
obstructions cover the supply straps on M9. The reason given for the write
data was traced on ``ahb_hwdata[11]`` alone. No sign-off run followed, since
neither level's layout or constraints changed.
