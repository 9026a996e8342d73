# ------------------------------------------------------------------------------
# layout_netlist.tcl  Netlist of a layout database for simulation
# ------------------------------------------------------------------------------

read_db $::env(NETLIST_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)
