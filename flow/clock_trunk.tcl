# Placed clock trunk for clk with one tap a region, leaves by the tree builder

set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set trunk_step [ord::microns_to_dbu 450.0]
set balance_tolerance 0.05

proc trunk_buffer {name x y input {master ""}} {
  if {$master eq ""} { set master $::trunk_master }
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

proc nearest_region {x y} {
  set nearest ""
  set best 1e18
  dict for {region point} $::tap_points {
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance < $best} {
      set best $distance
      set nearest $region
    }
  }
  return $nearest
}

set region_sinks {}
foreach sink $sinks {
  dict lappend region_sinks [nearest_region {*}[lrange $sink 0 1]] [lindex $sink 2]
}

# Clock gates
# A gate that clocks a whole unit comes straight off the trunk, so that its
# tree lines up with the taps' trees. Such a gate is its unit's only gate and
# has over 150 registers (the lane's, transform's and estimator's have 224
# to 1,113). The gatherer's entry gates keep a gate tap of their own. Every
# other gate joins its region's gate tap, so the trunk gains one attachment
# a region however many gates the units have. A gate belongs to the region
# whose patterns match its name, or else to the nearest tap. With the entry
# gates on the gather region's tap, the tap's pads were set for that
# region's latest gate, 0.6 ns later than the entries, and the entries took
# 559 pads behind them in the crowded gatherer rows (trial on the gated
# RTL).
set unit_gate_registers 150
set grid_gates {u_gather.gen_antenna*}

set gate_units {}
foreach gate $gates {
  regexp {^([^./]+)} [$gate getName] -> unit
  dict lappend gate_units $unit $gate
}

