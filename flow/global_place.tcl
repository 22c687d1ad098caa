# Global placement of nprach_top and scan stitching by location

source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/views.tcl
set out $::env(FLOW_OUT)

read_views
read_db $out/2_floorplan.odb
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Timing- and routability-driven placement
# The gatherer's accumulator read crowds the middle of the corridor, and
# global routing then sends its nets on detours of up to ten times their
# length. The routability mode spreads cells where its own routing estimate
# is crowded. The placer's virtual repair buffers the reset, scan_en and
# other wide nets, and those buffers are kept and placed with the logic, so
# their supply pins are connected here. The scan flops are swapped in at the
# floorplan and the chains are stitched only below, so the timing mode sees
# no scan path.
keep_sram_outputs
source $::env(PROJECT_DIR)/flow/sram_capture.tcl
global_placement -density $place_density -timing_driven -routability_driven
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect

# Register port, cfg_clk side
# Besides the port's own pins, the held request registers feed only the
# untimed crossing to clk, so the placer can pull some of them toward the
# port's core half in the middle of the die (six of them, up to 1.8 mm east,
# in flow run 024). The cfg_clk tree then spans the die and the port
# registers' clocks spread by 0.7 ns. Any cfg_clk register beyond cfg_reach
# from the west edge goes back beside the easternmost of the others, so that
# legal placement keeps it within reach.
set reach [ord::microns_to_dbu $cfg_reach]
set near_edge 0
set far {}
foreach iterm [[[ord::get_db_block] findNet cfg_clk] getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set x [lindex [$inst getLocation] 0]
  if {$x > $reach} {
    lappend far $inst
  } elseif {$x > $near_edge} {
    set near_edge $x
  }
}
foreach inst $far {
  $inst setLocation $near_edge [lindex [$inst getLocation] 1]
}
set pulled [llength $far]
puts "global_place: $pulled cfg_clk registers moved back to [ord::dbu_to_microns $near_edge] um from the west edge"

# Gatherer entry selects
# Each of the 96 one-hot select registers of the accumulator read (select_1)
# feeds its entry's AND terms, one in each of the 38 bit slices of the read,
# directly and through an inverter, and the slices lie across about 1.5 mm
# of the gatherer. The placer puts all 96 and their inverters beside the
# decode that loads them, at about x = 2,100 um, some 540 um on average from
# the middle of their loads (flow run 028), so every read path starts with
# that much buffered wire. Run 028's worst routed path (-0.782 ns before the
# ECO stage) was such a read, from select_1[69], while the select registers'
# own inputs had 2.9 ns and more to spare. Each select register therefore
# goes to the median of the AND terms that it reaches, and each of its
# inverters to the median of the terms behind it. Moving the register alone
# left the inverters at the decode and made the read longer (trial run 029).
# The placer's buffers in the select nets go, since they lead from the old
# places, and the placement stage buffers the nets again.
proc select_tree {net} {
  # Returns {terms inverters buffers}, with each inverter as {inst terms}
  set terms {}
  set inverters {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match place* [$inst getName]] && [string match sg13g2_buf_* $master]} {
      lappend buffers $inst
      lassign [select_tree [[$inst findITerm X] getNet]] more_terms more_inverters more_buffers
      lappend terms {*}$more_terms
      lappend inverters {*}$more_inverters
      lappend buffers {*}$more_buffers
    } elseif {[string match sg13g2_inv_* $master]} {
      lassign [select_tree [[$inst findITerm Y] getNet]] more_terms more_inverters more_buffers
      lappend inverters [list $inst $more_terms] {*}$more_inverters
      lappend terms {*}$more_terms
      lappend buffers {*}$more_buffers
    } else {
      lappend terms $inst
    }
  }
  return [list $terms $inverters $buffers]
}

proc move_to_median {inst terms} {
  set xs [lsort -integer [lmap term $terms {lindex [$term getLocation] 0}]]
  set ys [lsort -integer [lmap term $terms {lindex [$term getLocation] 1}]]
  set middle [expr {[llength $terms] / 2}]
  lassign [$inst getLocation] x y
  set x_new [lindex $xs $middle]
  set y_new [lindex $ys $middle]
  $inst setLocation $x_new $y_new
  return [expr {abs($x_new - $x) + abs($y_new - $y)}]
}

set block [ord::get_db_block]
set moved 0
set moved_inverters 0
set distance 0
set select_buffers {}
foreach inst [$block getInsts] {
  if {![string match {u_gather.select_1\\\[*} [$inst getName]]} continue
  set output [$inst findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  lassign [select_tree [$output getNet]] terms inverters buffers
  if {![llength $terms]} continue
  set distance [expr {$distance + [move_to_median $inst $terms]}]
  foreach inverter $inverters {
    lassign $inverter inverter_inst inverter_terms
    if {[llength $inverter_terms]} {
      move_to_median $inverter_inst $inverter_terms
      incr moved_inverters
    }
  }
  lappend select_buffers {*}[lmap buffer $buffers {$buffer getName}]
  incr moved
}
if {$moved != 96} {
  error "global_place: found $moved gatherer select registers, not 96"
}
if {[llength $select_buffers]} {
  remove_buffers {*}$select_buffers
}
puts [format "global_place: %d gatherer select registers moved to the median of their AND terms, %.0f um on average, %d inverters with them, %d buffers removed" \
  $moved [expr {[ord::dbu_to_microns $distance] / $moved}] $moved_inverters [llength $select_buffers]]

source $::env(PROJECT_DIR)/flow/scan_stitch.tcl

write_db $out/3_global_place.odb
save_picture $out/3_global_place.png
