# ------------------------------------------------------------------------------
# check_place.tcl  Constraint, macro and supply checks of the placed block
# ------------------------------------------------------------------------------

foreach lef [concat [list $::env(TECH_LEF)] $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIB_SLOW) {
    read_liberty $lib
}
read_db $::env(BUILD_DIR)/4_place.odb
read_sdc $::env(SDC_FUNC)

set block    [ord::get_db_block]
set failures {}

# ==============================================================================
# Constraints
# ==============================================================================

# A name that matches nothing has already stopped the run while the file was
# read
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops]} {
    lappend failures "unconstrained endpoints, unclocked registers or ports without a delay (see the lines above)"
}

# ==============================================================================
# Macros
# ==============================================================================

# Fixed, inside the core, on the manufacturing grid, turned by no more than a
# mirror, and clear of each other
set core   [$block getCoreArea]
set grid   [expr {max(1, [[[ord::get_db] getTech] getManufacturingGrid])}]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend failures "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend failures "$name is turned to [$inst getOrient]"
    }
    foreach other $placed {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps $other_name"
        }
    }
    lappend placed [list $name $box]
}
if {[llength $placed] != 17} {
    lappend failures "[llength $placed] macros are placed, not 17"
}

# ==============================================================================
# Supplies
# ==============================================================================

# Every supply pin on a net, and each supply net one connected grid that
# reaches the block's pins
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {$open < 10} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
            incr open
        }
    }
}
if {$open} {
    lappend failures "$open supply pins are on no net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "$net grid: $message"
    }
}

# ==============================================================================
# Verdict
# ==============================================================================

check_placement -verbose

foreach failure $failures {
    puts "check_place: $failure"
}
if {[llength $failures]} {
    error "check_place: [llength $failures] failures"
}
puts "check_place: constraints, macros and supplies are clean"
