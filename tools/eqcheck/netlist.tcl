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
if {![info exists ::env(EQCHECK_PATCH)]} {
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
        }
    }
}

# ==============================================================================
# ECO layout
# ==============================================================================

# The spare cells that the patch names stay, with the tie cells that still
# drive one of them. Every other spare cell goes, and must drive nothing.
if {[info exists ::env(EQCHECK_PATCH)]} {
    set used {}
    set table [open $::env(EQCHECK_PATCH)]
    foreach line [split [read $table] \n] {
        set instance [lindex [split $line \t] 0]
        if {[string match spare_* $instance]} {
            dict set used $instance 1
        }
    }
    close $table

    set removed 0
    set ties {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || [dict exists $used $name]} {
            continue
        }
        if {[string match spare_*_tie_* $name]} {
            lappend ties $inst
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                error "eqcheck netlist: $name drives [$net getName], and the patch does not name it"
            }
        }
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
    set kept_ties 0
    foreach inst $ties {
        set loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                incr loads [expr {[llength [$net getITerms]] - 1}]
            }
        }
        if {$loads} {
            incr kept_ties
        } else {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "eqcheck netlist: [dict size $used] spare cells of the patch and $kept_ties tie cells kept, $removed spare cells removed"

    # Synthesized flop and QN polarity of each register
    set flops {}
    set polarities {}
    set record [open $::env(EQCHECK_RECORD)]
    foreach line [split [read $record] \n] {
        lassign [split $line \t] source fate instance pin polarity
        if {$fate eq "kept"} {
            dict set flops $source $instance
            dict set polarities $instance $polarity
        }
    }
    close $record

    # Each paired spare flop takes the name of its register's flop, with the
    # database's escapes, so that registers pair by name
    set names {}
    set paired_stored {}
    set table [open $::env(EQCHECK_PAIRING)]
    foreach line [split [read $table] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign [split $line \t] spare source polarity
        if {![dict exists $used $spare] || [$block findInst $spare] eq "NULL"} {
            error "eqcheck netlist: paired flop $spare is not a spare cell of the patch"
        }
        if {![dict exists $flops $source]} {
            error "eqcheck netlist: $spare is paired with $source, which no flop of the record keeps"
        }
        dict set names $spare [dict get $flops $source]
        dict set paired_stored $spare [expr {$polarity eq "inverted" ? "value" : "complement"}]
    }
    close $table

    # The layout keeps the stored polarity of release 1.2, and synthesis of
    # the patched RTL chose the other one for some registers. Each such flop
    # takes an inverter at D and one at QN here, which leaves the function of
    # the netlist as it is and gives the flop the polarity of synthesis, so
    # that every pair is compared at the same polarity.
    set turned {}
    set table [open $::env(EQCHECK_CHAINS)]
    gets $table
    while {[gets $table line] >= 0} {
        lassign [split $line \t] chain clock position name stored
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eqcheck netlist: chain $chain position $position: no flop $name in the layout"
        }
        set plain [string map {\\ {}} $name]
        set synthesized [expr {[dict exists $names $plain] ? [dict get $names $plain] : $plain}]
        if {![dict exists $polarities $synthesized]} {
            error "eqcheck netlist: $synthesized keeps no register of the record"
        }
        if {$stored ni {value complement}} {
            error "eqcheck netlist: chain $chain position $position: stored polarity '$stored'"
        }
        if {[dict exists $paired_stored $plain] && [dict get $paired_stored $plain] ne $stored} {
            error "eqcheck netlist: $plain stores the $stored in the chain table, against its pairing"
        }
        set stored_by_synthesis [expr {[dict get $polarities $synthesized] eq "inverted" ? "value" : "complement"}]
        if {$stored ne $stored_by_synthesis} {
            lappend turned $inst
        }
    }
    close $table

    dict for {spare instance} $names {
        set escaped [regsub -all {([][])} $instance {\\\1}]
        if {[$block findInst $escaped] ne "NULL" || ![[$block findInst $spare] rename $escaped]} {
            error "eqcheck netlist: cannot name $spare $instance"
        }
    }

    set inverter [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
    if {$inverter eq "NULL"} {
        error "eqcheck netlist: no inverter INVx1_ASAP7_75t_R in the libraries"
    }
    set number 0
    foreach inst $turned {
        incr number
        foreach {pin side} {D input QN output} {
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set inner [odb::dbNet_create $block eqcheck_turned_${number}_$pin]
            set cell  [odb::dbInst_create $block $inverter eqcheck_turned_${number}_$pin]
            $iterm disconnect
            $iterm connect $inner
            if {$side eq "input"} {
                [$cell findITerm A] connect $net
                [$cell findITerm Y] connect $inner
            } else {
                [$cell findITerm A] connect $inner
                [$cell findITerm Y] connect $net
            }
        }
    }
    puts "eqcheck netlist: [dict size $names] paired flops named after their registers, [llength $turned] flops turned to the polarity of synthesis"
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQCHECK_NETLIST)
