# Sandbar-FE

Sandbar-FE is one slice of a fabric element chip: a 12-link shared-buffer Clos switch element in ASAP7 at
1.1 GHz. Each link is a 32-bit cell stream carrying 64-byte cells and, in the reverse direction, credit reports.
Every ingress link has its own 48-cell buffer shared by 12 queues, a link selector charges each cell against the
downstream buffer of its chosen egress link, and a matcher pairs buffers with egress links once per 16-cycle cell
time under stage-to-stage credit flow control. The block is implemented flat as one level, `sandbar_fe`, with
17 SRAM macros, and is delivered in two outlines: the base one and a reduced one that gives the north 5% of the
height to a grown neighbor.

![Routed base outline](doc/images/base_7_final.png)

The picture is the routed base outline of release 1.2 (run 14): the macro row of cell buffers, descriptor
SRAMs and route tables along the north edge, the link logic below it, and the link pins on the south edge.
Congestion maps and the reduced outline are in [doc/images](doc/images/).

## Status

Each release is named by its commit. The release table gives the sign-off run of each.

| Release | Commit | Sign-off | Change |
|---|---|---|---|
| 1.0 | 63bc84a | `SIGNOFF PASS` with `--release` for both outlines (run 11, [runs/11_release_1_0.rst](runs/11_release_1_0.rst)) | first hand-off |
| 1.1 | 9eb71f0 | `SIGNOFF PASS` with `--release` for both outlines (run 13, [runs/13_release_1_1.rst](runs/13_release_1_1.rst)) | area recovery: registers may store the complement, and the placement keeps cells off the macro row |
| 1.2 | c42163f | `SIGNOFF PASS` with `--release` for both outlines (run 15, [runs/15_release_1_2.rst](runs/15_release_1_2.rst)), figures recorded in run 14 ([runs/14_power_recovery.rst](runs/14_power_recovery.rst)) | power recovery: clock gating, spare cells |
| 1.3 | not yet released | ECO layouts of both outlines: `SIGNOFF PASS` with `--record` (run 16, [runs/16_link_off_eco.rst](runs/16_link_off_eco.rst)); at commit 4ae643d, `SIGNOFF PASS` with `--release` for both ECO layouts; the `--release` runs of the two release 1.2 configurations at that commit are still to be made | LINK_OFF, a per-link disable, in metal only from the release 1.2 spare cells |

**Release 1.3** adds LINK_OFF (bit 25 of LINK_CFG[*e*]) to both release 1.2 layouts by changing metal and via
layers alone: no cell is added, removed, moved or resized, and the masks of M2 to M7 and V1 to V6 change.
The change is not signed off yet. Its ECO layouts, built from a clean checkout of commit 6679bea,
each gave `SIGNOFF PASS` with `--record` against their own configurations (`signoff/sandbar_fe-eco.toml`,
`signoff/sandbar_fe-reduced-eco.toml`), with a frozen table on the outline's release 1.2 DEF, and the
project's own checks passed on the same builds (run 16). At commit 4ae643d, which holds those figures, the
base and reduced ECO layouts each gave `SIGNOFF PASS` with `--release` (30 checks passed each, none not run). What
remains is the `--release` run of the two release 1.2 configurations at the same commit, so that all four
pass at one commit. The
sources of release 1.2 are unchanged: the RTL, model and testbench change is a patch in [eco/](eco/) that
make applies to a copy, and this tree still builds both release 1.2 layouts with the final DEF digests of run 14. The metal that the ECO
changes is drawn for each outline in [doc/images](doc/images/) (`eco_base_patch.png`, `eco_reduced_patch.png`).

