# Placed clock trunk for clk with one tap a region, leaves by the tree builder

set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set trunk_step [ord::microns_to_dbu 450.0]
set balance_tolerance 0.05

proc trunk_buffer {name x y input} {
  set master $::trunk_master
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $net
}

proc trunk_centre {points} {
  set count [llength $points]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}]]
}

proc trunk_pin_name {iterm} {
  return "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Corridor centre line
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set corridor_low [$die yMin]
set corridor_high [$die yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] + [$box yMax] < 2 * $die_middle} {
    set corridor_low [expr {max($corridor_low, [$box yMax])}]
  } else {
    set corridor_high [expr {min($corridor_high, [$box yMin])}]
  }
}
set trunk_y [expr {($corridor_low + $corridor_high) / 2}]

# Regions and their sinks
# A region's tap goes to the centroid of its own units' clock pins. Every
# ungated sink then joins the nearest tap, because several units spread far
# beyond their centroid and a leaf tree across the die would be slow.
set regions {
  ports   {u_cfg_port* u_core_reset*}
  history {gen_return* gen_hist*}
  gather  {u_gather* u_regs*}
  lane    {gen_lane* u_seq* u_corr*}
  report  {u_xform* u_est* u_peak* u_report*}
}
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
set gates {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[string match sg13g2_*gcp* [[$inst getMaster] getName]]} {
    lappend gates $inst
    continue
  }
  lassign [$inst getLocation] x y
  lappend sinks [list $x $y $iterm [$inst getName]]
}

set tap_points {}
dict for {region patterns} $regions {
  set points {}
  foreach sink $sinks {
    foreach pattern $patterns {
      if {[string match $pattern [lindex $sink 3]]} {
        lappend points [lrange $sink 0 1]
        break
      }
    }
  }
  dict set tap_points $region [trunk_centre $points]
}

set region_sinks {}
foreach sink $sinks {
  lassign $sink x y
  set nearest ""
  set best 1e18
  dict for {region point} $tap_points {
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance < $best} {
      set best $distance
      set nearest $region
    }
  }
  dict lappend region_sinks $nearest [lindex $sink 2]
}

# Clock gates
# A unit with a single gate takes its gate straight off the trunk, so that
# the gate's own tree lines up with the taps' trees. A unit with several
# (the gatherer's banks) gets a gate tap of its own with a small tree.
set gate_groups {}
foreach gate $gates {
  regexp {^([^./]+)} [$gate getName] -> unit
  dict lappend gate_groups $unit $gate
}

# Trunk
# Buffers stand one step apart on the corridor's centre line, from the port
# to the easternmost tap or gate. Each attachment hangs on the trunk buffer
# west of it, over a branch buffered at the same step. A step of 450 um
# gave 0.42 ns/mm at the slow corner with a slew of 0.10 ns, against
# 0.49 ns/mm at 300 um and a slew of 0.15 ns at 600 um.
set attachments {}
dict for {region point} $tap_points {
  lappend attachments [list tap $region {*}$point]
}
dict for {unit members} $gate_groups {
  set points {}
  foreach gate $members {
    lappend points [$gate getLocation]
  }
  lappend attachments [list [expr {[llength $members] > 1 ? "gates" : "gate"}] $unit {*}[trunk_centre $points]]
}

set port_box [[$block findBTerm clk] getBBox]
set trunk_start [expr {[[$block getCoreArea] xMin] + [ord::microns_to_dbu 10.0]}]
set trunk_end [tcl::mathfunc::max {*}[lmap attachment $attachments {lindex $attachment 2}]]
set trunk_count [expr {($trunk_end - $trunk_start) / $trunk_step + 1}]

set trunk_nets {}
set feed $clock_net
for {set index 0} {$index < $trunk_count} {incr index} {
  set x [expr {$trunk_start + $index * $trunk_step}]
  set y [expr {$index == 0 ? ([$port_box yMin] + [$port_box yMax]) / 2 : $trunk_y}]
  set feed [trunk_buffer clk_trunk_$index $x $y $feed]
  lappend trunk_nets $feed
}

proc trunk_branch {name index tx ty} {
  global trunk_nets trunk_start trunk_step trunk_y
  set x [expr {$trunk_start + $index * $trunk_step}]
  set feed [lindex $trunk_nets $index]
  set length [expr {abs($tx - $x) + abs($ty - $trunk_y)}]
  set steps [expr {($length - 1) / $trunk_step}]
  for {set step 1} {$step <= $steps} {incr step} {
    set run [expr {$step * $length / ($steps + 1)}]
    if {$run <= abs($tx - $x)} {
      set bx [expr {$x + ($tx > $x ? $run : -$run)}]
      set by $trunk_y
    } else {
      set bx $tx
      set rise [expr {$run - abs($tx - $x)}]
      set by [expr {$trunk_y + ($ty > $trunk_y ? $rise : -$rise)}]
    }
    set feed [trunk_buffer ${name}_branch_$step $bx $by $feed]
  }
  return $feed
}

