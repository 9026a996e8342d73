# ------------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by placed location
# ------------------------------------------------------------------------------

set block       [ord::get_db_block]
set chain_count 16
set clocks      {clk axi_clk}

# ==============================================================================
# Clock domain of each scan flop
# ==============================================================================

# Follows a clock net back through clock gates and buffers to its port
proc scan_clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input ""
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
                break
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net $input
    }
    return ""
}

# Spare flops stay off the chains, their SE and SI tied low. A metal-only
# change that takes one rewires its pins, and the chain order and the test
# patterns must not change with it.
set flops  {}
set spares 0
foreach clock $clocks {
    dict set flops $clock {}
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spares
        continue
    }
    set port [scan_clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni $clocks} {
        error "scan_stitch: [$inst getName] is clocked from '$port', not from $clocks"
    }
    set box [$inst getBBox]
    dict lappend flops $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                                        [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ==============================================================================
# Chains of a netlist stitched before
# ==============================================================================

# A later outline starts from the routed netlist of the first, whose chains
# it keeps, so that one set of test patterns serves both. The chains are then
# only checked for open scan inputs, and their table is that of the first.
set stitched [expr {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) ne ""}]
set columns  "chain\tclock\tposition\tinstance\tstored"
if {$stitched} {
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] &&
            [[$inst findITerm SI] getNet] eq "NULL"} {
            error "scan_stitch: [$inst getName] is on no chain of the given netlist"
        }
    }
    set table  [open $::env(SCAN_ORDER)]
    set header [gets $table]
    close $table
    if {$header ne $columns} {
        error "scan_stitch: $::env(SCAN_ORDER) has the columns '$header', not '$columns'"
    }
    file copy -force $::env(SCAN_ORDER) $::env(BUILD_DIR)/scan_chains.tsv
    puts "scan_stitch: chains kept as in $::env(SCAN_ORDER)"
} else {
    # --------------------------------------------------------------------------
    # Chains per domain
    # --------------------------------------------------------------------------

    # Chains are shared out by flop count, at least one a domain, so that the
    # longest chain sets the shift time as little as possible
    set total 0
    dict for {clock members} $flops {
        incr total [llength $members]
    }
    set shares {}
    dict for {clock members} $flops {
        dict set shares $clock [expr {max(1, int(round($chain_count * [llength $members] / double($total))))}]
    }
    set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
    dict set shares $largest [expr {[dict get $shares $largest] + $chain_count - [tcl::mathop::+ {*}[dict values $shares]]}]

    # --------------------------------------------------------------------------
    # Order within a chain
    # --------------------------------------------------------------------------

    # Serpentine through horizontal bands, downward or upward. The band height
    # follows the flop density, which keeps hops short without long returns.
    proc scan_serpentine {members direction} {
        if {[llength $members] < 2} {
            return $members
        }
        set xs [lmap member $members {lindex $member 1}]
        set ys [lmap member $members {lindex $member 2}]
        set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
        set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
        set band   [expr {max(1, int(sqrt(3.0 * $width * $height / [llength $members])))}]
        set bottom [tcl::mathfunc::min {*}$ys]
        set bands  {}
        foreach member $members {
            dict lappend bands [expr {([lindex $member 2] - $bottom) / $band}] $member
        }
        set order [lsort -integer [dict keys $bands]]
        if {$direction eq "down"} {
            set order [lreverse $order]
        }
        set result {}
        set rightward 1
        foreach key $order {
            set row [lsort -integer -index 1 [dict get $bands $key]]
            if {!$rightward} {
                set row [lreverse $row]
            }
            lappend result {*}$row
            set rightward [expr {!$rightward}]
        }
        return $result
    }

    # With SCAN_GROUP = branch, the flops behind one clock gate are taken as
    # one unit at their centre, so that a chain passes through each gate's
    # bank in one run. A hop between flops of different clock branches takes
    # a hold buffer about every third hop, one within a branch about every
    # fiftieth (hold report of release 1.2). Flops on the free tree stay units
    # of their own. Within a unit, each next flop is the nearest to the last.
    set ::scan_group [expr {[info exists ::env(SCAN_GROUP)] ? $::env(SCAN_GROUP) : "location"}]
    if {$::scan_group ni {location branch}} {
        error "scan_stitch: SCAN_GROUP is '$::scan_group', not location or branch"
    }

    proc scan_gate_net {inst} {
        set net [[$inst findITerm CLK] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                return [$net getName]
            }
        }
        return ""
    }

    proc scan_units {members} {
        set banks {}
        set units {}
        foreach member $members {
            set key [scan_gate_net [lindex $member 0]]
            if {$key eq ""} {
                lappend units [list [list $member] [lindex $member 1] [lindex $member 2]]
            } else {
                dict lappend banks $key $member
            }
        }
        dict for {key bank} $banks {
            set x [expr {[tcl::mathop::+ {*}[lmap member $bank {lindex $member 1}]] / [llength $bank]}]
            set y [expr {[tcl::mathop::+ {*}[lmap member $bank {lindex $member 2}]] / [llength $bank]}]
            lappend units [list $bank $x $y]
        }
        return $units
    }

    proc scan_expand {units} {
        set result {}
        foreach unit $units {
            set left [lindex $unit 0]
            while {[llength $left]} {
                set best 0
                if {[llength $result]} {
                    lassign [lindex $result end] -> px py
                    set distance {}
                    foreach member $left {
                        lappend distance [expr {abs([lindex $member 1] - $px) + abs([lindex $member 2] - $py)}]
                    }
                    set best [lsearch -exact $distance [tcl::mathfunc::min {*}$distance]]
                }
                lappend result [lindex $left $best]
                set left [lreplace $left $best $best]
            }
        }
        return $result
    }

    proc scan_order {members direction} {
        if {$::scan_group eq "location"} {
            return [scan_serpentine $members $direction]
        }
        return [scan_expand [scan_serpentine [scan_units $members] $direction]]
    }

    # Each domain is cut into vertical strips of equal flop count, one a chain.
    # A chain runs down the west half of its strip and back up the east half, so
    # that both ends lie near the north edge with the scan ports.
    set strips {}
    dict for {clock members} $flops {
        set members [lsort -integer -index 1 $members]
        set count   [dict get $shares $clock]
        for {set strip 0} {$strip < $count} {incr strip} {
            set first [expr {$strip * [llength $members] / $count}]
            set last  [expr {($strip + 1) * [llength $members] / $count - 1}]
            set part  [lrange $members $first $last]
            set middle [expr {[llength $part] / 2}]
            set west  [lrange $part 0 [expr {$middle - 1}]]
            set east  [lrange $part $middle end]
            set chain [concat [scan_order $west down] [scan_order $east up]]
            set center [expr {([lindex $part 0 1] + [lindex $part end 1]) / 2}]
            lappend strips [list $center $clock $chain]
        }
    }

    # Strips take the scan ports in west-to-east order
    set ports {}
    for {set index 0} {$index < $chain_count} {incr index} {
        set bterm [$block findBTerm "scan_in\[$index\]"]
        set box   [$bterm getBBox]
        lappend ports [list $index [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    set ports  [lsort -integer -index 1 $ports]
    set strips [lsort -integer -index 0 $strips]

    # --------------------------------------------------------------------------
    # Stored polarity
    # --------------------------------------------------------------------------

    # Synthesis may let a register store the complement of its RTL value. Such
    # a flop takes the complement of its reset value and shifts its inverted
    # value, so the chain table gives the stored polarity of every flop. The
    # register record gives the polarity of QN against the RTL value, so an
    # inverted QN means that the flop stores the value itself. It names each
    # flop as the netlist does, without the database's escapes.
    set record_path $::env(REGISTER_RECORD)
    set record      [open $record_path]
    set stored      {}
    set number      0
    while {[gets $record line] >= 0} {
        incr number
        if {[string match "#*" $line]} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 6} {
            error "scan_stitch: $record_path:$number has [llength $fields] fields, not 6"
        }
        lassign $fields source fate instance pin polarity
        if {$fate ne "kept"} {
            continue
        }
        switch -- "$pin $polarity" {
            "QN inverted" { set value value }
            "QN same"     { set value complement }
            default {
                error "scan_stitch: $record_path:$number: pin '$pin' with polarity '$polarity'"
            }
        }
        if {[dict exists $stored $instance]} {
            error "scan_stitch: $record_path:$number: $instance is kept twice"
        }
        dict set stored $instance $value
    }
    close $record

    set unlisted {}
    dict for {clock members} $flops {
        foreach member $members {
            set name [regsub -all {\\(.)} [[lindex $member 0] getName] {\1}]
            if {![dict exists $stored $name]} {
                lappend unlisted $name
            }
        }
    }
    if {[llength $unlisted]} {
        error "scan_stitch: [llength $unlisted] flops have no kept register in $record_path,\
               such as [lindex $unlisted 0]"
    }

    # --------------------------------------------------------------------------
    # Stitching
    # --------------------------------------------------------------------------

    # Net on a flop's QN, made if nothing reads the flop
    proc scan_output_net {block inst} {
        set iterm [$inst findITerm QN]
        set net   [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName].scan_out"]
            $iterm connect $net
        }
        return $net
    }

    # Removes a net that nothing reads any more, with the cells that only fed it
    proc scan_remove_dead {net} {
        if {[llength [$net getBTerms]]} {
            return
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                return
            }
            set driver [$iterm getInst]
        }
        set inputs {}
        if {$driver ne ""} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs [$iterm getNet]
                }
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        foreach input $inputs {
            scan_remove_dead $input
        }
    }

    # A flop whose clock comes from a clock gate
    proc scan_gated {inst} {
        foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                return 1
            }
        }
        return 0
    }

    set dbu    [$block getDbUnitsPerMicron]
    set report [open $::env(BUILD_DIR)/scan_chains.tsv w]
    puts $report $columns
    set moved_heads 0
    foreach port $ports strip $strips {
        lassign $port index
        lassign $strip center clock chain

        # The first flop of a chain is one on the clock tree itself. The
        # Liberty view times the clock of a flop behind a gate a few ps later
        # than flat timing does, which showed at the scan inputs (5.4 ps of
        # setup at FF), so the first ungated flop in chain order comes first.
        for {set first 0} {$first < [llength $chain]} {incr first} {
            if {![scan_gated [lindex $chain $first 0]]} {
                break
            }
        }
        if {$first == [llength $chain]} {
            error "scan_stitch: every flop of chain $index is behind a clock gate"
        }
        if {$first > 0} {
            set chain [linsert [lreplace $chain $first $first] 0 [lindex $chain $first]]
            incr moved_heads
        }

        # scan_in to the first flop
        set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
        set position 0
        set length   0.0
        set last     ""
        foreach member $chain {
            lassign $member inst x y
            [$inst findITerm SI] connect $previous
            set previous [scan_output_net $block $inst]
            if {$last ne ""} {
                set length [expr {$length + (abs($x - [lindex $last 1]) + abs($y - [lindex $last 2])) / double($dbu)}]
            }
            set last $member
            set name [regsub -all {\\(.)} [$inst getName] {\1}]
            puts $report "$index\t$clock\t$position\t[$inst getName]\t[dict get $stored $name]"
            incr position
        }

        # Last flop to scan_out, in place of its tie-off
        set output [$block findBTerm "scan_out\[$index\]"]
        set tied   [$output getNet]
        $output disconnect
        scan_remove_dead $tied
        $output connect $previous
        puts [format "scan_stitch: chain %2d  %-7s %5d flops  %8.1f um" $index $clock [llength $chain] $length]
    }
    close $report
    puts "scan_stitch: $moved_heads chains start at a flop taken ahead of gated ones"

    # Every scan flop must be on a chain
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] &&
            [[$inst findITerm SI] getNet] eq "NULL"} {
            error "scan_stitch: [$inst getName] is on no chain"
        }
    }
}
puts "scan_stitch: $spares spare flops left off the chains"

