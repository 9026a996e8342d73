# Sandbar-FE

Sandbar-FE is one slice of a fabric element chip: a 12-link shared-buffer Clos switch element in ASAP7 at
1.1 GHz. Each link is a 32-bit cell stream carrying 64-byte cells and, in the reverse direction, credit reports.
Every ingress link has its own 48-cell buffer shared by 12 queues, a link selector charges each cell against the
downstream buffer of its chosen egress link, and a matcher pairs buffers with egress links once per 16-cycle cell
time under stage-to-stage credit flow control. The block is implemented flat as one level, `sandbar_fe`, with
17 SRAM macros, and is delivered in two outlines: the base one and a reduced one that gives the north 5% of the
height to a grown neighbor.

![Placed base outline](doc/images/base_4_place.png)

The picture is the placed base outline (run 2, commit 405c7d3): the macro row of cell buffers, descriptor SRAMs
and route tables along the north edge, the link logic below it, and the link pins on the south edge.

## Status

The block is **not signed off**. The RTL, testbench, constraints and the flow through placement are in place;
the clock trees, routing, GDS and the whole sign-off run are being brought up and are open. RTL freeze has not
been declared. Figures below come from the commits and runs named in each row.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| Core clock 1.1 GHz (909 ps) at SS, 5% OCV, 27 ps setup uncertainty | WNS -10.4 ps at placement, ideal clocks | run 2, 405c7d3 | open: placement target (-45 ps) met, sign-off not run |
| AXI4-Lite clock 550 MHz (1,818 ps), 55 ps uncertainty | WNS +300.6 ps at placement | run 2, 405c7d3 | open: sign-off not run |
| Scan shift 100 MHz | not timed | \- | open |
| Hold 8 ps at SS and FF | not timed | \- | open |
| Link ports 320 ps, AXI ports 900 ps | in the constraints; sign-off early passed on the placed design | 60fa1b3 | open: full timing not run |
| Throughput at full load, at least 11.9 cells per cell time | 12.0 | testbench workload run, 9cc47c5 | met on RTL |
| SLVT at most 32% of cells | 4.3% at synthesis | 405c7d3 | met so far |
| Outline 2.3:1, 42% utilization at RTL freeze | 343.872 x 151.200 um die (2.27:1), 44.1% at placement | run 2, 405c7d3 | open: outline set from an earlier area estimate |
| Reduced outline, 48% utilization | not run on this commit | \- | open |
| Routing M1 to M7, supply on M8 and M9 | flow settings | \- | open: not routed |
| Static IR drop 3% per rail | under 1% by the layout tool's estimate at placement | run 2, 405c7d3 | open: sign-off not run |
| About 47,000 standard cells (estimate) | 81,964 at synthesis, BUFFER_CELLS = 48 | run 1, 405c7d3 | planned size corrected (runs/01_first_synthesis.rst) |
| Both outlines pass sign-off, pins identical on three edges | \- | \- | open |

## Use

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` counts as signed
off. It also needs OpenROAD, KLayout and Verilator, the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
which names the tool of each step. The model checks need the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the sources (lock, design, bench), the flow through placement, equivalence of the placed netlist with the RTL, sign-off early on the placed design, and the floorplan, scan and target checks |
| `make synth`, `floorplan`, `pdn`, `place` | one stage each, into `build/$(OUTLINE)/` (`OUTLINE=base` or `reduced`) |
| `make scan-sim`, `xcheck`, `check-targets` | scan shift through every chain, four-state reset check, SLVT share and utilization |
| `make model` | the Murphi models of the credit protocol and the matcher pipeline, outside CI |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the committed files.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the block, one module per file |
| `tb/`, `model/` | self-checking testbench and its reference model; macro models; protocol models |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | floorplan, pin, power-grid, placement and scan scripts (OpenROAD Tcl) and the link pin-order table |
| `tools/` | synthesis script and the command lines of the build tools |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/`, `tests/` | own checks and their failing cases |
| `doc/` | [plan](doc/plan.rst), [interface](doc/interface.rst), [design review](doc/design_review.rst), [integration notes](doc/integration.rst), [protocol model](doc/protocol_model.rst) |
| `runs/` | [table of runs](runs/runs.rst) and a record of each run that decided something |
