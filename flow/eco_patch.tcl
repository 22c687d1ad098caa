# Patch round of the ECO stage, on a database that an earlier round has
# routed in full and extracted
#
# A full round routes every net again, which moves the detours round the
# crowded middle of the corridor (run 018: -0.046 ns repaired before
# routing, -0.796 ns after). A patch round mends only what that routing
# left: register clock pins over the slew limit, setup misses by useful
# skew, and hold. It sizes nothing, since the gatherer's rows have no room
# for larger cells, and routes only the nets whose pins changed or moved,
# so that every other route, and its extracted parasitics, stays as the
# repair saw it.

# Register clock pins over the slew limit
# Sign-off limits the slew at register clock pins to 150 ps at the typical
# corner. On run 018's routed database the slow corner read 1.17 to 1.23
# times the typical slew at these pins, so the limit is checked here at the
# slow corner against the same figure, which keeps 20 ps or more in hand.
# Each register over it is moved, with any others of the same net within
# 50 um, onto a buf_4 of its own. The buffer's input stays on the detoured
# wire, whose slew no register then sees. The gatherer's rows have no gap
# of eight sites within 60 um of most cells (run 018), so legalization can
# put the buffer up to 200 um away; a buf_4 still drives the few registers
# with a sharp edge over that distance. Routing the shortened leaf net
# again can detour it anew, so the next round looks again: on run 018's
# database 33 registers were moved in the first patch round, 10 in the
# second, and then every register clock pin was under 115 ps at the
# typical corner.
proc eco_clock_pins {limit} {
  set reach [ord::microns_to_dbu 50.0]
  set groups [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_slgcp* $master]} continue
    if {[get_property $pin slew_max] <= $limit} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    dict lappend groups $net [list $x $y $pin]
  }
  set added 0
  dict for {net loads} $groups {
    # Single-linkage clusters of 50 um
    set clusters {}
    foreach load $loads {
      set joined {}
      set rest {}
      foreach cluster $clusters {
        set near 0
        foreach other $cluster {
          if {abs([lindex $load 0] - [lindex $other 0]) + abs([lindex $load 1] - [lindex $other 1]) <= $reach} {
            set near 1
            break
          }
        }
        if {$near} { lappend joined {*}$cluster } else { lappend rest $cluster }
      }
      set clusters [linsert $rest end [linsert $joined end $load]]
    }
    foreach cluster $clusters {
      set xs [lmap load $cluster {lindex $load 0}]
      set ys [lmap load $cluster {lindex $load 1}]
      set x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
      set y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      set pins [lmap load $cluster {lindex $load 2}]
      puts "eco: clock pins [join [lmap pin $pins {get_full_name $pin}] {, }] on $net, slew [format %.3f [get_property [lindex $pins 0] slew_max]] ns, moved to eco_clock_$added"
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $pins -location [list $x $y] \
        -buffer_name eco_clock_$added -net_name eco_clock_net_$added
      incr added
    }
  }
  # The new nets belong to the tree
  foreach net [[ord::get_db_block] getNets] {
    if {[string match eco_clock_net_* [$net getName]]} { $net setSigType CLOCK }
  }
  puts "eco: $added clock buffers for register clock pins over [expr {$limit * 1000}] ps at the slow corner"
  return $added
}


# Useful skew at failing registers
# Every register that a failing path ends on in the gatherer has 2.8 ns or
# more of slack on its own outputs (run 018), so its clock can come later.
# On run 018's database two patch rounds took setup from -0.796 ns to
# +0.114 ns with 33 such buffers, and left hold at -0.003 ns on one
# endpoint for the next round.
# The resizer cannot close these paths in place, since the cells that it
# sizes find no room nearby. Such a register gets a chain of buf_4s ahead
# of its clock pin, one for each step by which its slack misses the margin,
# as long as its outputs keep the margin and half a nanosecond more. The
# path ends are read out in full before any pin is asked for its slack,
# since that query times the design again under them.
#
# Hold
# A later clock takes the same time from the hold slack of the register's
# own inputs: in run 036 nine buf_4s moved acc_q_2[8]'s clock by 0.514 ns
# at the fast corner and left its D pin +0.033 ns of hold. The hold repair
# of the same round runs in the functional mode, where the resizer sees
# the setup slack and puts its delay cells on the short paths' own
# branches; the shift step no longer repairs D pins (flow/eco_shift.tcl).
# A chain kept to the input hold slack less 0.05 ns, at 0.07 ns a stage,
# was tried on run 036's routed database: after the full round it allowed
# acc_q_2[17], at -0.459 ns, two of the four stages that it needed. The
# chain is therefore not bounded by hold; the input hold slack is printed.
proc eco_useful_skew {margin step max_stages} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set registers [dict create]
  foreach end $ends {
    lassign $end endpoint slack
    set cell [get_cells -quiet -of_objects [get_pins $endpoint]]
    if {$cell eq ""} continue
    set clock [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {$clock eq "" || $outputs eq ""} continue
    set name [get_full_name $cell]
    if {[dict exists $registers $name]} continue
    dict set registers $name [list [get_full_name $clock] [lmap pin $outputs {get_full_name $pin}] $slack]
  }
  dict for {name entry} $registers {
    lassign $entry clock outputs slack
    set out_slack [tcl::mathfunc::min {*}[lmap pin $outputs {get_property [get_pins $pin] slack_max}]]
    set inputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input && name != CLK"]
    set hold_slacks {}
    foreach pin $inputs {
      set pin_slack [get_property $pin slack_min]
      if {$pin_slack ne "" && $pin_slack < 1e29} { lappend hold_slacks $pin_slack }
    }
    set in_hold [expr {[llength $hold_slacks] ? [tcl::mathfunc::min {*}$hold_slacks] : 1e30}]
    set stages [expr {max(0, min($max_stages, int(ceil(($margin - $slack) / $step)),
      int(floor(($out_slack - $margin - 0.5) / $step))))}]
    dict set registers $name [list $clock $stages $slack $out_slack $in_hold]
  }
  set added 0
  dict for {name entry} $registers {
    lassign $entry clock stages slack out_slack in_hold
    puts "eco: $name, setup slack [format %.3f $slack] ns in and [format %.3f $out_slack] ns out, hold [format %.3f $in_hold] ns in, $stages clock buffers"
    lassign [[sta::sta_to_db_inst [get_cells $name]] getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      set net [get_full_name [get_nets -of_objects [get_pins $clock]]]
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins [list [get_pins $clock]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_skew_$added -net_name eco_skew_net_$added
      incr added
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match eco_skew_net_* [$net getName]]} { $net setSigType CLOCK }
  }
  puts "eco: $added clock buffers for useful skew"
  return $added
}

