# Functional constraints with cfg_clk held at 0 at its port, so that it
# reaches no register, and with the SRAM clock buffers cut
source constraints/nprach_func.sdc
set_case_analysis 0 [get_ports cfg_clk]
set_disable_timing [get_cells sram_clkbuf_*]
