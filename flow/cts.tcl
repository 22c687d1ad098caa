# Clock tree of nprach_top, early SRAM clocks and repair at both corners

source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/views.tcl
source $::env(PROJECT_DIR)/flow/corners.tcl
set out $::env(FLOW_OUT)

read_corners
read_db $out/3_place.odb
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
keep_sram_outputs
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would balance the SRAMs with the registers. Their pins
# are taken off here and hung on an earlier point of the tree below.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm A_CLK]
  dict set sram_clocks [string map {\\ ""} [$inst getName]] $iterm
  $iterm disconnect
}

# Tree
# A placed trunk along the corridor with a tap for each region, and the
# tree builder's leaves below the taps and gates, clustered by eight at most
# because the Liberty fanout limit of 8 holds on clock nets too.
set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}]
source $::env(PROJECT_DIR)/flow/clock_trunk.tcl

# Clock fanout
# The tree builder can leave a driver with more than eight loads (the
# cfg_clk root drove 16), which breaks the Liberty fanout limit. Such loads
# are split, in order of x, over added buffers of eight loads each.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkfanout_$split]
    set branch [odb::dbNet_create $block clkfanout_net_$split]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $branch
    }
    set xs [lmap load $group {lindex $load 0}]
    set ys [lmap load $group {lindex $load 1}]
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    incr split
  }
}
puts "cts: $split buffers added for clock fanout"

# Long clock wires
# The tree builder hangs some registers straight on upper tree nets, up to
# 800 um from the driver, where the slew reached 0.5 ns at the slow corner.
# The Liberty slew limit of 2.5 ns never flags them, so the wires are cut at
# 500 um, which keeps every clock pin under 150 ps at the slow corner.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 500

# Clock gate enables
# The tree builder moves each clock gate to its registers, and timing repair
# leaves the path into a gate's enable alone. The lane's gate went 870 um
# from the OR of its enable terms, which a nand3_1 then drove with 3 ns of
# slew, so every enable driven from over 100 um away gets a buf_8 beside
# its driver.
set reach [ord::microns_to_dbu 100.0]
set gate_buffers 0
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
  set enable [get_pins -of_objects $gate -filter "name == GATE"]
  set net [get_nets -of_objects $enable]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} continue
  lassign [[sta::sta_to_db_inst $gate] getLocation] gate_x gate_y
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] driver_x driver_y
  if {abs($gate_x - $driver_x) + abs($gate_y - $driver_y) <= $reach} continue
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $net] -load_pins [list $enable] \
    -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]] \
    -buffer_name gate_enable_$gate_buffers
  incr gate_buffers
}
puts "cts: $gate_buffers clock gate enables buffered"

# Port budgets against the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Early SRAM clocks
# Each SRAM gets a buffer at its clock pin, fed from a net of the tree above
# the register nearest that pin. The net is chosen so that the SRAM clock
# leads the mean arrival at the registers driving the SRAM's inputs by 0.70
# to 0.85 ns at the slow corner. Nets below a clock gate never qualify, so
# the SRAM clock is not gated.
proc slow_arrival {pin} {
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrival clk slow]} { return "" }
  return [expr {[dict get $arrival clk slow] * 1e9}]
}

proc driving_registers {sram} {
  set clocks {}
  set inputs [get_pins -of_objects [get_cells $sram] -filter "direction == input"]
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    lappend clocks {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
  }
  return [lsort -unique $clocks]
}

# Tree nets from a register's clock pin up to the root, nearest first
proc tree_above {iterm} {
  set nets {}
  while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match sg13g2_*gcp* [[$inst getMaster] getName]]} {
      set nets {}
      set iterm [$inst findITerm CLK]
      continue
    }
    lappend nets [list $net [get_pins "[string map {\\ ""} [$inst getName]]/X"]]
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} break
  }
  return $nets
}

