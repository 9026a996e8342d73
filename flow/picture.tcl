# ----------------------------------------------------------------------------
# picture.tcl  Layout pictures of a stage from its DEF
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
set stage $::env(PICTURE_STAGE)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $build/$stage.def

# Supply nets hidden
# The rails and straps cover the whole core and would hide the cells.
set view {-display_option {Nets/Power false} -display_option {Nets/Ground false}}

# Whole die
save_image -width 2400 {*}$view $build/$stage.png

# West end: cell buffers of links 0 and 1, their channel and south pins
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend edges [[$inst getBBox] xMax]
  }
}
set east [expr {[lindex [lsort -integer $edges] 1] / double($dbu) + 4.0}]
set top  [expr {[[$block getDieArea] yMax] / double($dbu)}]
save_image -width 1200 -area [list 0 0 $east $top] {*}$view $build/${stage}_west.png