# Gate tap tree
# The gates are split by x into groups of eight, each on a buffer at its
# centroid, and so on up to the tap. The tree builder gave such a net a
# root of 16 loads. It is built after the leaves, because the tree builder
# moves each gate to its registers: grouped where the placer had left them,
# the gatherer's gates ended up 300 to 400 um from their group buffers, with
# 0.25 ns of slew at the slow corner (run 019).
proc trunk_fanout {net name} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 8} return
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    lassign [trunk_centre $group] x y
    set branch [trunk_buffer ${name}_[expr {$first / 8}] $x $y $net]
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $branch
    }
  }
  trunk_fanout $net ${name}_up
}

set tap_nets {}
set tree_nets {}
set gate_tap_nets {}
foreach attachment $attachments {
  lassign $attachment kind name tx ty
  set index [expr {min($trunk_count - 1, max(0, ($tx - $trunk_start) / $trunk_step))}]
  set feed [trunk_branch clk_$name $index $tx $ty]
  switch $kind {
    tap {
      set net [trunk_buffer clk_tap_$name $tx $ty $feed]
      foreach iterm [dict get $region_sinks $name] {
        $iterm disconnect
        $iterm connect $net
      }
      dict set tap_nets $name $net
      lappend tree_nets [$net getName]
    }
    gates {
      set net [trunk_buffer clk_tap_gates_$name $tx $ty $feed]
      foreach gate [dict get $gate_groups $name] {
        set iterm [$gate findITerm CLK]
        $iterm disconnect
        $iterm connect $net
      }
      lappend gate_tap_nets $net clk_gates_$name
    }
    gate {
      set iterm [[dict get $gate_groups $name] findITerm CLK]
      $iterm disconnect
      $iterm connect $feed
    }
  }
}

foreach net $trunk_nets {
  set loads [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
  if {$loads > 6} {
    error "clock trunk: [$net getName] drives $loads loads, which leaves no room for the SRAM taps under the fanout limit of 8"
  }
}

# Groups to balance
# Each tap's ungated registers form one group, and so do the registers
# behind each clock gate. A gate on a gate tap is balanced in two steps,
# first the tap for its latest gate and then each gate on its own.
set balance_groups {}
dict for {region iterms} $region_sinks {
  dict set balance_groups $region [list [get_pins [lmap iterm $iterms {trunk_pin_name $iterm}]] [[$block findInst clk_tap_$region] findITerm A] ""]
}
foreach gate $gates {
  set pins {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend pins [trunk_pin_name $iterm] }
  }
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
  regexp {^([^./]+)} [$gate getName] -> unit
  set parent [expr {[llength [dict get $gate_groups $unit]] > 1 ? "gates_$unit" : ""}]
  dict set balance_groups [string map {\\ ""} [$gate getName]] [list [get_pins $pins] [$gate findITerm CLK] $parent]
}

# Leaves
# The tree builder took buf_16 for every buffer below the taps and gates
# unless told otherwise. Each of the gatherer's 96 gated entry clocks
# drives 38 registers spread across its bit slices through 13 buffers, so
# about 1,000 buf_16s (12 um wide, 45,000 um2) went into the gatherer at
# the tree stage, which took its rows from 72-76% to 97-99% full in
# 120 by 40 um windows (run 018). Later repair found no room beside the
# cells it sized: the ECO stage of run 018 moved them 55 um on average.
# With buf_8s below the root the clock buffers take 89,000 um2 in place of
# 123,000, and the worst setup slack at global route is +0.042 ns in place
# of -1.522 ns on the same placement (run 019), though the gatherer's
# windows are still 89 to 98% full.
lappend tree_nets [[[$block findBTerm cfg_clk] getNet] getName]
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_8 -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 300 \
  -repair_clock_nets -apply_ndr none -clk_nets [join $tree_nets " "]

# Gatherer gates on a grid
# The tree builder moves each gate to the centre of its registers. Every
# gatherer entry spans all bit slices, so the 96 gates, their roots and,
# later, their balancing pads all landed on one spot of about 150 by 200 um,
# over the lane's antenna 1 product rows. Those rows were 93% full after
# the tree, and the coupling there cost the routed conjugate rows about
# 0.3 ns (run 035). The gates of a unit are set on a grid around that spot
# instead, in order of name, and the roots and pads follow them below.
set gate_pitch_x [ord::microns_to_dbu 50.0]
set gate_pitch_y [ord::microns_to_dbu 40.0]
set core [$block getCoreArea]
dict for {unit members} $gate_groups {
  if {[llength $members] < 2} continue
  lassign [trunk_centre [lmap gate $members {$gate getLocation}]] centre_x centre_y
  set rows [expr {int(ceil(sqrt([llength $members] / 2.0)))}]
  set columns [expr {int(ceil(double([llength $members]) / $rows))}]
  set left [expr {$centre_x - ($columns - 1) * $gate_pitch_x / 2}]
  set bottom [expr {$centre_y - ($rows - 1) * $gate_pitch_y / 2}]
  set index 0
  foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
    set x [expr {$left + ($index % $columns) * $gate_pitch_x}]
    set y [expr {$bottom + ($index / $columns) * $gate_pitch_y}]
    $gate setLocation [expr {max([$core xMin], min([$core xMax] - [[$gate getMaster] getWidth], $x))}] \
      [expr {max([$core yMin], min([$core yMax] - [[$gate getMaster] getHeight], $y))}]
    incr index
  }
  puts [format "clock trunk: %d %s gates on a %d by %d grid around (%.0f, %.0f) um" [llength $members] $unit \
    $columns $rows [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]
}

