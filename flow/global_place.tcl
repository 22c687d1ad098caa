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

# Register block access stage
# The register accesses come in at the west edge and the configuration
# registers stand with their units around the correlation memory, about
# 2.2 mm away. Left to the placer, the second access stage and the whole
# write decode stayed at the west edge (flow run 032), so the decode still
# spanned 2.1 mm in one cycle. The access registers are held at the midpoint
# between the west core edge and the correlation memory's centre, in the
# corridor, and the placer puts the decode beside them. The read data and
# acknowledge registers go with them, so that the read from the
# configuration registers and the way on to the port's core side each
# span about half the distance.
set block [ord::get_db_block]
set core_box [$block getCoreArea]
set corr_box [[$block findInst u_corr.u_sram] getBBox]
set access_x [expr {([$core_box xMin] + ([$corr_box xMin] + [$corr_box xMax]) / 2) / 2}]
set access_y [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
set access_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set access_stage [expr {[string match {u_regs.access_*} $name] || [string match {u_regs.reg_rdata*} $name]
    || [string match {u_regs.reg_ack*} $name]}]
  if {$access_stage && [[$inst getMaster] isSequential]} {
    lappend access_cells $inst
  }
}
set column 0
set row 0
set x $access_x
foreach inst $access_cells {
  $inst setLocation $x [expr {$access_y + $row * $row_step}]
  $inst setPlacementStatus FIRM
  lappend held $inst
  set x [expr {$x + [[$inst getMaster] getWidth]}]
  if {[incr column] == 10} {
    set column 0
    set x $access_x
    incr row
  }
}
puts "global_place: [llength $access_cells] access, read data and acknowledge registers held at [ord::dbu_to_microns $access_x] um"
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

source $::env(PROJECT_DIR)/flow/scan_stitch.tcl

write_db $out/3_global_place.odb
save_picture $out/3_global_place.png
