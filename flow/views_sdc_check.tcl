# Worst slacks of one mode, from the hand-off set alone or from the database as the final stage times it

set mode $::env(CHECK_MODE)
set role $::env(CHECK_ROLE)
set corners {slow fast}

if {$role eq "handoff"} {
  # Hand-off set
  # A fresh session with the platform's Liberty and the views only
  source $::env(PROJECT_DIR)/scripts/layout_timing.tcl
  read_corner_views $corners
  read_verilog $::env(CHECK_VIEWS)/nprach_top.v
  link_design nprach_top
  foreach corner $corners {
    read_spef -corner $corner $::env(CHECK_VIEWS)/nprach_top_$corner.spef
  }
  read_sdc $::env(CHECK_SDC)
} elseif {$role eq "flow"} {
  # Final stage
  # As flow/final.tcl: the database, its scaled extraction and the constraints
  source $::env(PROJECT_DIR)/flow/views.tcl
  source $::env(PROJECT_DIR)/flow/corners.tcl
  set flow $::env(CHECK_FLOW)
  read_corners
  read_db $flow/6_final.odb
  set ::clock_tree_built 1
  foreach corner $corners {
    set spef $flow/6_final.$corner.spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $flow/6_final.odb]} {
      puts "views_sdc_check: no final extraction $spef newer than the database"
      exit 1
    }
    read_spef -corner $corner $spef
  }
  read_sdc $::env(PROJECT_DIR)/constraints/nprach_$mode.sdc
  source $platform/setRC.tcl
} else {
  puts "views_sdc_check: unknown role $role"
  exit 1
}
suppress_msg 1010

# Port groups
set groups {
  tone {tone_*}
  report {report_*}
  cfg {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] cfg_ack cfg_rdata[*]}
  reset {rst_n cfg_rst_n}
  scan {scan_*}
}
set shortest [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]

# Worst path of the selection: slack, endpoint and the period of its clock.
# A path without a capture clock (a bound on an unclocked port) takes its
# launch clock's period, and the shortest period without either.
proc worst {corner side selection} {
  global shortest
  set path [lindex [find_timing_paths {*}$selection -path_delay $side -scenes $corner -sort_by_slack] 0]
  if {$path eq ""} {
    return [list none $shortest "no path"]
  }
  set slack [get_property $path slack]
  set clock [$path target_clk]
  if {$clock eq "NULL"} {
    set clock [get_property $path startpoint_clock]
  }
  set period [expr {$clock eq "NULL" || $clock eq "" ? $shortest : [get_property $clock period]}]
  return [list $slack $period "at [get_full_name [get_property $path endpoint]]"]
}

set rows {}
foreach corner $corners {
  foreach side {max min} check {setup hold} {
    set figure "$mode $corner $check"
    lappend rows [list $figure $figure {*}[worst $corner $side {}]]
  }
  dict for {group patterns} $groups {
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    foreach side {max min} check {setup hold} {
      set found {}
      if {[llength $inputs]} {
        lappend found [worst $corner $side [list -from $inputs]]
      }
      if {[llength $outputs]} {
        lappend found [worst $corner $side [list -to $outputs]]
      }
      set slacks [lsearch -all -inline -not -index 0 $found none]
      set chosen [expr {[llength $slacks] ? [lindex [lsort -real -index 0 $slacks] 0] : [lindex $found 0]}]
      set figure "$mode $corner $group $check"
      lappend rows [list $figure $figure {*}$chosen]
    }
  }
}

set file [open $::env(CHECK_FIGURES) w]
foreach row $rows {
  puts $file [join $row "\t"]
}
close $file
puts "views_sdc_check: $role $mode, [llength $rows] figures in $::env(CHECK_FIGURES)"
