# Sandbar-FE

Sandbar-FE is one slice of a fabric element chip: a 12-link shared-buffer Clos switch element in ASAP7 at
1.1 GHz. Each link is a 32-bit cell stream carrying 64-byte cells and, in the reverse direction, credit reports.
Every ingress link has its own 48-cell buffer shared by 12 queues, a link selector charges each cell against the
downstream buffer of its chosen egress link, and a matcher pairs buffers with egress links once per 16-cycle cell
time under stage-to-stage credit flow control. The block is implemented flat as one level, `sandbar_fe`, with
17 SRAM macros, and is delivered in two outlines: the base one and a reduced one that gives the north 5% of the
height to a grown neighbor.

![Routed base outline](doc/images/base_7_final.png)

The picture is the routed base outline of release 1.4 (run 19): the macro row of cell buffers, descriptor
SRAMs and route tables along the north edge, the link logic below it, and the link pins on the south edge.
Congestion maps and the reduced outline are in [doc/images](doc/images/).

## Status

Each release is named by its commit. The release table gives the sign-off run of each.

| Release | Commit | Sign-off | Change |
|---|---|---|---|
| 1.0 | 63bc84a | `SIGNOFF PASS` with `--release` for both outlines (run 11, [runs/11_release_1_0.rst](runs/11_release_1_0.rst)) | first hand-off |
| 1.1 | 9eb71f0 | `SIGNOFF PASS` with `--release` for both outlines (run 13, [runs/13_release_1_1.rst](runs/13_release_1_1.rst)) | area recovery: registers may store the complement, and the placement keeps cells off the macro row |
| 1.2 | c42163f | `SIGNOFF PASS` with `--release` for both outlines (run 15, [runs/15_release_1_2.rst](runs/15_release_1_2.rst)), figures recorded in run 14 ([runs/14_power_recovery.rst](runs/14_power_recovery.rst)) | power recovery: clock gating, spare cells |
| 1.3 | not released | ECO layouts on release 1.2: `SIGNOFF PASS` with `--record` (run 16, [runs/16_link_off_eco.rst](runs/16_link_off_eco.rst)) and with `--release` at commit 4ae643d; release 1.2's own configurations were not run with `--release` at that commit | LINK_OFF, a per-link disable, in metal only from the release 1.2 spare cells; set aside while release 1.2's faults were mended |
| 1.4 | not yet released | `SIGNOFF PASS` with `--record` for both outlines laid out from commit 12e02cd (run 19, [runs/19_north_port_layers.rst](runs/19_north_port_layers.rst)), after the layouts of runs 17 and 18 ([runs/17_release_1_4.rst](runs/17_release_1_4.rst), [runs/18_short_edge_gaps.rst](runs/18_short_edge_gaps.rst)); the `--release` runs are still to be made | mends three faults of release 1.2: the credit window, cells toward DQUEUE 12 to 15, and an AXI access right after a short clk-domain reset |

**Release 1.4** mends three faults of release 1.2 in the RTL and lays both outlines out again from it
(runs 17 to 19).

- The credit window is counted for the matcher's first request step that uses a report (interface, section
  6.2). One flow per link at W = 6 and QUEUE_CAP 15 lost one cell time in 16 at 8 of the 16 phase
  relations between neighboring cell times, and now keeps one cell per cell time at all of them. W covers a
  link delay of up to 8W - 25 cycles each way, 23 cycles at the reset value.
- Every cell sent on a link, DQUEUE 12 to 15 included, counts against BUF_SIZE until a report accounts
  for it. Cells toward those queues had left committed at their send and could overrun the downstream buffer.
- An address that the AXI slave accepts after the rising edge of clk that ends the first cycle with rst_n low
  is held and done after the reset with its own response. It was answered SLVERR.

Each fault has a testbench test that fails on release 1.2's RTL and passes on release 1.4's. The circuit run
now shifts every neighbor's cell time by each of 0 to 15 cycles at link delays of 0 and 29 cycles, the
workload's neighbors count cells toward DQUEUE 12 to 15 in their buffers, and the reset run raises its
accesses in the first cycle after the reset.

The core M8 straps end 160 nm short of each SRAM, so that they keep the kit's spacing to the M8 pads of the
stacks at the SRAMs' edges (run 18, [runs/18_short_edge_gaps.rst](runs/18_short_edge_gaps.rst)). An own check
measures every gap at an M8 or M9 edge under 120 nm over the whole die, from corner to corner as well
(`make check-short-edges`), where sign-off's drc reads a fifth of the die's windows along the edges' common
projection.

