# Power of every leaf instance of a final database under one SAIF, as a TSV

source $::env(PROJECT_DIR)/scripts/power_views.tcl
set tsv $::env(POWER_TSV)
set limit 5.0

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# Annotation
# The report gives one line a kind of origin and a last line of pins left
# unannotated. Any other line stops the run, so a change of format cannot
# pass as full annotation.
sta::redirect_string_begin
report_activity_annotation
set report [sta::redirect_string_end]
puts $report
set annotated 0
set unannotated -1
foreach line [split $report \n] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^unannotated\s+([0-9]+)$} $line -> count]} {
    set unannotated $count
  } elseif {[regexp {^([a-z_]+)\s+([0-9]+)$} $line -> origin count]} {
    if {$origin eq "saif"} { incr annotated $count }
  } elseif {![regexp {^(origin|-+)} $line]} {
    error "power_instances: unparsed annotation line: $line"
  }
}
if {$unannotated < 0 || $annotated == 0} {
  error "power_instances: no annotation figures in the report"
}
set share [expr {100.0 * $unannotated / ($annotated + $unannotated)}]
puts [format "power_instances: %d pins annotated from the SAIF, %d without annotation (%.2f%%)" $annotated $unannotated $share]
if {$share > $limit} {
  error [format "power_instances: %.2f%% of the signal pins have no activity from the SAIF, over %.1f%%" $share $limit]
}

report_power -digits 6

# Instances
set scene [sta::cmd_scene]
set file [open $tsv.tmp w]
puts $file "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
set sum 0.0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  puts $file [format "%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e" [get_full_name $inst] [get_property $inst ref_name] \
    $internal $switching $leakage $total]
  set sum [expr {$sum + $total}]
  incr count
}
close $file
file rename -force $tsv.tmp $tsv
puts [format "power_instances: %d instances, %.4f mW" $count [expr {$sum * 1e3}]]
