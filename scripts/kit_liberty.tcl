# Timing of the final database under one cell Liberty at one corner
#
# The flow and sign-off read the flow platform's copy of the cell Liberty
# (revision 0.1.3). The kit ships a newer revision (0.1.4) with changed
# tables for 80 of its 84 cells, and SRAM views that differ only in the unit
# of one pin limit. This probe times the final database in one mode at one
# corner with either set, on the final stage's scaled extraction, so that
# the two can be compared. It reports and fails on nothing: a figure below
# zero is a finding to be listed, not a sign-off result.
#
# Environment: CHECK_DB (6_final.odb), CHECK_SPEF (the corner's scaled
# SPEF), CHECK_SDC, KIT_CORNER (slow, typical, fast), KIT_SOURCE (kit,
# platform).

set corner $::env(KIT_CORNER)
set source $::env(KIT_SOURCE)
switch $corner {
  slow { set cells slow_1p08V_125C; set srams slow_1p08V_125C }
  typical { set cells typ_1p20V_25C; set srams typ_1p20V_25C }
  fast { set cells fast_1p32V_m40C; set srams fast_1p32V_m55C }
  default { error "kit_liberty: unknown corner $corner" }
}
switch $source {
  kit {
    set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
    set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  }
  platform {
    set cell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
    set sram_dir $cell_dir
  }
  default { error "kit_liberty: unknown source $source" }
}

set cell_lib $cell_dir/sg13g2_stdcell_$cells.lib
read_liberty $cell_lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $sram_dir/${sram}_$srams.lib
}
set file [open $cell_lib]
set revision unknown
while {[gets $file line] >= 0} {
  if {[regexp {revision : "\$Revision: ([0-9.]+) \$"} $line -> revision]} break
}
close $file

read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)

puts [format "kit_liberty: %s corner, %s Liberty revision %s, %s, %s" $corner $source $revision \
  [file tail $::env(CHECK_SDC)] [file tail $::env(CHECK_SPEF)]]
foreach side {max min} name {setup hold} {
  set worst [sta::worst_slack_cmd $side]
  set tns [sta::total_negative_slack_cmd $side]
  set paths [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack]
  puts [format "kit_liberty: %s worst %.3f ns, tns %.3f ns, %d endpoints below zero" $name \
    [expr {$worst * 1e9}] [expr {$tns * 1e9}] [llength $paths]]
  foreach path [lrange $paths 0 19] {
    puts [format "kit_liberty:   %s %.3f ns  %s -> %s" $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
report_checks -path_delay max -digits 3 -format full_clock_expanded
report_checks -path_delay min -digits 3