# ==============================================================================
# Scan enable tree
# ==============================================================================

# The enable reaches every flop. Left to repair it becomes long chains of
# buffers, so it is built here as a tree: the loads are cut by place into
# groups that fit one buffer each, and the buffers, placed at their groups'
# centres, are grouped the same way up to the port.

proc scan_split {members limit} {
    set count [llength $members]
    if {$count <= $limit} {
        return [list $members]
    }
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set members [lsort -integer -index $axis $members]
    set groups  [expr {($count + $limit - 1) / $limit}]
    set cut     [expr {$count * ($groups / 2) / $groups}]
    return [concat [scan_split [lrange $members 0 [expr {$cut - 1}]] $limit] \
                   [scan_split [lrange $members $cut end] $limit]]
}

# The buffers and inverter pairs that timing-driven placement has already put
# on the enable are taken out first
proc scan_enable_sinks {net inverted sinks_name removed_name} {
    upvar $sinks_name sinks $removed_name removed
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master -> kind]} {
            lappend removed $inst
            scan_enable_sinks [[$inst findITerm Y] getNet] [expr {$inverted ^ ($kind ne "BUF")}] sinks removed
        } elseif {$inverted} {
            error "scan_stitch: [$inst getName] reads the inverted scan enable"
        } else {
            lappend sinks $iterm
        }
    }
}

