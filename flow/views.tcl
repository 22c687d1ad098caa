# Slow-corner Liberty, parasitics estimates and the functional constraints, shared by the stages

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

proc read_views {} {
  global platform srams
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach sram $srams {
    read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
  }
}

# The kit's layer values stay for the placement estimates. The layer and via
# values of the global-route estimate come from flow/estimate_rc.tcl.
proc read_constraints {} {
  global platform
  read_sdc $::env(PROJECT_DIR)/constraints/nprach_func.sdc
  source $platform/setRC.tcl
  source $::env(PROJECT_DIR)/flow/estimate_rc.tcl
}

# SRAM read data
# The SRAM Liberty gives A_DOUT a max capacitance of 6.4e-14 pF, a unit slip
# for 64 fF, which the resizer refuses, also inside timing-driven placement.
# Each output feeds only its capture register next to the pin, so these nets
# are kept out of repair.
proc keep_sram_outputs {} {
  set sram_cells [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $sram_cells -filter "direction == output"]]
}

# The GUI draws only once it is shown, so the picture is taken inside it.
proc save_picture {png} {
  set ::env(QT_QPA_PLATFORM) offscreen
  gui::show [join [list \
    "gui::fit" \
    "gui::set_display_controls {Nets/Signal} visible false" \
    "gui::set_display_controls {Misc/Instances/Blockages} visible true" \
    "save_image -width 1600 $png"] "; "] false
}
