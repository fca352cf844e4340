# Miyakodori-PG

**Release 1.6: signed off at both levels under the release bars, from one
clean `make release` of commit 3478927 (record 032).** Release 1.6 mends the
reset handshake of the clock-domain bridge: the AHB-Lite port now serves again
after any reset of either domain, in any order, at any `core_clk` from 200 MHz
to 1.35 GHz, where release 1.5's bridge hung below about 480 MHz unless the
fabric reset ended last (record 031). The bench test `reset_orders` covers
power-on resets in every order and core resets alone at core periods from 0.74
to 5 ns, and fails on release 1.5's RTL. The top was laid out again from the
mended RTL, with its clock spine now balanced on the extraction that sign-off
reads; the head is unchanged. The release run gives SIGNOFF PASS at both
levels with every recorded figure repeated, and the project's checks and flat
timing pass in it; CI from another clean clone of the same commit passed with
the same hand-off checksums. Open, and listed in the release notes: the head's
mutant draw leaves one survivor, a clock gate held open, equivalent by
argument, and the equivalence arguments are not proved; the top's hold repair
aims past its margin, and its hold buffers rose from 2,247 to 3,094 with the
new clock tree; the top's static drop on VSS rose to 2.35% of its 2.5% share;
the block's model covers functional mode only; and the tile macros are the
kit's abstracts and stay empty in the GDS.

Miyakodori-PG is the pattern generator of a direct-imaging writer with eight
optical heads. It takes fractured convex quadrilaterals from the host on one
160-bit stream, warps every vertex through a per-panel 8 x 8 bilinear distortion
mesh, and broadcasts the warped quads to eight copies of one head partition.
Each head rasterizes its swath into a double-buffered 256 x 128 gray tile held
in 32 256x32 SRAM macros, resamples the tile at the positions of a tilted
micromirror array, and sends the mirror states on its own 32-bit frame stream.
You configure it over AHB-Lite. The block is built on ASAP7 for 1.35 GHz.

![Routed top level: eight heads in one row, the hub between heads 3 and 4](runs/pictures/miyakodori_pg_routed.png)

## Targets and results

Each figure names the run that gave it (records in `runs/`).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| 256x64 macro withdrawn | an instance fails at setup | setup stops on `tests/cases/withdrawn_macro` | `make test-withdrawn-macro`, 031 |
| Tile buffers | 2 Mbit on shapes of at most 8 kbit, 2 x 4 interleave | 256 x `fakeram7_256x32` (8 kbit), 32 a head | RTL |
| Trajectory to packer | at most 8 cycles | 8 (`FIGURE mirror_latency`), held by an assertion and by LATENCY read in mid-frame | bench `test=workload`, `test=backpressure+ready_patterns`, 031 |
| Self-test | every word of every macro, 0 miscompares | 256 macros at once, 0 miscompares; stuck bits found at the expected macro, address and count | bench `test=mbist`, `test=mbist_fault`, 031 |
| Throughput | 8 to 16 lanes, at least 8.0 states a cycle, lane efficiency 0.98 | 8 lanes, 8.000 states a cycle, efficiency 1.00 | bench `test=workload`, 031 |
| Core clock, setup at SS | 740.7 ps, 22.2 ps uncertainty, 5% OCV | head +10.5 ps, top 0.0 ps (lockup latches, every other path met) (sign-off); flat timing met in both modes | 031 |
| Hold at FF | 8 ps uncertainty | head +6.1 ps, top +5.3 ps in both modes (sign-off); flat +5.3 ps | 031 |
| Top's hold buffers | fewer than 5,000 | 3,094 (2,247 in release 1.5, 15,417 in release 1.2) | 031, 024 |
| Fabric clock | 400 MHz, asynchronous | met in the top's sign-off timing; crossings bounded to one core period | 008 |
| Cells | head 36,000 planned; top 48,059 as the design specification now plans it (30,000 before) | head 36,672, top 48,050 by synthesis against the head's view (36,640 and 48,042 by the sign-off's count); the top's routed cell area 10,164 um² (10,109 in release 1.5) | 031 |
| SLVT | at most 28% of cells | head 10.86%, whole chip 9.92% of standard cells in the final routed layouts | 031 (`make check-slvt`) |
| Partition utilization | 62% at the start | 61.96% | 002 |
| Logic band density | at most 65% | 48.4% (densest 10 um bin 58.5%) | 002 |
| Channels between heads | at most 12 um | 4.05 um | 003 |
| Outline | about 3:1; head at most 29,000 um², top at most 286,000 um² | head 100.548 x 285.39 um (28,695 um²), top 911.034 x 309.96 um (282,384 um²), 2.94:1 | 031 |
| Routing layers | head M1 to M6, top M1 to M7, power M8 and M9 | as specified | floorplan check |
| Static IR drop | 0.5% head, 2.5% top (2.25% aimed at) | head 0.43% (VSS) and 0.41% (VDD); top 2.35% (VSS) and 1.50% (VDD) from the bumps | 031 |
| CI from a clean clone | passes | `.ci/run` with an empty HOME in a fresh clone of commit 3478927, the release commit, passed in 67 minutes beside the release run | 032 |
| Mutants, sign-off's draw | 85% of all, 70% of control | head 96.7% (control 100%), 29 of 30, top 100% (100%); extra draws on release 1.2's RTL: head `--seed 2` 93.3% (80%), `--seed 3` 90% (100%), top `--seed 2` 90% (90%) | 031, 022 |
| Hand-off SDC | loads alone, port slacks within 0.5 ps of the project's SDC | 0.000 ps largest difference, both levels, SS and FF, both modes | 032 (CI) |
| Block LEF and timing model | pins as routed; ports within 2 ps of flat timing, or named | 557 signal pins match the DEF; 239 port checks within 2 ps, the rest named with their cause | 019, 032 (CI) |
| GDS and views rebuilt | the manifest's checksums | every file of the manifest with the same checksums in the release run and the CI rehearsal, two checkouts, the top's parasitics and the block's LEF and models included | 032 |
| Sign-off | SIGNOFF PASS at both levels | under the release bars: head SIGNOFF PASS (29 checks), top SIGNOFF PASS (30 checks), release run of commit 3478927 | 032 |

