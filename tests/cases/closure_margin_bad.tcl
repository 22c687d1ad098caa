# Spoiled input for the guard of flow/closure_margin.tcl: the margins go on
# the registers' Q pins, where an uncertainty times nothing. The guard must
# stop with its message; the script fails if it does not.

source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/views.tcl
source $::env(PROJECT_DIR)/flow/corners.tcl
source $::env(PROJECT_DIR)/flow/closure_margin.tcl
read_corners
read_db $::env(BAD_IN)
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set closure_margin_clock_pin Q
if {![catch {closure_margins_set} message]} {
  error "closure-margin-bad: margins on Q pins passed the guard"
}
if {![string match "closure margin: the margin on * moved its slack by *" $message]} {
  error "closure-margin-bad: the guard stopped for another reason: $message"
}
puts "closure-margin-bad: rejected as required: $message"