# Gate roots
# The tree builder moves each gate to its registers and puts the root
# buffer of its subtree on top of it. In the gatherer's full rows,
# legalization then parted the two by 120 to 190 um, and a slgcp_1 drove
# that wire and a buf_16 input with up to 0.37 ns of slew at the slow
# corner (run 019). Each root becomes a buf_8, with half the width and
# input load, and is set beside its gate. The tree stage then holds both
# in place while it legalizes.
set root_master [[ord::get_db] findMaster sg13g2_buf_8]
set moved_roots 0
foreach gate $gates {
  lassign [$gate getLocation] x y
  set x [expr {$x + [[$gate getMaster] getWidth]}]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    $inst swapMaster $root_master
    $inst setLocation $x $y
    incr moved_roots
  }
}
puts "clock trunk: $moved_roots gate root buffers moved beside their gates"

foreach {net name} $gate_tap_nets {
  trunk_fanout $net $name
}

# Balance
# Early groups get a chain of buffers ahead of their tap or gate until each
# group's mean arrival at the slow corner is within the tolerance of the
# latest one. The pads are buf_16, because the SRAM clock buffers are later
# hung on these nets with long wires, which slowed delay cells and buf_4
# pads by 0.6 to 1.2 ns. A round places as many pads as the mean delay per
# pad of the round before allows, so it seldom overshoots.
proc trunk_mean {pins} {
  set times {}
  set step [expr {max(1, [llength $pins] / 40)}]
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set arrival [::clock_arrival::at_vertex [lindex [[lindex $pins $index] vertices] 0] rise]
    if {[dict exists $arrival clk slow]} { lappend times [dict get $arrival clk slow] }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}]
}

proc trunk_means {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set means {}
  dict for {group entry} $::balance_groups {
    dict set means $group [trunk_mean [lindex $entry 0]]
  }
  return $means
}

proc trunk_arrival {iterm} {
  sta::worst_slack_cmd max
  return [trunk_mean [get_pins [trunk_pin_name $iterm]]]
}

# Pads ahead of each root until it arrives by the given shift later
proc trunk_pad {shifts} {
  global pad_delay pad_count
  set roots {}
  dict for {root shift} $shifts {
    if {$shift > $::balance_tolerance} { dict set roots $root [expr {[trunk_arrival $root] + $shift}] }
  }
  while {[dict size $roots]} {
    set placed {}
    set arrivals [dict map {root goal} $roots {trunk_arrival $root}]
    dict for {root goal} $roots {
      set before [dict get $arrivals $root]
      set count [expr {int(($goal - $before + 0.02) / $pad_delay)}]
      if {$count < 1} {
        dict unset roots $root
        continue
      }
      lassign [[$root getInst] getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        set net [trunk_buffer clk_pad_$pad_count $x $y [$root getNet]]
        $root disconnect
        $root connect $net
        incr pad_count
      }
      lappend placed $root $count $before
    }
    if {![llength $placed]} break
    estimate_parasitics -placement
    set delays {}
    foreach {root count before} $placed {
      lappend delays [expr {([trunk_arrival $root] - $before) / $count}]
    }
    set pad_delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }
}

set_propagated_clock [all_clocks]
set pad_delay 0.1
set pad_count 0
set means [trunk_means]
set latest [tcl::mathfunc::max {*}[dict values $means]]
puts [format "clock trunk: latest mean %.3f ns before balancing" $latest]

dict for {group mean} $means {
  puts [format "  %-52s %.3f ns" $group $mean]
}

set shifts {}
set gate_taps {}
dict for {group entry} $balance_groups {
  set parent [lindex $entry 2]
  if {$parent eq ""} {
    dict set shifts [lindex $entry 1] [expr {$latest - [dict get $means $group]}]
  } else {
    dict lappend gate_taps $parent [dict get $means $group]
  }
}
dict for {parent values} $gate_taps {
  dict set shifts [[$block findInst clk_tap_$parent] findITerm A] [expr {$latest - [tcl::mathfunc::max {*}$values]}]
}
trunk_pad $shifts

set means [trunk_means]
set shifts {}
dict for {group entry} $balance_groups {
  if {[lindex $entry 2] ne ""} {
    dict set shifts [lindex $entry 1] [expr {$latest - [dict get $means $group]}]
  }
}
trunk_pad $shifts

set means [trunk_means]
puts "clock trunk: $trunk_count trunk buffers, [dict size $tap_nets] taps, $pad_count pads"
dict for {group mean} $means {
  puts [format "  %-52s %5d sinks  mean %.3f ns" $group [llength [lindex [dict get $balance_groups $group] 0]] $mean]
}
