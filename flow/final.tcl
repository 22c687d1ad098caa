# Final database, DEF and netlist of nprach_top, and timing on extracted parasitics

source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/views.tcl
source $::env(PROJECT_DIR)/flow/corners.tcl
source $::env(PROJECT_DIR)/flow/parasitics.tcl
set out $::env(FLOW_OUT)

read_corners
read_db $out/5_3_eco.odb
set ::clock_tree_built 1

# Antennas after routing
# Detailed routing leaves some long nets over the antenna ratio. The fill
# makes way for diodes, the changed nets are routed again and the fill goes
# back. Routing the diodes in can break the rule on other nets (two in run
# 017), so this repeats until none is left, three times at most.
remove_fillers
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  check_placement -verbose
  set_thread_count 8
  detailed_route -output_drc $out/6_final.drc.rpt -droute_end_iter 30 -verbose 1
  set_thread_count 4
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas -report_file $out/6_final.antenna.rpt

# Outputs
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_verilog -remove_cells $fill_cells $out/6_final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $out/6_final.pg.v

# Extracted timing
# Extraction runs in a session of its own with sign-off's cut resistances
# and capacitance scale, as in the ECO stage. In this session, without
# them, run 025 read +0.460 ns of setup slack where sign-off read +0.090 ns.
# The constraints are read only then, since the port budgets follow the
# mean clock arrival.
read_extracted $out/6_final.odb $out/6_final.spef
read_constraints

set timing $out/6_final.timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $timing
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 3 >> $timing
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $timing
report_tns -digits 3 >> $timing
report_worst_slack -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_clock_skew -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
foreach corner {slow fast} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
    puts [format "final: %s %s worst slack %.3f ns" $corner [expr {$side eq "max" ? "setup" : "hold"}] [get_property $path slack]]
  }
}
tee -file $out/6_final.area.rpt {report_design_area}
tee -file $out/6_final.area.rpt -append {report_cell_usage}

save_picture $out/6_final.png