The port nets of the 13 scan pin pairs above the macro row run on M6 and M7 alone, with three times those
layers' spacing (`flow/north_ports.tcl`; run 19, [runs/19_north_port_layers.rst](runs/19_north_port_layers.rst)).
Their first cells lie 80 to 90 um away, south of the row or in the gap, and the Liberty views part from flat
timing the more resistance and capacitance such a wire has. With these layers every port of both outlines is
within 3.82 ps of flat timing, against the view check's 5 ps.

Both outlines, laid out from commit 12e02cd, gave `SIGNOFF PASS` with `--record`, 28 checks passed for
`sandbar_fe` and 29 for `sandbar_fe-reduced` with its frozen check, and every other check of `make signoff`
passes: the view check, the short-edge check and the rest of the own checks, and the pin and spare
comparisons. Release 1.4 is not signed off with `--release` yet.

LINK_OFF (release 1.3) was built in metal alone on the release 1.2 layouts and is not part of release 1.4,
which has no LINK_OFF bit. Its ECO configurations and make targets start from the release 1.2 final DEFs,
which this tree no longer builds, so they run only at release 1.3's commit (a5819c6, which holds run 16).

Open points, none of which fails a check:

- Of the mutants that sign-off drew on release 1.4's RTL, three survived the bench of run 19's record. Two
  change when the report bank of an rx link loads (its clock gate held open, or its low half loaded at beat
  1 of every cell). The bank is read only in the cycle of report_valid, which follows the loads of beats 1
  and 2 of the reporting cell, so no output changes and no test at the ports can catch them. The SRAM
  read-capture enable of earlier releases is the third (run 9). Two mutants of a second draw (`--seed 2`) in run 16 survive in code that release 1.4 keeps
  (a bit of a cell buffer's take mask, a queue FIFO's write condition), and no test answers them yet (run 16,
  section 7, gives how each can be reached).
- W = 1 to 3 cover no link (interface, section 6.2). The circuit run covers each of the 16 cell-time
  shifts at link delays of 0 and 29 cycles, not every pair of shift and delay, and its neighbor model places
  cells toward DQUEUE 12 to 15 by a fixed rule rather than a route table (run 17, section 4).
- Release 1.2 has 6,694 hold buffers in the base outline, 2,849 of them on scan hops between clock
  branches (run 15, section 3). The stitcher's `SCAN_GROUP = branch` order was tried on one release 1.2
  layout and not adopted, because the rest of sign-off has not judged it.
