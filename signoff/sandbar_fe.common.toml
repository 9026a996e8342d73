# ------------------------------------------------------------------------------
# sandbar_fe.common.toml  Sign-off settings shared by both outlines
# ------------------------------------------------------------------------------

design = "design.json"

# axi_clk is divided from the source of clk outside the block, in fixed phase
related_clocks = [["clk", "axi_clk"]]

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/sandbar_fe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sandbar_fe_shift.sdc"]

# ==============================================================================
# SRAM macros
# ==============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.v"]

# ==============================================================================
# Scan
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_en", "scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched into 16 chains after placement"

# ==============================================================================
# Structure
# ==============================================================================

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so the low response bit is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "accesses are 32-bit words, so the two low address bits are ignored, as the interface states"

# ==============================================================================
# Registers that store the complement
# ==============================================================================

# The rtl check pairs registers by name and value, so it cannot follow a
# register that stores the complement of its RTL value. These modules hold
# all such registers of the register record (reports/registers.txt of
# synthesis). The equivalence check (make eqcheck) proves the netlist equal to
# the RTL with registers free, and sign-off's equiv check proves the final
# netlist equal to the synthesized one.
[[retimed]]
registers = [
    "g_link[*].u_cell_buffer.*",
    "g_link[*].u_ingress_port.*",
    "g_link[*].u_reset.*",
    "g_queue[*].u_queue_manager.*",
    "g_queue[*].u_reset.*",
    "u_cell_timer.*",
    "u_credit_tracker.*",
    "u_csr_block.*",
    "u_link_selector.*",
    "u_matcher.*",
    "u_route_table_high.*",
    "u_route_table_low.*",
    "u_credit_reset.*",
    "u_crossbar_reset.*",
    "u_csr_reset.*",
    "u_matcher_reset.*",
    "u_route_high_reset.*",
    "u_route_low_reset.*",
    "u_selector_reset.*",
    "u_timer_reset.*",
]
reason = "synthesis lets these modules' registers store the complement of their RTL values; eqcheck proves the netlist equal to the RTL, and the equiv check the final netlist equal to the synthesized one"
