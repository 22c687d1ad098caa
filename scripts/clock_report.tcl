# Insertion delay and skew of each clock at register and SRAM clock pins, one corner

source $::env(PROJECT_DIR)/scripts/layout_timing.tcl
set corner $::env(CHECK_CORNER)
set clock_names {clk cfg_clk}

read_corner_views $corner
read_db $::env(CHECK_DB)
set ::clock_tree_built [has_clock_tree]
if {!$::clock_tree_built} {
  error "[file tail $::env(CHECK_DB)] has no clock tree"
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set parasitics [load_parasitics $::env(CHECK_SPEF)]
if {![string match extracted* $parasitics]} {
  error "[file tail $::env(CHECK_DB)] is not routed, parasitics $parasitics"
}

# The figures are nominal delays at the corner. The constraints' 5% derates
# belong to the block's own sign-off, and the chip adds its own.
unset_timing_derate
puts "clock_report: $corner on [file tail $::env(CHECK_DB)], [file tail $::env(CHECK_SDC)], parasitics $parasitics, no derates"

set port_arrivals {}
foreach name $clock_names {
  if {[get_clocks -quiet $name] eq ""} {
    error "[file tail $::env(CHECK_SDC)] defines no clock $name"
  }
  set port [sta::find_pin [get_full_name [get_property [get_clocks $name] sources]]]
  dict set port_arrivals $name [get_property $port arrival_max_rise]
}

# Arrivals at the sinks
# all_registers lists the SRAM clock pins too, because the SRAM Liberty
# checks setup and hold against them. Arrivals count from the clock port.
set arrivals {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
  set kind [expr {[$master isBlock] ? "SRAM" : "register"}]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1 || [lsearch -exact $clock_names $clocks] < 0} {
    set found [expr {[llength $clocks] ? [join $clocks {, }] : "no clock"}]
    dict lappend unclocked $kind "[get_full_name $pin] ($found)"
    continue
  }
  set arrival [expr {[get_property $pin arrival_max_rise] - [dict get $port_arrivals $clocks]}]
  if {$arrival <= 0 || $arrival > 1e3} {
    dict lappend unclocked $kind "[get_full_name $pin] (arrival $arrival)"
    continue
  }
  dict lappend arrivals [list $clocks $kind] [list $arrival [get_full_name $pin]]
}

# Every SRAM counts, even one whose clock pin is not on a register list
set srams 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { incr srams }
}
set timed_srams 0
foreach key [dict keys $arrivals {* SRAM}] {
  incr timed_srams [llength [dict get $arrivals $key]]
}

# Figures by clock
proc spread {entries} {
  set entries [lsort -real -index 0 $entries]
  set times [lmap entry $entries {lindex $entry 0}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] [lindex $entries 0] $mean [lindex $entries end]]
}

set failures {}
foreach name $clock_names {
  set all {}
  foreach kind {register SRAM} {
    if {![dict exists $arrivals [list $name $kind]]} continue
    set entries [dict get $arrivals [list $name $kind]]
    lappend all {*}$entries
    lassign [spread $entries] count first mean last
    puts [format "clock_report: %s %-7s %-8s %5d pins  min %.3f  mean %.3f  max %.3f  skew %.3f ns  (min at %s, max at %s)" \
      $corner $name $kind $count [lindex $first 0] $mean [lindex $last 0] \
      [expr {[lindex $last 0] - [lindex $first 0]}] [lindex $first 1] [lindex $last 1]]
  }
  if {![llength $all]} {
    lappend failures "$name reaches no register or SRAM clock pin"
    continue
  }
  lassign [spread $all] count first mean last
  puts [format "clock_report: %s %-7s %-8s %5d pins  min %.3f  mean %.3f  max %.3f  skew %.3f ns" \
    $corner $name all $count [lindex $first 0] $mean [lindex $last 0] [expr {[lindex $last 0] - [lindex $first 0]}]]
}

dict for {kind pins} $unclocked {
  lappend failures "[llength $pins] $kind clock pins not on exactly one of [join $clock_names {, }], first [lindex $pins 0]"
}
if {$timed_srams != $srams} {
  lappend failures "$timed_srams of $srams SRAM clock pins timed"
}
foreach failure $failures {
  puts "clock_report: $corner: $failure"
}
if {[llength $failures]} {
  error "clock report at $corner is incomplete"
}