set enable  [[$block findBTerm scan_en] getNet]
set sinks   {}
set removed {}
scan_enable_sinks $enable 0 sinks removed
foreach inst $removed {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
set loads {}
foreach iterm $sinks {
    if {[$iterm getNet] ne $enable} {
        $iterm connect $enable
    }
    set box [[$iterm getInst] getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                               [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set db     [ord::get_db]
set level  0
set limit  24
set master [$db findMaster BUFx4f_ASAP7_75t_R]
while {[llength $loads] > $limit} {
    set next  {}
    set group 0
    foreach members [scan_split $loads $limit] {
        # The net takes a name of its own: a written netlist may not give a
        # cell and a net one name
        set name   "scan_en_tree_${level}_$group"
        set buffer [odb::dbInst_create $block $master $name]
        set net    [odb::dbNet_create $block ${name}_out]
        set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members]))}]
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $enable
        [$buffer findITerm Y] connect $net
        foreach iterm [[[lindex $members 0 0] getInst] getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                [$buffer findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $net
        }
        lappend next [list [$buffer findITerm A] $x $y]
        incr group
    }
    puts "scan_stitch: scan_en tree level $level, $group buffers"
    set loads  $next
    set limit  12
    set master [$db findMaster BUFx8_ASAP7_75t_R]
    incr level
}
