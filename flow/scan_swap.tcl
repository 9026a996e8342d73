# ------------------------------------------------------------------------------
# scan_swap.tcl  Flops replaced by their scan twins
# ------------------------------------------------------------------------------

set block  [ord::get_db_block]
set db     [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]

# The scan flop has the plain flop's pins plus SE and SI, and the database
# swaps masters only between equal pin lists. Each flop is therefore built
# anew beside the old one and takes over its name and nets, supplies too. SI
# stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
        continue
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] "$name.scan"]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    [$scan findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

# Every flop must now have a scan input
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend plain "[$inst getName] ($master)"
    }
}
if {[llength $plain]} {
    error "scan_swap: [llength $plain] flops or latches have no scan twin: [lrange $plain 0 9]"
}
puts "scan_swap: $swapped flops replaced by scan flops"
