# Typical-corner views of a database for the power scripts, on its extraction or its global routes

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
read_db $::env(POWER_DB)

# The constraints give times in ns and loads in pF, as the Liberty does
set_cmd_units -time ns -capacitance pF
read_sdc $::env(PROJECT_DIR)/constraints/nprach_func.sdc
set_propagated_clock [all_clocks]

# Extraction
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  return
}

# Global-route estimate
# The global-route stage stores its guides in the database, and these give
# back the stage's own estimate (gated trial: +0.011 ns setup and -0.042 ns
# hold at the slow corner, as its report says). The same database with its
# guide file read by read_guides gave -0.098 ns and -0.337 ns, about 17%
# less wire capacitance in all, and OpenROAD warns that it does not support
# estimation from guide files (GRT-0008). POWER_GUIDE reads one all the
# same, for a database written without guides.
set guide ""
if {[info exists ::env(POWER_GUIDE)]} { set guide $::env(POWER_GUIDE) }
if {$guide ne ""} {
  read_guides $guide
} else {
  set unguided 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getTermCount] > 1 && ![llength [$net getGuides]]} { incr unguided }
  }
  if {$unguided} {
    error "power_views: $unguided nets of $::env(POWER_DB) have no global-route guides"
  }
}

# The layer values are set again without the 1.12 that the flow applies for
# the slow corner, since the typical extraction is not scaled.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source $::env(PROJECT_DIR)/flow/estimate_rc.tcl
foreach {layer ohms farads} $layer_rc {
  set_layer_rc -layer $layer -resistance $ohms -capacitance $farads
}
estimate_parasitics -global_routing
