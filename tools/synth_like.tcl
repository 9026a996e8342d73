# ------------------------------------------------------------------------------
# synth_like.tcl  Synthesis that writes or follows recorded choices
# ------------------------------------------------------------------------------

# A changed text is synthesized as the run that wrote SYNTH_LIKE built its
# operators and stored its registers, so that the new netlist pairs with the
# old one register by register, stored polarity included. SYNTH_CHOICES
# names the file into which a run writes its own choices. Both wrap
# tools/synth.tcl unchanged.
if {[info exists ::env(SYNTH_LIKE)]} {
    rename synthesize synthesize_as_written
    proc synthesize {args} {
        synthesize_as_written -like $::env(SYNTH_LIKE) {*}$args
    }
}

source tools/synth.tcl

if {[info exists ::env(SYNTH_CHOICES)]} {
    report_choices > $::env(SYNTH_CHOICES)
}