Power estimates rest on the derived macro Liberty: the head's sign-off (record 031) gives 37.29 mW, of which 24.06 mW are the 32 macros at full access, and the top's gives 306.94 mW with the eight heads (307.11 mW in release 1.5). The pictures in `runs/pictures` are made by `make pictures` from the layouts of record 031: the routed levels with each unit's cells in its own colour, the macros and the clock wires, and the supply grid hidden, and the top's routing demand at global route (`miyakodori_pg_congestion.png`).

The routed head by unit (green rasterizer, yellow gather network, aquamarine quad FIFO, pink lanes, orange self-test, olive trajectory generator, plum packer, blue swath filter and CSR block):

![Routed head by unit](runs/pictures/pg_head_routed.png)

## Documents

| Document | Contents |
| --- | --- |
| `doc/interface.rst` | Interface specification: ports, registers, arithmetic, ordering rules |
| `doc/spec.rst` | Design specification: units, memories, clocks, floorplan, budgets |
| `doc/integration.rst` | Integration notes and hand-off views |
| `doc/design_review.rst` | Review findings with their fixes and covering tests |
| `doc/release_notes.rst` | Release notes: deliverables, figures and open items of each release |
| `runs/` | Table of runs and a record of each run that decided something |
| `tools/README.rst` | The tools, their versions, and which tool runs each step |

## Building

You need the machine's installed tools: the ASAP7 platform under `$FLOW_HOME`,
OpenROAD, Verilator, KLayout, and the synthesis, layout, simulation and
equivalence tools that `tools/` names. The sign-off command `signoff` is the
project's sign-off; only its SIGNOFF PASS counts as signed off.

Before the first build, make `build/` a link to a folder that exists outside
the checkout, so that build output stays out of the repository:

    mkdir -p /var/cache/$USER/miyakodori-build
    ln -s /var/cache/$USER/miyakodori-build build

A link to a missing folder stops the first step with `mkdir: cannot create
directory 'build': File exists`. The layout runs on `LAYOUT_THREADS` (8) and
synthesis on `THREADS` (4); set either on the make line, and keep them fixed,
since a run repeats exactly only at the same thread count.

