# Liberty timing model of the routed block at one corner

source $::env(PROJECT_DIR)/flow/views.tcl
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)

# One corner a session
# With both corners loaded, the fast model takes the slow clock-to-output
# delays, which would hide hold misses at the chip top.
switch $corner {
  slow { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C; set spef nprach_top_slow.spef }
  typ { set cell_corner typ_1p20V_25C; set sram_corner typ_1p20V_25C; set spef nprach_top.spef }
  fast { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C; set spef nprach_top_fast.spef }
  default { error "views_timing: unknown corner $corner" }
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram $srams {
  read_liberty $platform/lib/${sram}_$sram_corner.lib
}

read_db $::env(VIEWS_IN)/6_final.odb
set ::clock_tree_built 1
read_spef $out/$spef
read_sdc $::env(VIEWS_SDC)

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Reset arcs
# write_timing_model gives every clocked check from an input as a setup or
# a hold arc. Both resets reach only recovery and removal checks, which is
# verified here, and their arcs are renamed below. The functional
# constraints check no hold from the resets, so no removal arc is written.
set resets {rst_n cfg_rst_n}
foreach reset $resets {
  set checks($reset) {}
  foreach side {max min} role {recovery removal} {
    foreach path [find_timing_paths -from [get_ports $reset] -path_delay $side -group_path_count 10000 -endpoint_path_count 1] {
      if {[$path target_clk] eq "NULL"} continue
      if {[$path check_role] ne $role} {
        error "views_timing: $reset reaches a [$path check_role] check at [get_full_name [$path pin]]"
      }
      dict incr checks($reset) $role
    }
  }
  if {![dict exists $checks($reset) recovery]} {
    error "views_timing: $reset reaches no recovery check"
  }
  puts "views: $reset reaches [join [lmap {role count} $checks($reset) {list $count $role}] { and }] checks"
}

set model $out/nprach_top_$corner.lib
write_timing_model -library_name nprach_top_$corner -cell_name nprach_top $model

# OpenSTA leaves the semicolon off the cell area, and the Liberty syntax
# wants one, so it is added here for stricter readers.
set file [open $model]
set text [read $file]
close $file
if {![regsub -all -line {^(\s*area : [0-9.]+) *$} $text {\1;} text]} {
  puts "views: the area of $model already ends in a semicolon"
}

# Reset arcs renamed
set lines [split $text "\n"]
foreach reset $resets {
  set start [lsearch -exact [lmap line $lines {string trim $line}] "pin(\"$reset\") \x7b"]
  if {$start < 0} {
    error "views_timing: no pin $reset in $model"
  }
  regexp {^\s*} [lindex $lines $start] indent
  set renamed 0
  for {set index $start} {[lindex $lines $index] ne "$indent\x7d"} {incr index} {
    set line [lindex $lines $index]
    if {[regsub {timing_type : setup_} $line {timing_type : recovery_} line] ||
        [regsub {timing_type : hold_} $line {timing_type : removal_} line]} {
      lset lines $index $line
      incr renamed
    }
    if {$index >= [llength $lines]} {
      error "views_timing: pin $reset is not closed in $model"
    }
  }
  if {$renamed != [dict size $checks($reset)]} {
    error "views_timing: $renamed arcs of $reset in $model for [dict size $checks($reset)] kinds of check"
  }
}
set text [join $lines "\n"]
set file [open $model w]
puts -nonewline $file $text
close $file
