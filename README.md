# Sandbar-FE

Sandbar-FE is one slice of a fabric element chip: a 12-link shared-buffer Clos switch element in ASAP7 at
1.1 GHz. Each link is a 32-bit cell stream carrying 64-byte cells and, in the reverse direction, credit reports.
Every ingress link has its own 48-cell buffer shared by 12 queues, a link selector charges each cell against the
downstream buffer of its chosen egress link, and a matcher pairs buffers with egress links once per 16-cycle cell
time under stage-to-stage credit flow control. The block is implemented flat as one level, `sandbar_fe`, with
17 SRAM macros, and is delivered in two outlines: the base one and a reduced one that gives the north 5% of the
height to a grown neighbor.

![Routed base outline](doc/images/base_7_final.png)

The picture is the routed base outline of release 1.1 (run 12, commit 60d1ffc): the macro row of cell
buffers, descriptor SRAMs and route tables along the north edge, the link logic below it, and the link pins
on the south edge. Congestion maps and the reduced outline are in [doc/images](doc/images/).

## Status

Each release is named by its commit. The release table gives the sign-off run of each.

| Release | Commit | Sign-off | Change |
|---|---|---|---|
| 1.0 | 63bc84a | `SIGNOFF PASS` with `--release` for both outlines (run 11, [runs/11_release_1_0.rst](runs/11_release_1_0.rst)) | first hand-off |
| 1.1 | 9eb71f0 | `SIGNOFF PASS` with `--release` for both outlines (run 13, [runs/13_release_1_1.rst](runs/13_release_1_1.rst)) | area recovery: registers may store the complement, and the placement keeps cells off the macro row |

**Release 1.1** is commit 9eb71f0. From a clean checkout of it, the own checks and `signoff run --release` of
each outline gave `SIGNOFF PASS` for `sandbar_fe` (29 checks passed) and `sandbar_fe-reduced` (30
checks passed, its frozen check included), each comparing its figures with the record of run 12, and the pin
comparison passed (run 13). Later commits change only the README and run records.

The whole sign-off with `--record` gave `SIGNOFF PASS` for the base outline (`sandbar_fe`, 28 checks passed)
from a clean checkout of commit 60d1ffc, and for the reduced outline (`sandbar_fe-reduced`, 29
checks passed, its frozen check included) from a clean checkout of commit 9228ee2, whose ECO stage keeps slews
clear of their limit and leaves the base layout's final DEF unchanged (run 12,
[runs/12_area_recovery.rst](runs/12_area_recovery.rst)). The project's own
checks passed on the same builds, each also seen to fail on its bad case: the reset value and stored
polarity of every flop with a reset, then the shift through all 16 chains of each routed netlist; the
four-state reset check on RTL and netlist; SLVT share and utilization; the view check of each outline's
Liberty and LEF; and the pin comparison of the two outlines' final DEFs. eqcheck proved each final netlist
equal to the RTL; that step has no failing case of its own. The open-items list `tb/pending` is empty. RTL freeze was declared at commit c680b2d
([plan, section 10](doc/plan.rst)), and release 1.1 changes no RTL.

Synthesis now lets a register store the complement of its RTL value where that saves the inverter behind its
QN output, and frees the kit's inverting narrow gates (NAND, NOR, AOI, OAI) so that readers can take in the
inversion. The netlist fell from 87,961 to 77,666 cells and the inverters behind flops from 13,919 to 5,335.
Sign-off's rtl check cannot pair registers that store the complement, so their modules are listed as retimed
in `signoff/sandbar_fe.common.toml`, and eqcheck proves each final netlist equal to the RTL. The chain tables
(`build/base/scan_chains.tsv`) give each flop's stored polarity.

Open points, none of which fails a check:

- The SRAM views are typical only, so paths through the SRAMs, the macros' power and the IR drop near them
  are estimates.
- The rtl check leaves 3,036 of 16,317 compare points to random cycles behind the retimed modules; eqcheck
  proves the whole netlist.
- Three mutants survive within the bars (an SRAM read-capture enable, bit 23 of a counter, and a reset flag
  of the register block); run 9 gives why no test within the interface reaches them.
- 5,335 inverters remain behind flops: 4,742 where logic reads both polarities, 443 that drive output ports,
  and 150 on timing paths or SRAM pins (run 12, section 1).
