# Mammoth-NPRACH sign-off configuration
include = ["signoff/nprach.limits.toml", "signoff/nprach.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nprach_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nprach_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The SRAM Liberty gives A_DOUT a max capacitance of 6.4e-14 pF, which reads
# as a unit slip for 64 fF and which no load meets. Each output drives only
# its capture register beside the pin.
[[timing.macro_pin]]
name = ["gen_hist[0].u_hist.u_sram/A_DOUT*", "gen_hist[1].u_hist.u_sram/A_DOUT*", "gen_hist[2].u_hist.u_sram/A_DOUT*", "gen_hist[3].u_hist.u_sram/A_DOUT*", "u_corr.u_sram/A_DOUT*", "u_xform.u_mem.u_sram/A_DOUT*"]
reason = "Liberty max capacitance of 6.4e-14 pF on A_DOUT, a unit slip for 64 fF; each output drives one capture register at the pin"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Register-port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request_toggle", "u_cfg_port.ack_toggle"]
gated_by = ["u_cfg_port.port_running", "u_cfg_port.core_running"]
stages = 3
reason = "request and acknowledge toggles of the register port, cleared while the other domain's reset is seen"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_we", "u_cfg_port.held_addr", "u_cfg_port.held_wdata"]
reason = "held request, loaded before the request toggle flips and read by the core only after the toggle is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_rdata"]
reason = "held read data, loaded before the acknowledge toggle flips and read by the port side only after the toggle is synchronized"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.stage"]
modes = ["func"]
reason = "core reset port, asserted asynchronously and released by its synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_port_reset.u_sync.stage"]
modes = ["func"]
reason = "register-port reset port, asserted asynchronously and released by its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_cfg_port_reset.u_sync.q", "u_port_reset.u_sync.stage[1]"]
modes = ["func"]
reason = "each domain's synchronized reset, seen by the other half of the register port through two synchronizer stages"
