# ------------------------------------------------------------------------------
# dont_use.tcl  Cells kept out of layout repair
# ------------------------------------------------------------------------------

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Synthesis uses the narrow inverting gates, so repair may size them too.
# With these barred it can neither widen nor replace one on a late path.
unset_dont_use {NAND*xp*_ASAP7* NOR*xp*_ASAP7* AOI*xp*_ASAP7* OAI*xp*_ASAP7*}