- The Liberty views take no credit for common clock paths, so they are pessimistic on outputs, and the
  hand-off SDC refers to register pins inside the block ([integration notes, section
  10](doc/integration.rst)).

Figures below are sign-off's from run 12 (base outline at commit 60d1ffc, reduced outline at 9228ee2) unless
the row says otherwise.

| Target (specification) | Base outline | Reduced outline | Run | State |
|---|---|---|---|---|
| Core clock 1.1 GHz (909 ps) at SS, 5% OCV, 27 ps setup uncertainty | setup slack +36.4 ps | +46.2 ps | run 12 | met |
| AXI4-Lite clock 550 MHz (1,818 ps), 55 ps uncertainty | slack check passes (36 of 36 items) | passes | run 12 | met |
| Scan shift 100 MHz | setup slack +6.59 ns | +6.56 ns | run 12 | met |
| Hold 8 ps at SS and FF | hold slack +5.9 ps (FF) | +8.2 ps (FF) | run 12 | met |
| Link ports 320 ps, AXI ports 900 ps | port budgets in the slack check; port skew 12 ps | port skew 6 ps | run 12 | met |
| Throughput at full load, at least 11.9 cells per cell time | 12.0 (workload run), 12.0 (circuit run) | same RTL | run 12 | met |
| SLVT at most 32% of cells | 9.8% routed (own check) | 9.2% | run 12 | met |
| Outline 2.3:1, 42% utilization at freeze | die 353.916 x 155.520 um (55,041 um2); 42.1% placed at release 1.0, 37.7% placed and 39.9% routed at 1.1 | \- | runs 10 and 12 | met at freeze; outline kept |
| Reduced outline, north 5% removed, 48% utilization | \- | die 353.916 x 147.744 um (52,289 um2); 47.0% placed and 48.5% routed at 1.0, 42.5% placed and 44.5% routed at 1.1 | runs 10 and 12 | met at 1.0; outline kept |
| Reduced outline, logic frozen | \- | frozen check: 0 changes in logic and pin order against the base layout | run 12 | met |
| Pins identical on south, east and west edges | 816 south, 1 east, 1 west identical; 144 north in order (final DEFs) | \- | check-pins, run 12 | met |
| Routing M1 to M7, supply on M8 and M9 | routing and drc pass, 0 judged markers | same | run 12 | met |
| Static IR drop 3% per rail | VDD 0.76%, VSS 0.50% | 1.33%, 0.45% | run 12 | met |
| Cells at synthesis at most 80,000 (locked goal) | 77,666 | same netlist | run 12 | met |
| Standard-cell area at most 14,600 um2 (locked goal) | 13,386 um2 routed | 13,581.3 um2 | run 12 | met |
| About 47,000 standard cells (estimate) | 77,666 at synthesis, 93,633 placed and routed, BUFFE96,148 = 48 | 96,148 placed and routed, from the base layout's netlist | run 12 | planned size corrected (runs/01_first_synthesis.rst) |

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
| `make eqcheck`, `eqcheck-final` | the placed netlist (or the stage that `EQCHECK_STAGE` names) and the final netlist proved equal to the RTL |
| `make check-pins` | the pins of the two outlines' final DEFs compared |
| `make scan-sim`, `xcheck`, `check-targets` | the reset value and stored polarity of every flop against the RTL, then scan shift through every chain; four-state reset check; SLVT share and utilization |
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
| `tb/`, `model/` | self-checking testbench and its reference model, both locked, and the list of open items (`tb/pending`); macro models; protocol models |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | floorplan, pin, power-grid, placement, scan, clock-tree, routing and ECO scripts (OpenROAD Tcl) and the link pin-order table |
| `tools/` | synthesis script and the command lines of the build tools |
| `signoff/` | sign-off configurations of both outlines and their shared settings, and the locked limits |
| `scripts/`, `tests/` | own checks and their failing cases |
| `doc/` | [plan](doc/plan.rst), [interface](doc/interface.rst), [design review](doc/design_review.rst), [integration notes](doc/integration.rst), [protocol model](doc/protocol_model.rst) |
| `runs/` | [table of runs](runs/runs.rst) and a record of each run that decided something |