**Release 1.2** is commit c42163f. A clean checkout of it gave `SIGNOFF PASS` with `--release` for both
outlines (run 15): `sandbar_fe` with 29 checks passed and `sandbar_fe-reduced` with 30, its frozen check
included; both reports mark the run as a release and list no check as not run. The release bars compared the
figures with those that run 14 recorded with `--record` from a clean checkout of commit 5a90ffa, and c42163f
rebuilds both final DEFs of that run unchanged (same digests). The project's own checks passed on the same
builds, each also seen to fail on its bad case: the reset value and stored polarity of every flop with a
reset, then the shift through all 16 chains of each routed netlist with the 75 spare flops counted off them;
the four-state reset check; SLVT share and utilization; the view check of each outline's Liberty, LEF and
shift constraints; eqcheck of the synthesized netlist against the RTL and of each final netlist against the
synthesized one; the proof of the edited register block against its release 1.1 text; the retimed list; and
the pin and spare comparisons of the two outlines' final DEFs. The open-items list `tb/pending` is empty.
Releases 1.1 (9eb71f0) and 1.0 (63bc84a) stay in the table and buildable at their commits. The commits after
c42163f add the hold report and an optional scan order (below) and leave the layouts of release 1.2
unchanged.

Release 1.2 recovers clock power. Synthesis infers clock gates for register banks of 4 to 32 flops that hold
behind a recirculating multiplexer, the register block's 73 counters have clock gates in the RTL, and layout
wires each inferred gate's test enable to test_mode and copies gates whose flops spread. 12,892 of 19,441
flops now stand behind a gate, against 5,150 in release 1.1, and the gates remove 60.2% of the flop clock
edges on the workload, against 22.2%. Both outlines carry 900 spare cells for changes in metal alone. The
shift constraints now time every register behind a clock gate, and layout repair may size the narrow
inverting gates that synthesis uses. Run 14 ([runs/14_power_recovery.rst](runs/14_power_recovery.rst)) gives
the causes and the figures.

Open points, none of which fails a check:

- Release 1.3 is recorded, not released (above). Two mutants of a second draw (`--seed 2`) on the patched
  RTL survive in release 1.2 code (a bit of a cell buffer's take mask, a queue FIFO's write condition), and
  no test answers them yet (run 16, section 7, gives how each can be reached).

- Release 1.2 has 6,694 hold buffers in the base outline against 4,098 in release 1.1. The hold report
  (run 15, section 3) puts 2,849 of them on the 7,383 scan hops that join flops of different clock
  branches. The stitcher's `SCAN_GROUP = branch` runs each gate's flops in one piece of the chain; in one
  base layout it left 4,288 hold buffers and 139 um2 less cell area, and four of sign-off's checks on it
  (power, slack, clocks, electrical) passed with 138.9 mW against 139.5 and +37.3 ps of setup slack at SS
  against +46.2 (the worst path in both is a credit tracker's outstanding count; the cause of the loss was
  not read). The rest of sign-off has not judged it, so release 1.2 keeps the order by place.
- The SRAM views are typical only, so paths through the SRAMs, the macros' power and the IR drop near them
  are estimates. The SRAMs' clocks stay ungated, since their views charge the clock pin on every edge.
- Sign-off's rtl check cannot pair registers that store the complement, so the modules that hold them are
  listed as retimed; a list of single registers failed it on release 1.1 (run 14, section 7). It leaves
  2,523 of 4,551 compare points to random cycles. eqcheck proves each final netlist equal to the RTL, through
  the synthesized netlist.
- 6,549 flops stay ungated: data pipelines that load whenever a cell moves, 4- and 5-bit per-queue counts,
  and registers with a synchronous reset and an enable, which synthesis does not gate (run 14, section 9).
- Three mutants survive within the bars (an SRAM read-capture enable, bit 23 of a counter, and a reset flag
  of the register block); run 9 gives why no test within the interface reaches them.
- The Liberty views take no credit for common clock paths, so they are pessimistic on outputs, and the
  hand-off SDC refers to register pins inside the block ([integration notes, section
  10](doc/integration.rst)).

Figures below are sign-off's from run 14 (both outlines from a clean checkout of commit 5a90ffa, whose final
DEFs the release commit c42163f rebuilds unchanged; run 15 signed that commit off with `--release` against
them) unless the row says otherwise.

