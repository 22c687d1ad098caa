# Liberty timing model of the routed block at one corner

source $::env(PROJECT_DIR)/flow/views.tcl
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)

# One corner a session
# With both corners loaded, the fast model takes the slow clock-to-output
# delays, which would hide hold misses at the chip top.
switch $corner {
  slow { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
  typ { set cell_corner typ_1p20V_25C; set sram_corner typ_1p20V_25C }
  fast { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
  default { error "views_timing: unknown corner $corner" }
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram $srams {
  read_liberty $platform/lib/${sram}_$sram_corner.lib
}

read_db $::env(VIEWS_IN)/6_final.odb
set ::clock_tree_built 1
read_spef $out/nprach_top.spef
read_sdc $::env(VIEWS_SDC)

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set model $out/nprach_top_$corner.lib
write_timing_model -library_name nprach_top_$corner -cell_name nprach_top $model

# OpenSTA leaves the semicolon off the cell area, and the Liberty syntax
# wants one, so it is added here for stricter readers.
set file [open $model]
set text [read $file]
close $file
if {![regsub -all -line {^(\s*area : [0-9.]+) *$} $text {\1;} text]} {
  puts "views: the area of $model already ends in a semicolon"
}
set file [open $model w]
puts -nonewline $file $text
close $file
