# Abstract, netlists and parasitics of the routed block for chip integration

source $::env(PROJECT_DIR)/flow/views.tcl
set out $::env(VIEWS_OUT)

read_db $::env(VIEWS_IN)/6_final.odb

# Abstract
# write_abstract_lef blocks each layer that the block draws on only over the
# extent of its shapes and lays the obstruction over the pins. The
# obstruction is redrawn over the whole outline on each of those layers, cut
# around every pin by the layer's spacing, and the macro declares SYMMETRY X Y.
# TopMetal2 stays free for the chip grid, which lands on the TopMetal1 supply
# pins through TopVia2.
write_abstract_lef -bloat_occupied_layers $out/work/nprach_top.tool.lef
exec python3 $::env(PROJECT_DIR)/scripts/abstract_obstruction.py $platform/lef/sg13g2_tech.lef \
  $out/work/nprach_top.tool.lef $out/nprach_top.lef

# Netlists
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_verilog -remove_cells $fill_cells $out/nprach_top.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $out/nprach_top.pg.v

# Parasitics
# The kit's rules hold a single model, so the block is extracted once at
# nominal RC. Extraction drops the router's patches from the wires in
# memory, so it runs last.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/nprach_top.spef

# Corner parasitics
# The slow and fast views carry the capacitance scale of sign-off and of the
# final stage (flow/parasitics.tcl) in their unit. On the nominal SPEF the
# slow model's session of run 028 read +0.221 ns of setup slack where the
# final stage read +0.054 ns.
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $out/nprach_top.spef > $out/nprach_top_$corner.spef
  if {[exec grep -c "^\\*C_UNIT $scale PF" $out/nprach_top_$corner.spef] != 1} {
    error "no capacitance unit to scale in $out/nprach_top.spef"
  }
}