| Target (specification) | Base outline | Reduced outline | Run | State |
|---|---|---|---|---|
| Core clock 1.1 GHz (909 ps) at SS, 5% OCV, 27 ps setup uncertainty | setup slack +46.2 ps | +49.5 ps | run 14 | met |
| AXI4-Lite clock 550 MHz (1,818 ps), 55 ps uncertainty | slack check passes (36 of 36 items) | passes | run 14 | met |
| Scan shift 100 MHz | setup slack +6.51 ns, every register behind a clock gate timed | +6.54 ns | run 14 | met |
| Hold 8 ps at SS and FF | hold slack +9.9 ps (FF) | +9.8 ps (FF) | run 14 | met |
| Link ports 320 ps, AXI ports 900 ps | port budgets in the slack check; port skew 12 ps | port skew 18 ps | run 14 | met |
| Throughput at full load, at least 11.9 cells per cell time | 12.0 (workload run), 12.0 (circuit run) | same RTL | run 14 | met |
| SLVT at most 32% of cells | 13.6% routed (own check) | 15.8% | run 14 | met |
| Power at most 144.0 mW on the workload at TT (locked goal) | 139.5 mW (149.7 at 1.1) | 139.3 mW (151.4 at 1.1) | run 14 | met |
| Outline 2.3:1, 42% utilization at freeze | die 353.916 x 155.520 um (55,041 um2); 42.1% placed at release 1.0, 36.9% placed and 39.3% routed at 1.2 | \- | runs 10 and 14 | met at freeze; outline kept |
| Reduced outline, north 5% removed, 48% utilization | \- | die 353.916 x 147.744 um (52,289 um2); 47.0% placed and 48.5% routed at 1.0, 41.2% placed and 43.5% routed at 1.2 | runs 10 and 14 | met at 1.0; outline kept |
| Reduced outline, logic frozen | \- | frozen check: 0 changes in logic and pin order against the base layout | run 14 | met |
| Pins identical on south, east and west edges | 816 south, 1 east, 1 west identical; 144 north in order (final DEFs) | \- | check-pins, run 14 | met |
| Spare cells for metal-only changes | 900 (750 gates and flops, 0.81% of the cells), 85.3 um2, every cell within 29.9 um of a cluster | the same 900 cells, within 31.2 um | check-spares, run 14 | in place |
| Routing M1 to M7, supply on M8 and M9 | routing and drc pass, 0 judged markers | same | run 14 | met |
| Static IR drop 3% per rail | VDD 0.66%, VSS 0.52% | 0.79%, 0.59% | run 14 | met |
| Cells at synthesis at most 80,000 (locked goal) | 72,756 | same netlist | run 14 | met |
| Standard-cell area at most 14,600 um2 (locked goal) | 13,168 um2 routed | 13,283 um2 | run 14 | met |
| About 47,000 standard cells (estimate) | 72,756 at synthesis, 92,545 placed and routed, BUFFER_CELLS = 48 | 92,855 placed and routed, from the base layout's netlist | run 14 | planned size corrected (runs/01_first_synthesis.rst) |

The ECO layouts of release 1.3 hold every target above. The table gives the figures that differ from
release 1.2, from sign-off's `--record` runs of run 16 (a clean checkout of commit 6679bea) unless the
row names the flow's report.

| Target (specification) | Base ECO layout | Reduced ECO layout | Run | State |
|---|---|---|---|---|
| Core clock 1.1 GHz at SS | setup slack +35.0 ps (+16.8 ps on the worst path through the patch, flow report) | +48.4 ps (+25.4 ps through the patch) | run 16 | met |
| Hold 8 ps at SS and FF | hold slack +9.9 ps (FF) | +9.8 ps (FF) | run 16 | met |
| Scan shift 100 MHz | setup +6.51 ns; hold at FF into the 13 new hops +15.2 ps (flow report) | +6.54 ns; +19.7 ps | run 16 | met |
| Power at most 144.0 mW at TT | 139.5 mW | 139.3 mW | run 16 | met |
| Static IR drop 3% per rail | VDD 0.66%, VSS 0.52% | VDD 0.79%, VSS 0.59% | run 16 | met |
| Metal-only change (frozen on release 1.2) | 0 cells added, removed, moved or resized; base layers, clock tree, ports, pins and outline unchanged; 310 nets rerouted | same; 359 nets rerouted | run 16 | met |
| Reduced ECO layout keeps the base ECO logic | \- | frozen check: logic and pin order of the base ECO layout | run 16 | met |
| Masks of the re-spin | 12: M2 to M7, V1 to V6 (own XOR report) | the same 12 | run 16 | \- |
| Spare cells | 169 used, 731 left | same cells | run 16 | \- |

