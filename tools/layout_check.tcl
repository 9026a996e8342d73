# ------------------------------------------------------------------------------
# layout_check.tcl  Runs a check script under laypnr's own verdict
# ------------------------------------------------------------------------------

# With --no-guess the run also ends on laypnr's timing checks, which mean
# nothing before the clock tree, so only placement counts besides the script
check_run placement
source $::env(CHECK_SCRIPT)
