# Sandbar-FE sign-off limits, from the block implementation specification.
# Flat block in ASAP7, corners SS, TT and FF (the kit's defaults).

kind = "block"
kit = "asap7"
# Ceiling on standard cells: twice the planned 47,000.
cells = 94000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for static IR drop.
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram_256x64 = 1.5

# Clocks: functional mode, then scan shift.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.055]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Link ports: the link layer abuts.
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# AXI4-Lite: its registers sit deep inside the management block.
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# Resets, cell-time sync and test ports in functional mode.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Every port in scan shift.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# Throughput at full load: 12 cells per 16-cycle cell time.
[[goal]]
figure = "bench_cells_per_cell_time"
min = 11.9

# Outline at RTL freeze: 353.916 x 155.520 um, from 42% utilization of the
# free core area at an aspect of about 2.3.
[[goal]]
figure = "die_area_um2"
max = 55042

# Area recovery of release 1.1. Release 1.0 had 87,961 standard cells at
# synthesis, 13,919 of them inverters behind register outputs, and 14,867 um2
# of standard-cell area once routed.
[[goal]]
figure = "synth_cells"
max = 80000

[[goal]]
figure = "cell_area_um2"
max = 14600

# Power recovery of release 1.2. Release 1.1 drew 149.7 mW (base) and
# 151.4 mW (reduced) on the workload at TT, of which about 40 mW in the
# standard cells; its 89 clock gates served about 5,200 of 19,364 flops.
[[goal]]
figure = "power_mw"
max = 144.0
