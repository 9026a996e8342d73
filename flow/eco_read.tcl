# ------------------------------------------------------------------------------
# eco_read.tcl  Patched DEF into the ECO database
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/6_eco.def
write_db $::env(BUILD_DIR)/6_eco.odb
