# Sandbar-FE

Sandbar-FE is one slice of a fabric element chip: a 12-link shared-buffer Clos switch element in ASAP7 at
1.1 GHz. Each link is a 32-bit cell stream carrying 64-byte cells and, in the reverse direction, credit reports.
Every ingress link has its own 48-cell buffer shared by 12 queues, a link selector charges each cell against the
downstream buffer of its chosen egress link, and a matcher pairs buffers with egress links once per 16-cycle cell
time under stage-to-stage credit flow control. The block is implemented flat as one level, `sandbar_fe`, with
17 SRAM macros, and is delivered in two outlines: the base one and a reduced one that gives the north 5% of the
height to a grown neighbor.

![Routed base outline](doc/images/base_7_final.png)

The picture is the routed base outline (run 10, commit 458e47b): the macro row of cell buffers, descriptor
SRAMs and route tables along the north edge, the link logic below it, and the link pins on the south edge.
Congestion maps and the reduced outline are in [doc/images](doc/images/).

## Status

**Release 1.0** is commit 63bc84a (tag `release-1.0`). From a clean checkout of it,
`make signoff SIGNOFF_FLAGS="--release -j 8"` gave `SIGNOFF PASS` with `--release` for both configurations,
`sandbar_fe` (29 checks passed) and `sandbar_fe-reduced` (30 passed, its frozen check included), each
comparing its figures with the record of run 10, and the project's own checks and the pin comparison passed
(run 11, [runs/11_release_1_0.rst](runs/11_release_1_0.rst)). The hand-off of each outline is listed under
Use below.

Both outlines are **signed off** at commit 458e47b. The whole sign-off run, with `--record`, gave
`SIGNOFF PASS` for the base outline (`sandbar_fe`, 28 checks passed) and for the reduced one
(`sandbar_fe-reduced`, 29 passed, its frozen check included), from one clean checkout (run 10,
[runs/10_closure_and_late_change.rst](runs/10_closure_and_late_change.rst)). The project's own checks passed
on the same builds: scan shift through all 16 chains of each routed netlist, the reduced one with the base
outline's chain table; the four-state reset check on RTL and netlist; SLVT share and utilization; the view
check of each outline's Liberty and LEF; and the pin comparison of the two outlines. `signoff/pending` is
empty. RTL freeze was declared at commit c680b2d ([plan, section 10](doc/plan.rst)).

The reduced outline is built as a late change of the base layout ([plan, section 11](doc/plan.rst)): from the
base outline's routed netlist with its buffers taken out, its logic and scan chains kept, and placement
started from the base places. Its sign-off configuration holds its logic and pin order to the base layout.

Open points, none of which fails a check:

- The SRAM views are typical only, so paths through the SRAMs, the macros' power and the IR drop near them
  are estimates.
- Three mutants survive within the bars (an SRAM read-capture enable, bit 23 of a counter, and a reset flag
  of the register block); run 9 gives why no test within the interface reaches them.
- The reduced outline places at 47.0% and reaches 48.5% once routed, against the 48% figure.
- At placement the base outline's worst clk path is -44.7 ps, a credit-tracker logic path that the clock-tree
  stage's repair closes. Legalization still moves cells from the macro row up to 94 um (run 10).
- The Liberty views take no credit for common clock paths, so they are up to 38 ps pessimistic on outputs,
  and the hand-off SDC refers to register pins inside the block ([integration notes, section
  10](doc/integration.rst)).

Figures below are sign-off's from run 10 unless the row says otherwise.

| Target (specification) | Base outline | Reduced outline | Run, commit | State |
|---|---|---|---|---|
| Core clock 1.1 GHz (909 ps) at SS, 5% OCV, 27 ps setup uncertainty | setup slack +68.3 ps | +47.4 ps | run 10, 458e47b | met |
| AXI4-Lite clock 550 MHz (1,818 ps), 55 ps uncertainty | slack check passes (36 of 36 items) | passes | run 10, 458e47b | met |
| Scan shift 100 MHz | setup slack +6.57 ns | +6.56 ns | run 10, 458e47b | met |
| Hold 8 ps at SS and FF | hold slack +9.3 ps (FF) | +6.6 ps (FF) | run 10, 458e47b | met |
| Link ports 320 ps, AXI ports 900 ps | port budgets in the slack check; port skew 15 ps | port skew 12 ps | run 10, 458e47b | met |
| Throughput at full load, at least 11.9 cells per cell time | 12.0 (workload run), 12.0 (circuit run) | same RTL | run 10, 458e47b | met |
| SLVT at most 32% of cells | 9.3% routed (own check) | 7.9% | check-targets, 458e47b | met |
| Outline 2.3:1, 42% utilization at freeze | die 353.916 x 155.520 um (55,041 um2), 42.1% placed, 44.3% routed | \- | run 10, 458e47b | met |
| Reduced outline, north 5% removed, 48% utilization | \- | die 353.916 x 147.744 um (52,289 um2), 47.0% placed, 48.5% routed | run 10, 458e47b | met |
| Reduced outline, logic frozen | \- | frozen check: 0 changes in logic and pin order against the base layout | run 10, 458e47b | met |
| Pins identical on south, east and west edges | 816 south, 1 east, 1 west identical; 144 north in order | \- | check-pins, 458e47b | met |
| Routing M1 to M7, supply on M8 and M9 | routing and drc pass, 0 judged markers | same | run 10, 458e47b | met |
| Static IR drop 3% per rail | VDD 0.97%, VSS 0.68% | VDD 1.00%, VSS 0.44% | run 10, 458e47b | met |
| About 47,000 standard cells (estimate) | 87,961 at synthesis, 101,509 placed and routed, BUFFER_CELLS = 48 | 102,298 placed and routed, from the base layout's netlist | runs 1 and 10 | planned size corrected (runs/01_first_synthesis.rst) |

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
| `make signoff` | both outlines from the sources to GDS and views, the project's own checks and the sign-off command on each (`signoff/sandbar_fe.toml`, `signoff/sandbar_fe-reduced.toml`), then the pin comparison; `SIGNOFF_FLAGS` passes options such as `--record` or `--release` |
| `make check-pins` | the pins of the two outlines compared |
| `make scan-sim`, `xcheck`, `check-targets` | scan shift through every chain, four-state reset check, SLVT share and utilization |
| `make check-views`, `check-views-bad` | port slacks of each Liberty view in a one-instance wrapper against flat timing of the routed netlist at SS and FF, and the LEF pins against the final DEF, for both outlines; the same check seen to fail on a fast view with slow delays and on a moved pin |
| `make model` | the Murphi models of the credit protocol and the matcher pipeline, outside CI |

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
| `tb/`, `model/` | self-checking testbench and its reference model; macro models; protocol models |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | floorplan, pin, power-grid, placement, scan, clock-tree, routing and ECO scripts (OpenROAD Tcl) and the link pin-order table |
| `tools/` | synthesis script and the command lines of the build tools |
| `signoff/` | sign-off configurations of both outlines and their shared settings, the locked limits and the list of open items (`pending`) |
| `scripts/`, `tests/` | own checks and their failing cases |
| `doc/` | [plan](doc/plan.rst), [interface](doc/interface.rst), [design review](doc/design_review.rst), [integration notes](doc/integration.rst), [protocol model](doc/protocol_model.rst) |
| `runs/` | [table of runs](runs/runs.rst) and a record of each run that decided something |