set trunk_gates {}
set tap_gates {}
foreach gate $gates {
  set name [string map {\\ ""} [$gate getName]]
  regexp {^([^./]+)} [$gate getName] -> unit
  set registers [llength [lsearch -all [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {$iterm isInputSignal}] 1]]
  if {[llength [dict get $gate_units $unit]] == 1 && $registers > $unit_gate_registers} {
    lappend trunk_gates $gate
    continue
  }
  set home ""
  foreach pattern $grid_gates {
    if {[string match $pattern $name]} { set home entries }
  }
  if {$home eq ""} {
    dict for {region patterns} $regions {
      foreach pattern $patterns {
        if {[string match $pattern $name]} { set home $region }
      }
    }
  }
  if {$home eq ""} { set home [nearest_region {*}[$gate getLocation]] }
  dict lappend tap_gates $home $gate
}
puts "clock trunk: [llength $trunk_gates] gates off the trunk, [llength [concat {*}[dict values $tap_gates]]] on gate taps of [dict size $tap_gates] regions"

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
dict for {region members} $tap_gates {
  lappend attachments [list gates $region {*}[trunk_centre [lmap gate $members {$gate getLocation}]]]
}
foreach gate $trunk_gates {
  regexp {^([^./]+)} [$gate getName] -> unit
  lappend attachments [list gate [string map {\\ "" [ "" ] ""} $unit] {*}[$gate getLocation] $gate]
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
  lassign $attachment kind name tx ty gate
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
      foreach gate [dict get $tap_gates $name] {
        set iterm [$gate findITerm CLK]
        $iterm disconnect
        $iterm connect $net
      }
      lappend gate_tap_nets $net clk_gates_$name
    }
    gate {
      set iterm [$gate findITerm CLK]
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
# behind each clock gate. A tap's pads go ahead of it. A gate's pads go
# between its output and its root, so that they toggle only while the gate
# is open (each gatherer entry about 0.1% of the time). A gate tap first
# takes pads ahead of it for its latest gate, since those serve all of its
# gates, and each gate then gets the rest behind it.
set balance_groups {}
dict for {region iterms} $region_sinks {
  dict set balance_groups $region [list [get_pins [lmap iterm $iterms {trunk_pin_name $iterm}]] [[$block findInst clk_tap_$region] findITerm A] ""]
}
set gate_taps {}
dict for {region members} $tap_gates {
  foreach gate $members { dict set gate_taps $gate clk_tap_gates_$region }
}
foreach gate $gates {
  set pins {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend pins [trunk_pin_name $iterm] }
  }
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
  set parent [expr {[dict exists $gate_taps $gate] ? [dict get $gate_taps $gate] : ""}]
  dict set balance_groups [string map {\\ ""} [$gate getName]] [list [get_pins $pins] [$gate findITerm GCLK] $parent]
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
#
# The tree builder's dummy loads are left out. On run 038's placement it
# added 961 of them to even out the loads of its leaf buffers, and in a
# trial without them no group's arrival spread grew by more than 0.022 ns
# at either corner, the tree stage added 12 fewer hold cells, and the clock
# network took 4.3 mW less at the typical corner.
lappend tree_nets [[[$block findBTerm cfg_clk] getNet] getName]
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_8 -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 300 \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load -clk_nets [join $tree_nets " "]

# Gatherer gates on a grid
# The tree builder moves each gate to the centre of its registers. Every
# gatherer entry spans all bit slices, so the 96 gates, their roots and,
# later, their balancing pads all landed on one spot of about 150 by 200 um,
# over the lane's antenna 1 product rows. Those rows were 93% full after
# the tree, and the coupling there cost the routed conjugate rows about
# 0.3 ns (run 035). The entry gates are set on a grid around that spot
# instead, in order of name, and their roots and pads follow them below.
# Other gates stay at their registers.
set gate_pitch_x [ord::microns_to_dbu 50.0]
set gate_pitch_y [ord::microns_to_dbu 40.0]
set core [$block getCoreArea]
set grid_units {}
foreach gate $gates {
  foreach pattern $grid_gates {
    if {[string match $pattern [string map {\\ ""} [$gate getName]]]} {
      regexp {^([^./]+)} [$gate getName] -> unit
      dict lappend grid_units $unit $gate
      break
    }
  }
}
dict for {unit members} $grid_units {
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
# Early groups get a chain of pads at their tap or gate until each group's
# mean arrival at the slow corner is within the tolerance of the latest one.
# Pads ahead of a tap are buf_16, because the SRAM clock buffers are later
# hung on these nets with long wires, which slowed delay cells and buf_4
# pads by 0.6 to 1.2 ns. Pads behind a gate never carry an SRAM clock,
# because the SRAM taps stay above the gates, so they are buf_8. Those take
# half the area and power of a buf_16 for about the same delay (0.104 ns
# against 0.108 ns a pad in a chain at the slow corner), and the gate still
# drives a buf_8 input. A buf_4 takes 0.130 ns, a step too coarse for the
# tolerance.
# A round places as many pads as the mean delay per pad of the round before
# allows, so it seldom overshoots.
set gate_pad_master [[ord::get_db] findMaster sg13g2_buf_8]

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

# One pad ahead of an input pin, or behind a gate's output
proc trunk_pad_one {point} {
  global pad_count
  set name clk_pad_$pad_count
  incr pad_count
  set inst [$point getInst]
  lassign [$inst getLocation] x y
  if {![$point isOutputSignal]} {
    set net [trunk_buffer $name $x $y [$point getNet]]
    $point disconnect
    $point connect $net
    return $::trunk_master
  }
  set feed [$point getNet]
  set loads [lsearch -all -inline -not [lmap iterm [$feed getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
  set x [expr {$x + [[$inst getMaster] getWidth] + [$::gate_pad_master getWidth] / 2}]
  set net [trunk_buffer $name $x $y $feed $::gate_pad_master]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $::gate_pad_master
}

# Pads at each point until its pins arrive by the given shift later
# Each round reads the group's own mean, not the arrival at the pin ahead
# of it. Read at the pin, the history tap still ended 0.13 ns early of the
# latest group in run 038.
proc trunk_pad {shifts} {
  global pad_delay
  set goals {}
  dict for {point entry} $shifts {
    lassign $entry shift pins
    if {$shift > $::balance_tolerance} { dict set goals $point [list [expr {[trunk_mean $pins] + $shift}] $pins] }
  }
  while {[dict size $goals]} {
    set befores [dict map {point entry} $goals {trunk_mean [lindex $entry 1]}]
    set placed {}
    dict for {point entry} $goals {
      set master [expr {[$point isOutputSignal] ? $::gate_pad_master : $::trunk_master}]
      set before [dict get $befores $point]
      set count [expr {int(([lindex $entry 0] - $before + 0.02) / [dict get $pad_delay $master])}]
      if {$count < 1} {
        dict unset goals $point
        continue
      }
      for {set index 0} {$index < $count} {incr index} {
        trunk_pad_one $point
      }
      lappend placed $point $master $count $before
    }
    if {![llength $placed]} break
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set delays {}
    foreach {point master count before} $placed {
      dict lappend delays $master [expr {([trunk_mean [lindex [dict get $goals $point] 1]] - $before) / $count}]
    }
    dict for {master values} $delays {
      dict set pad_delay $master [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
}

set_propagated_clock [all_clocks]
set pad_delay [dict create $trunk_master 0.1 $gate_pad_master 0.1]
set pad_count 0
set means [trunk_means]
set latest [tcl::mathfunc::max {*}[dict values $means]]
puts [format "clock trunk: latest mean %.3f ns before balancing" $latest]

dict for {group mean} $means {
  puts [format "  %-52s %.3f ns" $group $mean]
}

# Taps, gates off the trunk and gate taps
set shifts {}
set tap_latest {}
dict for {group entry} $balance_groups {
  lassign $entry pins point parent
  set shift [expr {$latest - [dict get $means $group]}]
  if {$parent eq ""} {
    dict set shifts $point [list $shift $pins]
  } elseif {![dict exists $tap_latest $parent] || $shift < [lindex [dict get $tap_latest $parent] 0]} {
    dict set tap_latest $parent [list $shift $pins]
  }
}
dict for {parent entry} $tap_latest {
  dict set shifts [[$block findInst $parent] findITerm A] $entry
}
trunk_pad $shifts

# Gates on gate taps
set means [trunk_means]
set shifts {}
dict for {group entry} $balance_groups {
  lassign $entry pins point parent
  if {$parent ne ""} {
    dict set shifts $point [list [expr {$latest - [dict get $means $group]}] $pins]
  }
}
trunk_pad $shifts

set means [trunk_means]
set behind 0
foreach inst [$block getInsts] {
  if {[string match clk_pad_* [$inst getName]] && [[$inst getMaster] getName] eq [$gate_pad_master getName]} { incr behind }
}
puts "clock trunk: $trunk_count trunk buffers, [dict size $tap_nets] taps, [dict size $tap_gates] gate taps, $pad_count pads ([expr {$pad_count - $behind}] ahead of taps, $behind behind gates)"
dict for {group mean} $means {
  puts [format "  %-52s %5d sinks  mean %.3f ns" $group [llength [lindex [dict get $balance_groups $group] 0]] $mean]
}
dict for {master delay} $pad_delay {
  puts [format "clock trunk: %s pads %.3f ns each at the slow corner" [$master getName] $delay]
}
