# Hold of the ECO stage's shift step traced back on a finished run's ECO database

source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/views.tcl
source $::env(PROJECT_DIR)/flow/corners.tcl
set run $::env(TRACE_RUN)
set first [lindex $::env(TRACE_CELLS) 0]
set last [lindex $::env(TRACE_CELLS) 1]

read_corners
read_db $run/5_3_eco.odb
set ::clock_tree_built 1

# Shift step cells taken out
# The step names its delay cells in sequence after those of the last patch
# round, so the range is read off the log. Each load goes back onto the
# cell's input net, which the extraction before the step holds.
set block [ord::get_db_block]
for {set index $first} {$index <= $last} {incr index} {
  set cell [$block findInst hold$index]
  if {$cell eq "NULL"} {
    error "shift trace: no cell hold$index"
  }
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm X] getNet]
  if {[llength [$output getBTerms]] > 0} {
    error "shift trace: hold$index drives a port"
  }
  set loads {}
  foreach term [$output getITerms] {
    if {[$term getInst] ne $cell} {
      lappend loads $term
    }
  }
  puts "hold$index [[$cell getMaster] getName]: [$input getName] to\
    [join [lmap term $loads {string cat [[$term getInst] getName] / [[$term getMTerm] getName]}]]"
  foreach term $loads {
    $term disconnect
    $term connect $input
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}
set endpoint [get_pins $::env(TRACE_ENDPOINT)]
read_spef -corner slow $run/5_3_eco.shift.0.slow.spef
read_spef -corner fast $run/5_3_eco.shift.0.fast.spef

# Shift mode, as the step saw it
read_sdc $::env(PROJECT_DIR)/constraints/nprach_shift.sdc
puts "shift trace: shift mode before the step"
report_worst_slack -min -digits 3
report_checks -path_delay min -scenes fast -to $endpoint -format full_clock_expanded -digits 3

# Functional mode, same database
# The shift constraints stay loaded beneath, so only this endpoint's paths
# are read here.
read_constraints
puts "shift trace: functional mode before the step"
report_checks -path_delay min -scenes fast -to $endpoint -format end -digits 3
report_checks -path_delay max -scenes slow -to $endpoint -digits 3
