# Sandbar-FE

Sandbar-FE is one slice of a fabric element chip: a 12-link shared-buffer Clos switch element in ASAP7 at
1.1 GHz. Each link is a 32-bit cell stream carrying 64-byte cells and, in the reverse direction, credit reports.
Every ingress link has its own 48-cell buffer shared by 12 queues, a link selector charges each cell against the
downstream buffer of its chosen egress link, and a matcher pairs buffers with egress links once per 16-cycle cell
time under stage-to-stage credit flow control. The block is implemented flat as one level, `sandbar_fe`, with
17 SRAM macros, and is delivered in two outlines: the base one and a reduced one that gives the north 5% of the
height to a grown neighbor.

![Routed base outline](doc/images/base_7_final.png)

The picture is the routed base outline (run 9, commit 7e202c8): the macro row of cell buffers, descriptor
SRAMs and route tables along the north edge, the link logic below it, and the link pins on the south edge.
Congestion maps and the reduced outline are in [doc/images](doc/images/).

## Status

Both outlines are **signed off**: the whole sign-off run gave `SIGNOFF PASS` for the base outline
(`sandbar_fe`) and for the reduced one (`sandbar_fe-reduced`), each with 28 checks passed, on the frozen RTL
of commit 7e202c8 (run 9, [runs/09_signoff_both_outlines.rst](runs/09_signoff_both_outlines.rst)). The
project's own checks passed on the same builds: scan shift through all 16 chains, the four-state reset check
on RTL and netlist, SLVT share and utilization, and the pin comparison of the two outlines. `signoff/pending`
is empty. RTL freeze was declared at commit c680b2d ([plan, section 10](doc/plan.rst)).

After run 9, the CI's floorplan check found that the lowest 0.48 um of the route-table stack's pin edge
faced cell rows instead of the pin channel, because the stacked tables stand 0.48 um apart since run 7. The
channel now spans the whole stack (flow/floorplan.tcl). That changes placement and everything after it, so
the layout of the present commit has not yet been through the whole sign-off run: the signed-off layout is
that of commit 7e202c8, and repeating run 9 on the present commit is the next work. With the extended channel
the base outline routed without violations, at setup +17.1 ps (SS) and hold +7.0 ps (FF) by the flow's own
timing.

Open points, none of which fails a check: the SRAM views are typical only, so SRAM paths, macro power and IR
drop are estimates; three mutants survive within the bars, and run 9 gives why no test within the interface
reaches them; the reduced outline places at 46.3% against the 48% figure, which the 5% strip of a 42% base
outline gives by the plan's definition of utilization, and reaches 48.5% once routed; at placement the
frozen RTL's worst clk path is -56.5 ps, on a reset net from the reset tree to an ingress beat counter that
is only buffered by the later repair; its worst logic path there is -34.7 ps, within the 45 ps that the
placed design is held to. Figures below are sign-off's unless the row says otherwise.

| Target (specification) | Base outline | Reduced outline | Run, commit | State |
|---|---|---|---|---|
| Core clock 1.1 GHz (909 ps) at SS, 5% OCV, 27 ps setup uncertainty | setup slack +22.2 ps | +18.8 ps | run 9, 7e202c8 | met |
| AXI4-Lite clock 550 MHz (1,818 ps), 55 ps uncertainty | slack check passes (36 of 36 items) | passes | run 9, 7e202c8 | met |
| Scan shift 100 MHz | setup slack +6.56 ns | +6.53 ns | run 9, 7e202c8 | met |
| Hold 8 ps at SS and FF | hold slack +3.3 ps (FF) | +5.6 ps (FF) | run 9, 7e202c8 | met |
| Link ports 320 ps, AXI ports 900 ps | port budgets in the slack check; port skew 14 ps | port skew 19 ps | run 9, 7e202c8 | met |
| Throughput at full load, at least 11.9 cells per cell time | 12.0 (workload run), 12.0 (circuit run) | same RTL | run 9, 7e202c8 | met |
| SLVT at most 32% of cells | 7.7% at placement (own check) | 7.9% | check-targets, 7e202c8 | met |
| Outline 2.3:1, 42% utilization at freeze | die 353.916 x 155.520 um (55,041 um2), 42.2% at placement | \- | run 9, 7e202c8 | met |
| Reduced outline, north 5% removed, 48% utilization | \- | die 353.916 x 147.744 um (52,289 um2), 46.3% placed, 48.5% routed | run 9, 7e202c8 | see status |
| Pins identical on south, east and west edges | 816 south, 1 east, 1 west identical; 144 north in order | \- | check-pins, 7e202c8 | met |
| Routing M1 to M7, supply on M8 and M9 | routing and drc pass, 0 judged markers | same | run 9, 7e202c8 | met |
| Static IR drop 3% per rail | 1.13% | 1.42% | run 9, 7e202c8 | met |
| About 47,000 standard cells (estimate) | 87,961 at synthesis, 101,091 placed and routed, BUFFER_CELLS = 48 | 100,818 | runs 1 and 9 | planned size corrected (runs/01_first_synthesis.rst) |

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
| `make signoff` | both outlines from the sources to GDS and views, the project's own checks and the sign-off command on each, then the pin comparison |
| `make check-pins` | the pins of the two outlines compared |
| `make scan-sim`, `xcheck`, `check-targets` | scan shift through every chain, four-state reset check, SLVT share and utilization |
| `make check-views`, `check-views-bad` | port slacks of each Liberty view in a one-instance wrapper against flat timing of the routed netlist at SS and FF, and the LEF pins against the final DEF, for both outlines; the same check seen to fail on a fast view with slow delays and on a moved pin |
| `make model` | the Murphi models of the credit protocol and the matcher pipeline, outside CI |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the committed files. The hand-off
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
| `signoff/` | sign-off configuration, the locked limits and the list of open items (`pending`) |
| `scripts/`, `tests/` | own checks and their failing cases |
| `doc/` | [plan](doc/plan.rst), [interface](doc/interface.rst), [design review](doc/design_review.rst), [integration notes](doc/integration.rst), [protocol model](doc/protocol_model.rst) |
| `runs/` | [table of runs](runs/runs.rst) and a record of each run that decided something |