| Command | What it does |
| --- | --- |
| `make setup` | Builds the run-time macro set without the withdrawn 256x64 shape |
| `make synth` | Synthesizes the head and the top at SS |
| `make layout` | Runs the layout flow of both levels |
| `make checks` | Runs the project's own checks on the final routed layouts and handed-off netlists (scan trace and shift, SLVT share, four-state reset) |
| `make cross-partition` | Reports the routed top's clock offset to the heads, the mean arrival that the port budgets count from, and its hold buffers by interface |
| `make hold-trace` | Traces the routed top's hold paths by group: each group's clock split, skew and OCV, its ends below the hold margin on the global-route estimates and on the layout routed without repair, and the chains and slack that the repair left |
| `make pin-order` | Lists the routed top's pins by edge in `build/handoff/pin_order.txt` and checks their order against the flow's pin order, the interface specification and the heads' placement |
| `make equiv` | Proves each level's last netlist equal to its RTL |
| `make signoff` | Rebuilds every level from a clean checkout, runs each level's sign-off with `--record` (the head first), then the project's checks and flat timing |
| `make release` | `make signoff` under the release bars (`--release`, which compares the figures with the committed `runs/signoff.csv` and accepts no open item), then `make handoff` |
| `make handoff` | Gathers the hand-off views of both routed levels into `build/handoff/`, with a manifest, after writing the block's LEF and timing model and the stand-alone SDC |
| `make top-views` | Writes the block's LEF abstract and its timing model at SS, TT and FF |
| `make handoff-sdc` | Writes the hand-off SDC of each level, mode and corner, with the reference registers written in |
| `make check-handoff-sdc`, `make test-handoff-sdc` | Times both levels on the hand-off and on the project's SDC and compares every port, and sees the comparison fail on a changed budget |
| `make check-top-lef`, `make test-top-lef` | Compares the block LEF's pins with the routed DEF, and sees the check fail on a moved pin |
| `make check-top-views` | Times the south-edge and AHB-Lite ports through the block's model and compares them with flat timing |
| `make bench` | Runs the self-checking testbench on the RTL through the sign-off command's design and bench checks, once for each level: one bench of the whole block, whose head-level run checks `pg_head` inside it |
| `make pictures` | Draws the routed levels by unit and the top's routing demand at global route into `runs/pictures` |
| `make ci` | The test command: everything that CI runs on a landing |

No script or patch of a functional or metal ECO is in the tree: every release
builds both levels in full from the RTL, and the flow's only late repair is
the hold and setup repair of each level's layout.

## Hand-off

To build the hand-off views, run `make release` from a clean checkout, which
runs `make signoff` under the release bars and then `make handoff` (67 min in
release run 1.6, record 032, beside a CI run, most of it the two levels' sign-off runs; 154 min in release run 1.5, record 030, also beside CI). `make handoff`
alone builds both levels' layouts first if they are missing, without signing
them off. It writes these files into `build/handoff/`, and `MANIFEST` there
lists each one with the step that generated it, the commit and its SHA-256.
The manifest does not say whether the build was signed off: each level's
sign-off verdict is the last line of its run and is kept in
`build/signoff/<level>/report.json`. Both GDS files are written without a
date, so a rebuild of the same commit gives the checksums of its manifest.

| Files | Contents |
| --- | --- |
| `miyakodori_pg.gds`, `pg_head.gds` | GDS of the top with the eight heads merged in, and of the head; the tile macros are empty cells |
| `miyakodori_pg.v`, `pg_head.v` | Routed netlists; the top's instantiates `pg_head` as a module reference |
| `miyakodori_pg.def` | Routed layout of the top |
| `miyakodori_pg.spef`, `pg_head.spef` | Extracted parasitics of both levels |
| `miyakodori_pg.lef` | The block's abstract: outline, signal pins at their routed places, `VDD` and `VSS` on the M9 straps, obstructions |
| `miyakodori_pg_SS.lib`, `miyakodori_pg_TT.lib`, `miyakodori_pg_FF.lib` | The block's timing model in functional mode, one corner a session |
| `pg_head.lef`, `pg_head_SS.lib`, `pg_head_TT.lib`, `pg_head_FF.lib` | The head's partition abstract and its timing views, one corner a session |
| `miyakodori_pg_<mode>_<corner>.sdc`, `pg_head_<mode>_<corner>.sdc` | Constraints of both levels for `func` and `shift` at SS, TT and FF, which load with nothing outside the folder |
| `pin_order.tcl`, `pin_order.txt` | The placed pin order, and the table of every south and west pin read from the routed top |
| `runs.rst`, `signoff.csv` | The table of runs, and the figures that the last sign-off runs with `--record` wrote (committed; `make signoff` rewrites them for this build) |

The integration notes tell you how to use them: how to place and time the
block from its LEF and model and what the model leaves out, which SDC to read
at each corner, the clock arrival that your hub must meet, the port budgets,
resets, scan chains, the tile macros, the supply grid and the known
limitations.

`make bench` needs no layout and takes about 4 minutes. Each level's run ends
in `SIGNOFF PARTIAL (not signed off)`, as every run of a few checks does, and
the make command's exit status is the verdict. The output is in
`build/ci-function-<level>.log`, with each test's log and `report.json` in
`build/bench/<level>/`.

The tools, their versions and which tool runs each step are in
`tools/README.rst`. The sign-off command is not part of the project: its checks
are configured in `signoff/`, and nothing here copies or wraps them.
