# Typical-corner views of a final database for the power scripts

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)

# The constraints give times in ns and loads in pF, as the Liberty does
set_cmd_units -time ns -capacitance pF
read_sdc $::env(PROJECT_DIR)/constraints/nprach_func.sdc
set_propagated_clock [all_clocks]