set lead_low 0.70
set lead_high 0.85
set first_guess 0.8
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set offset [ord::microns_to_dbu [expr {$macro_halo + 5.0}]]
set sram_taps {}
dict for {sram iterm} $sram_clocks {
  set drivers [driving_registers $sram]
  set arrivals [lsearch -all -inline -not -exact [lmap pin $drivers {slow_arrival $pin}] ""]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  # Nearest driving register
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 1e18
  foreach pin $drivers {
    set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$register getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best} {
      set best $distance
      set nearest [$register findITerm CLK]
    }
  }

  set candidates {}
  foreach candidate [tree_above $nearest] {
    lassign $candidate net driver
    lappend candidates [list $net [slow_arrival $driver]]
  }
  set index 0
  while {$index < [llength $candidates] - 1 && [lindex $candidates $index 1] > $mean - $first_guess} {
    incr index
  }

  set name [string map {. _ \[ "" \] ""} $sram]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] sram_clkbuf_$name]
  set sram_net [odb::dbNet_create $block sram_clk_$name]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $candidates $index 0]
  [$buffer findITerm X] connect $sram_net
  $iterm connect $sram_net
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {$px - $width / 2}] [expr {$py > $middle ? $py - $offset : $py + $offset}]
  $buffer setPlacementStatus PLACED
  dict set sram_taps $sram [list $buffer $candidates $index $mean [llength $drivers]]
}

# Move each tap up or down the tree until the lead is in range
# What moves is the head of the SRAM buffer's feed: the buffer itself, or
# the first of the buffers that a wire cut or the pads below put ahead of
# it alone.
proc feed_head {buffer} {
  set input [$buffer findITerm A]
  while {1} {
    set driver ""
    set loads 0
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$driver eq "" || $loads != 1} { return $input }
    set name [$driver getName]
    if {![string match wire* $name] && ![string match sram_pad_* $name]} { return $input }
    set input [$driver findITerm A]
  }
}

# SRAM clocks behind a gate's pads
# Where even the latest net above the nearest register leads by more than
# the window, that register's gate has its balancing pads behind it, below
# any net that an SRAM clock may take. The transform SRAM's input
# registers are gated, and in a trial on run 038's placement its clock led
# by 1.284 ns off the trunk. Such an SRAM clock gets buf_8 pads ahead of its
# buffer, enough to bring the lead near the middle of the window. The pads
# stand at the tap net's driver. Set at the SRAM in a trial, they left the
# long wire on the trunk, and every group off that trunk buffer came
# 0.13 ns later.
set sram_pad_count 0
proc pad_sram_feed {sram buffer lead} {
  global lead_low lead_high pad_delay gate_pad_master sram_pad_count
  set delay [dict get $pad_delay $gate_pad_master]
  set count [expr {max(1, round(($lead - ($lead_low + $lead_high) / 2) / $delay))}]
  set head [feed_head $buffer]
  foreach iterm [[$head getNet] getITerms] {
    if {[$iterm isOutputSignal]} { lassign [[$iterm getInst] getLocation] x y }
  }
  for {set index 0} {$index < $count} {incr index} {
    set pad [odb::dbInst_create [ord::get_db_block] $gate_pad_master sram_pad_$sram_pad_count]
    set net [odb::dbNet_create [ord::get_db_block] sram_pad_net_$sram_pad_count]
    $net setSigType CLOCK
    [$pad findITerm A] connect [$head getNet]
    [$pad findITerm X] connect $net
    $head disconnect
    $head connect $net
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set head [$pad findITerm A]
    incr sram_pad_count
  }
  puts [format "cts: %s lead %.3f on the latest net above its registers, %d pads ahead of its clock buffer" $sram $lead $count]
}

# Pads come off one at a time while the lead is short, before the feed moves
proc unpad_sram_feed {sram buffer lead} {
  set head [feed_head $buffer]
  set pad [$head getInst]
  if {![string match sram_pad_* [$pad getName]]} { return 0 }
  set feed [$head getNet]
  set net [[$pad findITerm X] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $feed
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  puts [format "cts: %s lead %.3f, one pad taken off its clock feed" $sram $lead]
  return 1
}

proc move_sram_taps {} {
  global sram_taps lead_low lead_high
  set aim [expr {($lead_low + $lead_high) / 2}]
  set tried [dict create]
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set moved 0
    dict for {sram entry} $sram_taps {
      lassign $entry buffer candidates index mean count
      set lead [expr {$mean - [slow_arrival [get_pins $sram/A_CLK]]}]
      dict set tried $sram $index $lead
      if {$lead < $lead_low} {
        if {$index == 0 && [unpad_sram_feed $sram $buffer $lead]} {
          incr moved
          continue
        }
        set next [expr {$index + 1}]
      } elseif {$lead > $lead_high} {
        set next [expr {$index - 1}]
      } else {
        continue
      }
      if {$next < 0} {
        pad_sram_feed $sram $buffer $lead
        incr moved
        continue
      }
      if {$next >= [llength $candidates]} continue

      # Where the window falls between two neighbouring nets, the tap
      # settles on whichever of them gives the lead nearer the middle.
      if {[dict exists $tried $sram $next] && abs([dict get $tried $sram $next] - $aim) >= abs($lead - $aim)} continue

      set input [feed_head $buffer]
      $input disconnect
      $input connect [lindex $candidates $next 0]
      dict set sram_taps $sram [list $buffer $candidates $next $mean $count]
      puts [format "cts: %s lead %.3f, tap moved to %s" $sram $lead [[lindex $candidates $next 0] getName]]
      incr moved
    }
    if {!$moved} break
  }
}
move_sram_taps

