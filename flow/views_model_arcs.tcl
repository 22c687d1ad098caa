# The routed block's own timing of the Liberty models' port arcs, at every model corner

source $::env(PROJECT_DIR)/flow/views.tcl
source $::env(PROJECT_DIR)/scripts/layout_timing.tcl
set flow $::env(CHECK_FLOW)

# Final extraction
# Slow and fast read the final stage's scaled SPEF files, typical the
# nominal one.
set corners {slow typical fast}
read_corner_views $corners
read_db $flow/6_final.odb
set ::clock_tree_built 1
foreach corner $corners spef {6_final.slow.spef 6_final.spef 6_final.fast.spef} {
  if {![file exists $flow/$spef] || [file mtime $flow/$spef] < [file mtime $flow/6_final.odb]} {
    puts "views_model_arcs: no final extraction $flow/$spef newer than the database"
    exit 1
  }
  read_spef -corner $corner $flow/$spef
}
read_constraints
suppress_message STA 1010

# Arcs as write_timing_model takes them
# An input's setup is its data delay to the register less the capture
# clock's latency plus the setup time, its hold the latency less the data
# delay plus the hold time, and an output's arc is its arrival from the
# clock edge. Each comes from the worst path, as in the model.
set groups {
  tone {clk {tone_valid tone_data[*] tone_ready}}
  report {clk {report_valid report_data[*] report_ready}}
  cfg {cfg_clk {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] cfg_ack cfg_rdata[*]}}
}

proc port_arcs {} {
  global corners groups
  set rows {}
  foreach corner $corners {
    set name [dict get {slow slow typical typ fast fast} $corner]
    dict for {group clocked} $groups {
      lassign $clocked clock patterns
      set clock [get_clocks $clock]
      set period [get_property $clock period]
      foreach port [get_ports $patterns] {
        set port_name [get_full_name $port]
        foreach rf {rise fall} {
          if {[get_property $port direction] eq "output"} {
            set path [lindex [find_timing_paths -from $clock -${rf}_to $port -path_delay max -scenes $corner] 0]
            set value [expr {$path eq "" ? "none" : [$path data_arrival_time] * 1e9}]
            lappend rows [list "$name $group clock to output" "$name output $port_name $rf" $value $period]
            continue
          }
          foreach side {max min} check {setup hold} {
            set path [lindex [find_timing_paths -${rf}_from $port -to $clock -path_delay $side -scenes $corner] 0]
            set value none
            if {$path ne ""} {
              set start [get_property [lindex [get_property $path points] 0] arrival]
              set data [expr {[$path data_arrival_time] * 1e9 - $start}]
              set latency [expr {[$path target_clk_delay] * 1e9}]
              set margin [expr {[$path margin] * 1e9}]
              set value [expr {$check eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
            }
            lappend rows [list "$name $group $check" "$name $check $port_name $rf" $value $period]
          }
        }
      }
    }
  }
  return $rows
}

proc write_rows {rows path} {
  set file [open $path w]
  foreach row $rows {
    puts $file [join $row "\t"]
  }
  close $file
  puts "views_model_arcs: [llength $rows] arcs in $path"
}

# write_timing_model sets the derates aside, so the model is compared with
# the design without them. The derated figures are written for the record.
write_rows [port_arcs] $::env(CHECK_DERATED)
unset_timing_derate
write_rows [port_arcs] $::env(CHECK_FIGURES)
