# ------------------------------------------------------------------------------
# netlist.tcl  Netlist of a stage for the equivalence check
# ------------------------------------------------------------------------------

foreach lef [concat [list $::env(TECH_LEF)] $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIB_SLOW) {
    read_liberty $lib
}

# A layout database, or the synthesized netlist
if {[file extension $::env(EQCHECK_DB)] eq ".v"} {
    read_verilog $::env(EQCHECK_DB)
    link_design sandbar_fe
} else {
    read_db $::env(EQCHECK_DB)
}

# The RTL ties scan_out low, so the stitched outputs are taken off both sides
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}

# Spare cells drive nothing, so they take no part in the function, and
# make check-spares counts them in the layouts
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQCHECK_NETLIST)