## Use

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` counts as signed
off. It also needs OpenROAD, KLayout and Verilator, the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
which names the tool of each step. The model checks need the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the sources (lock, design, bench, mutants, coverage), the same for the patched sources of release 1.3 (design, bench, coverage), the flow through placement, equivalence of the placed netlist with the RTL, sign-off early on the placed design, and the floorplan, scan and target checks |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `final`, `views-outline` | one stage each, into `build/$(OUTLINE)/` (`OUTLINE=base` or `reduced`) |
| `make views` | the hand-off views of both outlines |
| `make signoff` | both release 1.2 outlines from the sources to GDS and views, then both ECO layouts of release 1.3 on them: the project's own checks and the sign-off command on each (`signoff/sandbar_fe.toml`, `signoff/sandbar_fe-reduced.toml`, `signoff/sandbar_fe-eco.toml`, `signoff/sandbar_fe-reduced-eco.toml`), the pin and spare comparisons of each pair, the frozen logic check of the reduced ECO layout against the base one, the mask report's failing cases and the ECO proofs; `SIGNOFF_FLAGS` passes options such as `--record` or `--release`. `make signoff-release` and `signoff-eco` run one half |
| `make OUTLINE=... BUILD_DIR=build/eco/OUTLINE final views-outline` | an ECO layout of release 1.3: the patched copy of the sources (`make eco-src`, in `build/eco/src`), its synthesis (`make eco-synth`), the ECO stage on the release 1.2 final DEF, and the release 1.2 final stage and views; a folder under `build/eco/` selects the patched sources for every target |
| `make eco-patch` | the patch table, pairing list and scan hops of `eco/` written anew from the release 1.2 layouts |
| `make eco-masks`, `eco-masks-bad` | the layers that differ between an outline's release 1.2 GDS and its ECO GDS; the same report seen to fail on unreadable inputs |
| `make eco-timing`, `eco-lef-pins`, `eco-logic`, `eco-rtl-proof`, `eco-rtl-proof-bad`, `eco-eqcheck-bad` | in an ECO build folder: slack overall, through the patch and into the new scan hops; the LEF pins against release 1.2; the reduced ECO logic against the base one; the edited modules against their release 1.2 text; the layout equivalence seen to fail on two swapped patch connections |
| `make eqcheck`, `eqcheck-final` | the synthesized netlist proved equal to the RTL, and the placed netlist (or the stage that `EQCHECK_STAGE` names) or the final one equal to the synthesized one |
| `make check-pins`, `check-spares` | the pins and the spare cells of the two outlines' final DEFs compared |
| `make rtl-proof`, `rtl-proof-bad` | each module edited since release 1.1 proved equal to its release 1.1 text, register by register |
| `make gating-report` | clock gating coverage per module, clock edges removed on sign-off's workload and power by class, after `make signoff` |
| `make hold-report`, `hold-report-bad` | where the hold buffers of the final netlist end, and how many stand on scan hops within one clock branch and between branches, after a layout; the same script seen to fail on a hold buffer that drives nothing |
| `make retimed-list` | the modules listed as retimed for sign-off's rtl check, written from the register record and compared with the committed list |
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
| `tb/`, `model/` | self-checking testbench and its reference model of release 1.2, and the list of open items (`tb/pending`); macro models; protocol models |
| `eco/` | release 1.3: the RTL and the bench and model patches, and the spare-cell patch table, pairing list and scan hops that `scripts/eco_patch.py` writes |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | floorplan, pin, power-grid, placement, scan, clock-tree, routing and ECO scripts (OpenROAD Tcl) and the link pin-order table |
| `tools/` | synthesis script and the command lines of the build tools |
| `signoff/` | sign-off configurations of both outlines and of both ECO layouts, their shared settings, and the locked limits |
| `scripts/`, `tests/` | own checks and their failing cases |
| `doc/` | [plan](doc/plan.rst), [interface](doc/interface.rst), [design review](doc/design_review.rst), [integration notes](doc/integration.rst), [protocol model](doc/protocol_model.rst) |
| `runs/` | [table of runs](runs/runs.rst) and a record of each run that decided something |
