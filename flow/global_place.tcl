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

source $::env(PROJECT_DIR)/flow/scan_stitch.tcl

write_db $out/3_global_place.odb
save_picture $out/3_global_place.png
