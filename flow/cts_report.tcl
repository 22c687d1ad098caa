# Clock arrival by unit and at the SRAMs, hold cells at the pin rows, slack by corner

proc unit_of {name} {
  if {[regexp {^([^./]+)\.} $name -> unit]} { return $unit }
  return top
}

# Arrival by unit
set arrivals {}
sta::worst_slack_cmd max
foreach pin [sta::all_registers -clock_pins] {
  set unit [unit_of [get_full_name $pin]]
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    dict for {corner time} $corners {
      dict lappend arrivals [list $clock $unit $corner] [expr {$time * 1e9}]
    }
  }
}

set report [open $out/4_cts.clock.rpt a]
puts $report ""
puts $report "Register clock arrival by unit (ns): registers, min, mean, max and skew at each corner"
foreach key [lsort [dict keys $arrivals]] {
  lassign $key clock unit corner
  set times [lsort -real [dict get $arrivals $key]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "  %-8s %-20s %-5s %5d  %.3f  %.3f  %.3f  %.3f" $clock $unit $corner [llength $times] \
    [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
}

# Arrival by floorplan region
# Each unit belongs to the region of the floorplan that the plan gives it,
# and a unit's reset stage goes with the unit.
proc region_of {unit} {
  set unit [regsub {_reset$} $unit ""]
  switch -glob -- $unit {
    u_regs* - u_cfg_port* - u_core - u_port { return "register block" }
    gen_lane* - gen_return* - gen_hist* { return "lane" }
    u_seq* - u_xform* - u_est* - u_corr* { return "shared units" }
    u_gather* - u_peak* - u_report* { return "gatherer and report" }
    default { return "other" }
  }
}

set by_region {}
dict for {key times} $arrivals {
  lassign $key clock unit corner
  dict lappend by_region [list $clock [region_of $unit] $corner] {*}$times
}
puts $report ""
puts $report "Register clock arrival by region (ns): registers, min, mean, max and skew at each corner"
foreach key [lsort [dict keys $by_region]] {
  lassign $key clock region corner
  set times [lsort -real [dict get $by_region $key]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "  %-8s %-20s %-5s %5d  %.3f  %.3f  %.3f  %.3f" $clock $region $corner [llength $times] \
    [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
}

# Hold cells at the SRAM pin rows
# A cell counts when it lies within 60 um of an SRAM's pin edge, inside the
# SRAM's own x span.
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
  lappend rows [list [$box xMin] [$box xMax] $edge]
}
set reach [ord::microns_to_dbu 60.0]
set hold_cells 0
set at_rows 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr hold_cells
  lassign [$inst getLocation] x y
  foreach row $rows {
    lassign $row left right edge
    if {$x >= $left && $x <= $right && abs($y - $edge) <= $reach} {
      incr at_rows
      break
    }
  }
}
puts $report ""
puts $report "Hold cells: $hold_cells in all, $at_rows at the SRAM pin rows"

# Slack by corner
puts $report ""
foreach corner {slow fast} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
    puts $report [format "%s %s worst slack %.3f ns" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
      [get_property $path slack]]
  }
}
close $report
puts [exec cat $out/4_cts.clock.rpt]

set timing $out/4_cts.timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 3 > $timing
report_checks -path_delay min -scenes slow -group_path_count 5 -format full_clock_expanded -digits 3 >> $timing
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 3 >> $timing
report_tns -digits 3 >> $timing
report_worst_slack -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_clock_skew -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
tee -file $out/4_cts.area.rpt {report_design_area}
tee -file $out/4_cts.area.rpt -append {report_cell_usage}