- Sign-off's drc reads a fifth of the die's windows, and does not judge M8.S.6 (120 nm from an M8 edge
  of 120 to 500 nm), which stock blocks break too. The M8 pads of the rail stacks beside each M8 strap have
  282 nm edges 75 nm from the strap (2,446 in the base outline, 2,248 in the reduced one). The own
  short-edge check measures only edges under 120 nm (run 18, section 5; the grid is unchanged since, and
  these pairs were not counted again on run 19's layouts).
- The view check passes the base outline with 1.18 ps to spare: the port wire of scan_in[3] is 91 um long,
  since its chain starts in the gap 77 um east of its pin. A chain order that starts nearer the pin was not
  tried, since it changes the test patterns (run 19, section 5).
- Hold slack at FF is 4.5 ps (base) and 4.2 ps (reduced) in sign-off, against 10.3 and 5.7 ps in the flow's
  final stage on the same wires (run 19, section 4).
- The SRAM views are typical only, so paths through the SRAMs, the macros' power and the IR drop near them
  are estimates. The SRAMs' clocks stay ungated, since their views charge the clock pin on every edge.
- Sign-off's rtl check cannot pair registers that store the complement, so the modules that hold them are
  listed as retimed; a list of single registers failed it on release 1.1 (run 14, section 7). It leaves
  2,523 of 4,551 compare points to random cycles. eqcheck proves each final netlist equal to the RTL, through
  the synthesized netlist.
- In release 1.2, 6,549 flops stay ungated: data pipelines that load whenever a cell moves, 4- and 5-bit per-queue counts,
  and registers with a synchronous reset and an enable, which synthesis does not gate (run 14, section 9).
- The Liberty views take no credit for common clock paths, so they are pessimistic on outputs, and the
  hand-off SDC refers to register pins inside the block ([integration notes, section
  10](doc/integration.rst)).

Figures below are sign-off's from run 19 (both outlines laid out from commit 12e02cd, with `--record`)
unless the row says otherwise.

| Target (specification) | Base outline | Reduced outline | Run | State |
|---|---|---|---|---|
| Core clock 1.1 GHz (909 ps) at SS, 5% OCV, 27 ps setup uncertainty | setup slack +43.4 ps | +26.5 ps | run 19 | met |
| AXI4-Lite clock 550 MHz (1,818 ps), 55 ps uncertainty | slack check passes (36 of 36 items) | passes | run 19 | met |
| Scan shift 100 MHz | setup slack +6.51 ns, every register behind a clock gate timed | +6.52 ns | run 19 | met |
| Hold 8 ps at SS and FF | hold slack +4.5 ps (FF) | +4.2 ps (FF) | run 19 | met |
| Link ports 320 ps, AXI ports 900 ps | port budgets in the slack check; port skew 9 ps | port skew 14 ps | run 19 | met |
| Throughput at full load, at least 11.9 cells per cell time | 12.0 (workload run); 12.0 (circuit run, worst of three rounds with every neighbor's cell time shifted by 0 to 15 cycles at link delays of 0 and 29 cycles) | same RTL | run 19 | met |
| SLVT at most 32% of cells | 8.8% routed (own check) | 8.9% | run 19 | met |
| Power at most 144.0 mW on the workload at TT (locked goal) | 139.7 mW | 139.5 mW | run 19 | met |
| Outline 2.3:1, 42% utilization at freeze | die 353.916 x 155.520 um (55,041 um2); 42.1% placed at release 1.0, 36.7% placed and 39.2% routed at 1.4 | \- | runs 10 and 19 | met at freeze; outline kept |
| Reduced outline, north 5% removed, 48% utilization | \- | die 353.916 x 147.744 um (52,289 um2); 47.0% placed and 48.5% routed at 1.0, 41.3% placed and 43.0% routed at 1.4 | runs 10 and 19 | met at 1.0; outline kept |
| Reduced outline, logic frozen | \- | frozen check: 0 changes in logic and pin order against the base layout | run 19 | met |
| Pins identical on south, east and west edges | south, east and west identical; north in order (final DEFs) | \- | check-pins, run 19 | met |
| Spare cells for metal-only changes | 900 (750 gates and flops, 0.81% of the cells), 85.3 um2, every cell within 34.1 um of a cluster | the same 900 cells, within 32.5 um | check-spares, run 19 | in place |
| Routing M1 to M7, supply on M8 and M9 | routing and drc pass, 0 judged markers; 0 short-edge gaps of M8 and M9 under their rule over the whole die (own check) | same; drc also passes with `--seed 5` | run 19 | met |
| Static IR drop 3% per rail | VDD 1.11%, VSS 0.35% | 1.01%, 0.34% | run 19 | met |
| Cells at synthesis at most 80,000 (locked goal) | 72,480 | same netlist | run 19 | met |
| Standard-cell area at most 14,600 um2 (locked goal) | 13,146 um2 routed | 13,130 um2 | run 19 | met |
| About 47,000 standard cells (estimate) | 72,480 at synthesis, 92,742 placed and routed, BUFFER_CELLS = 48 | 93,850 placed and routed, from the base layout's netlist | run 19 | planned size corrected (runs/01_first_synthesis.rst) |

## Use

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` counts as signed
off. It also needs OpenROAD, KLayout and Verilator, the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
which names the tool of each step. The model checks need the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the sources (lock, design, bench, mutants, coverage), the flow through placement, equivalence of the placed netlist with the RTL, sign-off early on the placed design, and the floorplan, scan and target checks |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `final`, `views-outline` | one stage each, into `build/$(OUTLINE)/` (`OUTLINE=base` or `reduced`) |
| `make views` | the hand-off views of both outlines |
| `make signoff` | both outlines from the sources to GDS and views: the project's own checks and the sign-off command on each (`signoff/sandbar_fe.toml`, `signoff/sandbar_fe-reduced.toml`), then the pin and spare comparisons of the two; `SIGNOFF_FLAGS` passes options such as `--record` or `--release`. `make signoff-eco` judges the ECO layouts of release 1.3 and runs only at that release's commit |
| `make OUTLINE=... BUILD_DIR=build/eco/OUTLINE final views-outline` | at release 1.3's commit, an ECO layout of release 1.3: the patched copy of the sources (`make eco-src`, in `build/eco/src`), its synthesis (`make eco-synth`), the ECO stage on the release 1.2 final DEF, and the release 1.2 final stage and views; a folder under `build/eco/` selects the patched sources for every target |
| `make eco-patch` | the patch table, pairing list and scan hops of `eco/` written anew from the release 1.2 layouts |
| `make eco-masks`, `eco-masks-bad` | the layers that differ between an outline's release 1.2 GDS and its ECO GDS; the same report seen to fail on unreadable inputs |
| `make eco-timing`, `eco-lef-pins`, `eco-logic`, `eco-rtl-proof`, `eco-rtl-proof-bad`, `eco-eqcheck-bad` | in an ECO build folder: slack overall, through the patch and into the new scan hops; the LEF pins against release 1.2; the reduced ECO logic against the base one; the edited modules against their release 1.2 text; the layout equivalence seen to fail on two swapped patch connections |
| `make eqcheck`, `eqcheck-final` | the synthesized netlist proved equal to the RTL, and the placed netlist (or the stage that `EQCHECK_STAGE` names) or the final one equal to the synthesized one |
| `make check-pins`, `check-spares` | the pins and the spare cells of the two outlines' final DEFs compared |
| `make rtl-proof`, `rtl-proof-bad` | each module edited since release 1.1 proved equal to its release 1.1 text, register by register |
| `make gating-report` | clock gating coverage per module, clock edges removed on sign-off's workload and power by class, after `make signoff` |
| `make hold-report`, `hold-report-bad` | where the hold buffers of the final netlist end, and how many stand on scan hops within one clock branch and between branches, after a layout; the same script seen to fail on a hold buffer that drives nothing |
| `make retimed-list` | the modules listed as retimed for sign-off's rtl check, written from the register record and compared with the committed list |
| `make check-short-edges`, `check-short-edges-bad` | every gap at an M8 or M9 edge under 120 nm in an outline's final GDS, over the whole die and from corner to corner, against the kit's spacing for the two edges' lengths; the same check seen to fail on a layout of known gaps and on one without M9 |
| `make scan-sim`, `xcheck`, `check-targets` | the reset value and stored polarity of every flop against the RTL, then scan shift through every chain; four-state reset check; SLVT share and utilization |
| `make check-views`, `check-views-bad` | port slacks of each Liberty view in a one-instance wrapper against flat timing of the routed netlist at SS and FF, and the LEF pins against the final DEF, for both outlines; the same check seen to fail on a fast view with slow delays and on a moved pin |
| `make model` | the Murphi models of the credit protocol and the matcher pipeline, outside CI |

`SCAN_GROUP=branch` on the command line stitches the base outline's scan chains through each clock gate's
flops in one run (run 15, section 4); the default, `location`, is the order of every release so far.
`build/` may be a link to a folder elsewhere; every result is rebuilt from the committed files. Layout runs
repeat exactly only at a fixed thread count, so `THREADS` defaults to 8, the count of the recorded runs. The hand-off
of each outline is in `build/$(OUTLINE)/views/`: the GDS `sandbar_fe.gds`, the routed netlist `sandbar_fe.v`,
the LEF abstract `sandbar_fe.lef`, Liberty and parasitics at SS and FF (`sandbar_fe_ss.lib`,
`sandbar_fe_ff.lib`, `sandbar_fe_ss.spef`, `sandbar_fe_ff.spef`) and the SDC of both modes
(`sandbar_fe_func.sdc`, `sandbar_fe_shift.sdc`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the block, one module per file |
| `tb/`, `model/` | self-checking testbench and its reference model, and the list of open items (`tb/pending`); macro models; protocol models |
| `eco/` | release 1.3, which builds at its own commit: the RTL and the bench and model patches, and the spare-cell patch table, pairing list and scan hops that `scripts/eco_patch.py` writes |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | floorplan, pin, power-grid, placement, scan, clock-tree, routing and ECO scripts (OpenROAD Tcl) and the link pin-order table |
| `tools/` | synthesis script and the command lines of the build tools |
| `signoff/` | sign-off configurations of both outlines and of both ECO layouts, their shared settings, and the locked limits |
| `scripts/`, `tests/` | own checks and their failing cases |
| `doc/` | [plan](doc/plan.rst), [interface](doc/interface.rst), [design review](doc/design_review.rst), [integration notes](doc/integration.rst), [protocol model](doc/protocol_model.rst) |
| `runs/` | [table of runs](runs/runs.rst) and a record of each run that decided something |
