# Detailed routing of nprach_top

source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/views.tcl
source $::env(PROJECT_DIR)/flow/corners.tcl
source $::env(PROJECT_DIR)/flow/closure_margin.tcl
set out $::env(FLOW_OUT)

read_corners
read_db $out/5_1_grt.odb
set ::clock_tree_built 1
read_constraints

# Entry check
# Detailed routing takes most of the flow's time, so it starts only from a
# global route without overflow and with setup nearly met at the slow
# corner. The global-route estimate carries the slow corner's capacitance
# scale and layer values fitted to run 035's extraction, and the sizing
# below takes a few weak drivers of long nets off the worst paths (trial of
# the gatherer's read: -1.221 ns to +0.008 ns with two cells resized), so
# the default floor is -0.5 ns.
# ROUTE_SETUP_FLOOR moves it for a run that is routed for its layout checks
# alone.
if {![grt::have_routes]} {
  error "route: the database holds no global route"
}

# Sizing on the global routes
# The antenna repair of the global route stage reroutes the nets it touches
# and can send one on a detour (run 015: a gatherer select path at
# -1.522 ns behind a buf_1 on 0.22 pF). Cells are only resized here, with no
# buffer, clone or pin swap, so every route stands and legal placement moves
# cells by a few sites at most. Should the resizer stop, the message is
# printed and the entry check below judges the unrepaired routes.
# The fill goes first, so that larger cells find room, and comes back after.
# It goes before the parasitics are estimated, or the resizer stops on them
# (EST-0104). The sizing works to the margins of flow/closure_margin.tcl.
remove_fillers
estimate_parasitics -global_routing
closure_margins_set
if {[catch {repair_timing -setup -repair_tns 100 -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -skip_pin_swap} message]} {
  puts "route: sizing stopped: $message"
}
closure_margins_clear
detailed_placement
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
estimate_parasitics -global_routing
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_floor [expr {[info exists ::env(ROUTE_SETUP_FLOOR)] ? $::env(ROUTE_SETUP_FLOOR) : -0.5}]
puts [format "route: setup %.3f ns at global route, floor %.3f ns" $setup $setup_floor]
if {$setup < $setup_floor} {
  error "route: setup misses by more than [expr {-$setup_floor}] ns at global route"
}

# Routing
# Eight threads, pinned, so that runs repeat. The router stops after 30
# passes, by which a run that converges here is clean.
set_thread_count 8
detailed_route -output_drc $out/5_2_route.drc.rpt -droute_end_iter 30 -verbose 1
set_thread_count 4

check_antennas -report_file $out/5_2_route.antenna.rpt
global_connect

write_db $out/5_2_route.odb
save_picture $out/5_2_route.png
