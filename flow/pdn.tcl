# ----------------------------------------------------------------------------
# pdn.tcl  Power grid: M1 and M2 rails, M8 and M9 straps
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)

read_db $build/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Signals own M1 to M7, so the straps are on M8 and M9 only and reach the
# rails through via stacks. The M9 straps are the block's supply pins, and
# their 2.16 um spacing holds the drop where the placer packs cells densest.
# Stack cuts sit 114 nm apart, since the default arrays break the V6 and V8
# cut spacing.
# M8 runs along the rails, and a wider strap would cut the rails of the other
# net beside it off from M9. The M8 straps are therefore 80 nm wide, lie
# midway between two rails and only tie the M9 straps together.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.960 -spacing 1.200 -pitch 4.320 -offset 2.700
add_pdn_stripe -grid core -layer M8 -width 0.080 -spacing 5.320 -pitch 10.800 -offset 2.295

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 3 -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# The SRAMs carry VDD and VSS as horizontal M4 stripes. The M9 straps over a
# macro reach them through stacks from M4.
# A stack at an SRAM's edge ends in a 188 nm M8 pad that reaches the edge, and
# the grid generator ends a core M8 strap at the technology LEF's 40 nm from
# the edge. The kit's deck asks 80 nm from a strap's 80 nm end (M8.S.5) and
# 120 nm from the pad's side (M8.S.6), so a 120 nm halo holds the core straps
# 160 nm from each SRAM. A strap in a channel between SRAMs that then meets
# one M9 strap alone is not drawn, and a channel keeps its stacks to the rails.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -grid_over_boundary \
  -halo 0.120
add_pdn_connect -grid sram -layers {M4 M9} -max_rows 1 -max_columns 2 -cut_pitch 0.114

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
write_db  $build/3_pdn.odb
write_def $build/3_pdn.def