# Register clock pins over the limit, counted without a change
proc eco_clock_pins_over {limit} {
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_slgcp* $master]} continue
    if {[get_property $pin slew_max] > $limit} { incr count }
  }
  return $count
}

# Clock buffers whose inputs are over the clock-path limit
# The constraints limit every clock-path pin to 0.3 ns. In run 036 three
# inputs of gatherer tree buffers read 0.311 to 0.326 ns at the slow corner
# once routed, where the tree stage's estimate read under 0.2 ns: a buf_8
# root that drove eight buf_8s over about 600 um of wire, and a buf_8 that
# drove two buf_16s 110 and 180 um away. Register clock pins are taken by
# eco_clock_pins above; here each other clock-path pin over the limit
# gets its driver one size up (buf_4 to buf_8 to buf_16), which keeps
# the tree's shape and routes only the driver's two nets again. A driver
# that is already a buf_16, or a clock gate, is reported and left.
#
# A gate's root buffer stands beside its gate, and the kit has its clock
# gate in one drive only. In run 037's first pass, the root of bin 26's
# entry clock went from buf_8 to buf_16 for loads at 0.367 ns, which then
# read under the limit, but the gate's own output rose to 0.302 ns with the
# larger input. A resized buffer whose input a clock gate drives therefore
# gets a buf_8 of its own between the gate and it, at its location, so the
# gate sees a buf_8's input as before; that branch's clock comes one
# buf_8 later (about 0.1 ns at the slow corner), which the round times.
proc eco_clock_drivers {limit {change 1}} {
  set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set drivers [dict create]
  foreach pin [get_pins */*] {
    if {![sta::is_clock $pin]} continue
    if {[get_property $pin direction] ne "input"} continue
    if {[get_name $pin] eq "CLK"} continue
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} continue
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {![dict exists $drivers $name] || $slew > [dict get $drivers $name]} {
      dict set drivers $name $slew
    }
  }
  set resized 0
  dict for {name slew} $drivers {
    set master [get_property [get_cells $name] ref_name]
    if {![dict exists $sizes $master]} {
      puts "eco: clock driver $name ($master) drives a pin at [format %.3f $slew] ns and has no larger size"
      continue
    }
    if {!$change} { incr resized; continue }
    set larger [dict get $sizes $master]
    puts "eco: clock driver $name, $master to $larger, its loads at up to [format %.3f $slew] ns"
    set inst [sta::sta_to_db_inst [get_cells $name]]
    $inst swapMaster [[ord::get_db] findMaster $larger]
    incr resized
    set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set input_net [get_nets -of_objects $input]
    set source [get_pins -quiet -of_objects $input_net -filter "direction == output"]
    if {$source ne "" && [string match sg13g2_slgcp* [get_property [get_cells -of_objects $source] ref_name]]} {
      lassign [$inst getLocation] x y
      global eco_pre_roots
      if {![info exists eco_pre_roots]} { set eco_pre_roots 0 }
      puts "eco: clock driver $name is driven by clock gate [get_full_name [get_cells -of_objects $source]], buf_8 eco_clock_pre_$eco_pre_roots put between them"
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $input_net] -load_pins [list $input] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_clock_pre_$eco_pre_roots -net_name eco_clock_pre_net_$eco_pre_roots
      incr eco_pre_roots
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match eco_clock_pre_net_* [$net getName]]} { $net setSigType CLOCK }
  }
  if {$change} {
    puts "eco: $resized clock drivers resized for clock-path pins over [expr {$limit * 1000}] ps at the slow corner"
  }
  return $resized
}