# The tap nets' wires were cut at 500 um before the SRAM buffers joined
# them, and the transform SRAM's buffer hung 1.2 mm from its tap's driver
# (run 019), so the long wires are cut again and the leads set once more.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 500
move_sram_taps

# Gates beside their root buffers
# Each gate, the pads behind it and its root buffer are set in a line on the
# gate's row and locked while the other cells make room. Left to
# legalization, the gatherer's gates and roots still ended up 150 to 190 um
# apart.
proc lock_on_row {inst taken} {
  upvar $taken used
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax]} continue
    if {$best eq "" || abs([$box yMin] - $y) < abs([[$best getBBox] yMin] - $y)} { set best $row }
  }
  if {$best eq ""} { return 0 }
  lassign [$best getOrigin] row_x row_y
  set site [[$best getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set x [expr {$row_x + (($x - $row_x) / $site) * $site}]
  while {1} {
    set clear 1
    foreach {from to} [expr {[dict exists $used $row_y] ? [dict get $used $row_y] : {}}] {
      if {$x < $to && $x + $width > $from} { set clear 0; set x $to; break }
    }
    if {$clear} break
  }
  dict lappend used $row_y $x [expr {$x + $width}]
  $inst setOrient [$best getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus LOCKED
  return 1
}

set taken [dict create]
set locked {}
foreach gate [$block getInsts] {
  if {![string match sg13g2_*gcp* [[$gate getMaster] getName]]} continue
  if {[lock_on_row $gate taken]} { lappend locked $gate }
  lassign [$gate getLocation] x y
  set x [expr {$x + [[$gate getMaster] getWidth]}]
  set net [[$gate findITerm GCLK] getNet]
  while {$net ne ""} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set buffer [$iterm getInst]
      if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
      $buffer setLocation $x $y
      if {[lock_on_row $buffer taken]} { lappend locked $buffer }
      set x [expr {[lindex [$buffer getLocation] 0] + [[$buffer getMaster] getWidth]}]
      if {[string match clk_pad_* [$buffer getName]]} { set next [[$buffer findITerm X] getNet] }
    }
    set net $next
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "cts: [llength $locked] clock gates, pads behind them and root buffers held in place for legalization"

# Legalization moves the SRAM buffers and the wire cuts ahead of them,
# which shifted leads by up to 0.2 ns in trials, so the taps are set once
# more. This only reconnects the feeds to neighbouring nets of the chain.
move_sram_taps
estimate_parasitics -placement

set report [open $out/4_cts.clock.rpt w]
puts $report "SRAM clocks at the slow corner (ns): registers driving the inputs, their mean arrival, tap net, SRAM clock arrival and lead"
dict for {sram entry} $sram_taps {
  lassign $entry buffer candidates index mean count
  set arrival [slow_arrival [get_pins $sram/A_CLK]]
  puts $report [format "  %-28s %4d registers  mean %.3f  tap %-28s  A_CLK %.3f  lead %.3f" \
    $sram $count $mean [[lindex $candidates $index 0] getName] $arrival [expr {$mean - $arrival}]]
}
close $report

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Timing repair at both corners
# Setup first, then hold with a margin of 0.05 ns. The delay cells are freed
# for hold; scan_en and scan_mode are under case analysis, so they get none.
repair_timing -setup -repair_tns 100
set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2}]
unset_dont_use [get_lib_cells sg13g2_dlygate*]
set cells_before [llength [get_cells *]]
repair_timing -hold -hold_margin 0.05
puts "cts: hold repair added [expr {[llength [get_cells *]] - $cells_before}] cells"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

source $::env(PROJECT_DIR)/flow/cts_report.tcl

write_db $out/4_cts.odb
save_picture $out/4_cts.png
