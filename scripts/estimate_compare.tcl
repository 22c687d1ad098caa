# Global-route parasitics estimate against the extracted routed design, net by net on the worst paths

source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/views.tcl
source $::env(PROJECT_DIR)/flow/corners.tcl
set results $::env(ESTIMATE_RUN)
set out $::env(ESTIMATE_OUT)
set path_count [expr {[info exists ::env(ESTIMATE_PATHS)] ? $::env(ESTIMATE_PATHS) : 100}]
file mkdir $out

# Closure groups
# The first six are those of the closure report. The last three are the
# paths that missed on the routed design of run 035.
set groups {
  "gatherer read"      {{} {u_gather.acc_?_2*/D}}
  "lane delta"         {{} {gen_lane*.u_lane.delta_*/D}}
  "lane sums"          {{} {gen_lane*.u_lane.sum_*/D}}
  "register access"    {{} {u_regs.access_*/D u_regs.incoming_*/D}}
  "register decode"    {{} {u_regs.cfg_*/D u_regs.reg_rdata*/D}}
  "phase loop"         {{} {gen_lane*.u_lane.phase_q*/D gen_lane*.u_lane.freq_q*/D}}
  "lane conjugate"     {{gen_lane*.u_lane.prev_* gen_lane*.u_lane.z_*} {gen_lane*.u_lane.conj_partial*/D gen_lane*.u_lane.conj_carry*/D}}
  "gatherer rounding"  {{u_gather.sum_i_3* u_gather.sum_q_3*} {u_gather.hist_wdata*/D}}
  "lane table"         {{} {gen_lane*.u_lane.cos_antenna*/D gen_lane*.u_lane.sin_antenna*/D}}
}

proc group_slacks {label} {
  global groups out
  set stream [open $out/groups.txt a]
  dict for {name ends} $groups {
    lassign $ends from to
    set to_pins [get_pins -quiet $to]
    if {![llength $to_pins]} {
      error "estimate compare: nothing matches $to"
    }
    set options [list -path_delay max -scenes slow -group_path_count 1 -sort_by_slack -to $to_pins]
    if {[llength $from]} {
      set from_cells [get_cells -quiet $from]
      if {![llength $from_cells]} {
        error "estimate compare: nothing matches $from"
      }
      lappend options -from $from_cells
    }
    set path_ends [find_timing_paths {*}$options]
    if {![llength $path_ends]} {
      error "estimate compare: no path for $name"
    }
    set worst [lindex $path_ends 0]
    puts $stream [format "%s\t%s\t%.4f\t%s" $label $name [sta::time_sta_ui [$worst slack]] \
      [get_full_name [[$worst path] pin]]]
  }
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts $stream [format "%s\tworst\t%.4f\t-" $label $setup]
  close $stream
  puts [format "estimate compare %s: setup %.3f ns" $label $setup]
}

proc report_paths {label} {
  global out worst_paths
  set file $out/paths.$label.rpt
  file delete $file
  foreach {start throughs end} $worst_paths {
    set options [list -from $start -to $end]
    foreach pin $throughs {
      lappend options -through $pin
    }
    report_checks -path_delay max -scenes slow {*}$options -format full_clock_expanded \
      -fields {fanout cap slew input_pins} -digits 4 >> $file
  }
}

read_corners
read_db $results/5_2_route.odb
set ::clock_tree_built 1

# Extracted parasitics
# The constraints follow the extraction, as in the ECO stage, so that the
# port budgets match the ones of the routed figures.
read_spef -corner slow $results/5_3_eco.0.slow.spef
read_spef -corner fast $results/5_3_eco.0.fast.spef
read_constraints
file delete $out/groups.txt
group_slacks extracted

# Worst paths
# One path to each of the worst endpoints at the slow corner. Every driver
# output on the data path is kept, so that the same path can be timed again
# on the estimate.
set worst_paths {}
set nets {}
set pin_nets {}
set path_ends [find_timing_paths -path_delay max -scenes slow -group_path_count $path_count \
  -endpoint_path_count 1 -sort_by_slack]
foreach path_end [lrange $path_ends 0 [expr {$path_count - 1}]] {
  set path [$path_end path]
  set start [[$path start_path] pin]
  set throughs {}
  foreach pin [$path pins] {
    # A top-level port gives NULL for its net
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && $net ne "NULL"} {
      dict set nets [get_full_name $net] 1
      dict set pin_nets [get_full_name $pin] [get_full_name $net]
    }
    if {$pin == $start} break
    if {[get_property $pin direction] == "output"} {
      set throughs [linsert $throughs 0 $pin]
    }
  }
  lappend worst_paths $start $throughs [$path pin]
}
report_paths extracted
set stream [open $out/nets.txt w]
puts $stream [join [dict keys $nets] "\n"]
close $stream
set stream [open $out/pins.txt w]
dict for {pin net} $pin_nets {
  puts $stream "$pin $net"
}
close $stream
puts "estimate compare: [expr {[llength $worst_paths] / 3}] paths, [dict size $nets] nets"

# Guides of the global route stage
# The routed database keeps the guides of its global route, and
# grt::have_routes loads them. global_route itself routes no net that
# already has wires, so it is not run here.
if {![grt::have_routes]} {
  error "estimate compare: $results/5_2_route.odb holds no guides"
}
tee -quiet -file $out/wire_length.rpt [list report_wire_length -net [get_nets [dict keys $nets]] \
  -global_route -detailed_route -verbose]

# Estimates
# The stock layer values of the kit come first, then every file named in
# ESTIMATE_RC is sourced on top of them. read_constraints has already set
# the values of flow/estimate_rc.tcl, but setRC.tcl sets every corner, so
# the first figures are the kit's alone.
source $platform/setRC.tcl
estimate_parasitics -global_routing -spef_file $out/stock.spef
group_slacks stock
report_paths stock
if {[info exists ::env(ESTIMATE_RC)]} {
  foreach file $::env(ESTIMATE_RC) {
    set label [file rootname [file tail $file]]
    source $file
    estimate_parasitics -global_routing -spef_file $out/$label.spef
    group_slacks $label
    report_paths $label
  }
}
