# Sandbar-FE

Sandbar-FE is one slice of a fabric element chip: a 12-link shared-buffer Clos switch element in ASAP7 at
1.1 GHz. Each link is a 32-bit cell stream carrying 64-byte cells and, in the reverse direction, credit reports.
Every ingress link has its own 48-cell buffer shared by 12 queues, a link selector charges each cell against the
downstream buffer of its chosen egress link, and a matcher pairs buffers with egress links once per 16-cycle cell
time under stage-to-stage credit flow control. The block is implemented flat as one level, `sandbar_fe`, with
17 SRAM macros, and is delivered in two outlines: the base one and a reduced one that gives the north 5% of the
height to a grown neighbor.

![Routed base outline](doc/images/base_7_final.png)

The picture is the routed base outline (run 4, commit d73c44c): the macro row of cell buffers, descriptor
SRAMs and route tables along the north edge, the link logic below it, and the link pins on the south edge.
A congestion map of the same run is in [doc/images](doc/images/base_7_final_congestion.png).

## Status

The block is **not signed off**. The RTL, testbench, constraints and the whole flow to a routed GDS are in
place, and the first whole sign-off run of the routed base design (run 5, commit d73c44c) is recorded in
[runs/](runs/runs.rst). Setup and hold slack pass there in both modes at every corner, as do equivalence, the
RTL comparison, LVS, the grid, power and static IR drop. Open are: three testbench runs that fail on
differences between the design and the interface (listed in `signoff/pending`), and with them gate-level
simulation, coverage and mutants; the supply grid's spacing markers on M8 and V8; two slew pins, repaired in
the flow since; and the reduced outline past placement. RTL freeze has not been declared. Figures below come
from the commits and runs named in each row.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| Core clock 1.1 GHz (909 ps) at SS, 5% OCV, 27 ps setup uncertainty | setup slack passes in sign-off; +22.1 ps by the layout tool | run 5, d73c44c | met |
| AXI4-Lite clock 550 MHz (1,818 ps), 55 ps uncertainty | setup slack passes in sign-off | run 5, d73c44c | met |
| Scan shift 100 MHz | shift mode slack passes in sign-off | run 5, d73c44c | met |
| Hold 8 ps at SS and FF | hold slack passes in sign-off; +6.1 ps FF by the layout tool | run 5, d73c44c | met |
| Link ports 320 ps, AXI ports 900 ps | in the constraints; sign-off timing passes | run 5, d73c44c | see sign-off record |
| Throughput at full load, at least 11.9 cells per cell time | 12.0 | testbench workload run, 9b447b1 | met on RTL |
| SLVT at most 32% of cells | 7.6% after routing | run 4, d73c44c | met |
| Outline 2.3:1, 42% utilization | die 353.916 x 155.520 um (55,041 um2), 42.1% at placement | run 4, d73c44c | met; freeze not declared |
| Reduced outline, 48% utilization | 46.2% at placement | check-pins, 5435083 | open: placed only |
| Pins identical on south, east and west edges | identical; north pins in order at the same edge distance | check-pins, 5435083 | met at placement |
| Routing M1 to M7, supply on M8 and M9 | signals on M2 to M7; 1 signal marker, 3,115 supply-grid markers | run 4, d73c44c | open |
| Static IR drop 3% per rail | ir passes in sign-off | run 5, d73c44c | met |
| About 47,000 standard cells (estimate) | 87,470 at synthesis, about 100,500 routed, BUFFER_CELLS = 48 | runs 1 and 4 | planned size corrected (runs/01_first_synthesis.rst) |

## Use

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` counts as signed
off. It also needs OpenROAD, KLayout and Verilator, the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
which names the tool of each step. The model checks need the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the sources (lock, design, bench), the flow through placement, equivalence of the placed netlist with the RTL, sign-off early on the placed design, and the floorplan, scan and target checks |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `final`, `views` | one stage each, into `build/$(OUTLINE)/` (`OUTLINE=base` or `reduced`) |
| `make signoff` | the whole sign-off run on the routed design and the project's own checks |
| `make check-pins` | the pins of the two outlines compared |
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
