# Floorplan and placement targets, read by the flow and by scripts/check_floorplan.py

# Outline
set utilization 0.53
set aspect_ratio 4.0
set core_margin_x 7.68
set core_margin_y 7.56
set die_width 3528.00
set die_height 880.74

# Macros
set macro_halo 40.0
set macro_channel 100.0
set register_strip 100.0

# Placement
set place_density 0.62
set region_density_limit 0.70
set lane_reach 1200.0
set cfg_reach 200.0

# Scan
set core_chains 7
set port_chains 1

# Layers
set min_routing_layer Metal2
set max_routing_layer Metal5
set top_supply_layer TopMetal1
