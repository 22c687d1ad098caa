# Dead adder logic after mapping
#
# The prefix adders keep every level's generate and propagate nets, so that
# ABC cannot fold them back into ripple chains. Their last level's propagate
# terms and the carries below each rounding point feed nothing, and the keep
# held about 1,500 such cells and 26 partial-product flops. Mapping is done
# here, so we drop the attribute and remove what drives no load.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
yosys read_liberty -lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  yosys read_liberty -lib $platform/lib/${sram}_slow_1p08V_125C.lib
}
yosys read_verilog $::env(NETLIST_IN)
yosys hierarchy -check -top nprach_top

yosys tee -o $::env(NETLIST_REPORT) stat
yosys setattr -unset keep w:*
yosys opt_clean -purge
yosys tee -a $::env(NETLIST_REPORT) stat
yosys check -assert

yosys write_verilog -noattr -nohex -nodec $::env(NETLIST_OUT)
