# Routing congestion of a flow run's global route per routing cell, and the lane's conjugate logic drawn over the layout

source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/views.tcl
set results $::env(RUN_RESULTS)
set out $::env(LANE_OUT)

read_views
read_db $results/5_1_grt.odb

# Global route as in the flow
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10
global_route -congestion_iterations 50

# Congestion tiles and picture
# The heat map is filled only once the GUI is shown, so it is written from
# there. It takes the usage over capacity of every layer in a routing cell. The
# conjugate logic is drawn in green, its source registers in yellow and the
# conj registers in cyan (highlight groups 0, 1 and 2).
set stream [open $out/cone.list]
set names [split [string trim [read $stream]] "\n"]
close $stream
set block [ord::get_db_block]

proc highlight_lane {} {
  global names block
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set group 0
    if {[string match {*u_lane.z_*} $name] || [string match {*u_lane.prev_*} $name]} { set group 1 }
    if {[string match {*u_lane.conj_*} $name]} { set group 2 }
    gui::highlight_inst [$inst getName] $group
  }
}

set ::env(QT_QPA_PLATFORM) offscreen
gui::show [join [list \
  "gui::set_heatmap Routing rebuild" \
  "gui::dump_heatmap Routing $out/routing.csv" \
  "gui::fit" \
  "gui::set_display_controls {Nets/*} visible false" \
  "gui::set_display_controls {Instances/StdCells/*} visible true" \
  "highlight_lane" \
  "save_image -width 2400 $out/lane_cells.png" \
  "gui::set_display_controls {Heat Maps/Routing Congestion} visible true" \
  "gui::set_heatmap Routing rebuild" \
  "gui::set_heatmap Routing ShowLegend 1" \
  "save_image -width 2400 $out/lane_congestion.png"] "; "] false
