# ----------------------------------------------------------------------------
# outline.tcl  Die and core boxes of the base and reduced outlines
# ----------------------------------------------------------------------------

# Sizing inputs
# cell_area is the standard-cell area measured at placement, scan flops and
# repair buffers in, taps and fill out (14,088 um2, run 4). It is fixed at RTL
# freeze, and the outline with it.
set cell_area        14088.4
set macro_area       19312.0
set utilization      0.42
set aspect           2.3

# Grids
# The core top must lie on the 2.16 um grid, where the 0.27 um rows meet the
# 0.048 um M4 tracks, so that macros flush with it have their pins on track.
set row_grid         2.16
set site_width       0.054
set track_pitch      0.048
set core_margin      2.16
set reduced_share    0.05

# Base outline
set core_area   [expr {$macro_area + $cell_area / $utilization}]
set core_height [expr {$row_grid * round(sqrt($core_area / $aspect) / $row_grid)}]
set core_width  [expr {$site_width * round($core_area / $core_height / $site_width)}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

# Reduced outline
# The die loses 5% of its height at the north edge, rounded up to whole M4
# tracks. The core top drops by the nearest whole 2.16 um step, and the north
# margin takes up the difference.
if {![info exists ::env(OUTLINE)]} {
  error "OUTLINE is not set (base or reduced)"
}
set outline $::env(OUTLINE)
switch -- $outline {
  base {
    set strip      0.0
    set core_strip 0.0
  }
  reduced {
    set strip      [expr {$track_pitch * ceil($reduced_share * $die_height / $track_pitch - 1e-9)}]
    set core_strip [expr {$row_grid * round($strip / $row_grid)}]
  }
  default {
    error "OUTLINE is $outline, not base or reduced"
  }
}
set die_height  [expr {$die_height - $strip}]
set core_height [expr {$core_height - $core_strip}]

# Boxes in microns
set die_box [lmap value [list 0 0 $die_width $die_height] {format %.3f $value}]
set core_box [lmap value [list $core_margin $core_margin \
                             [expr {$core_margin + $core_width}] \
                             [expr {$core_margin + $core_height}]] {format %.3f $value}]
