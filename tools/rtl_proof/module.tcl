# ------------------------------------------------------------------------------
# module.tcl  Netlist of one edited module for the RTL proof
# ------------------------------------------------------------------------------

foreach lib $::env(LIB_SLOW) {
    read_liberty $lib
}

set_dont_use {
    SDF*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
    ICGx1_ASAP7_75t_L
    ICGx1_ASAP7_75t_SL
    DFFHQx4_*
    DFFLQ*
    DFFASRHQNx1_*
    DHLx*
    DLLx*
}

# Registers keep their RTL names, so that both texts pair with this netlist
# register by register
set_register_policy keep
set_keep_registers
set_thread_count $::env(THREADS)

read_rtl -top $::env(PROOF_TOP) {*}$::env(PROOF_FILES)
synthesize -effort low -stages $::env(PROOF_DIR)/in/stages
write_netlist $::env(PROOF_DIR)/in/net/net.v
