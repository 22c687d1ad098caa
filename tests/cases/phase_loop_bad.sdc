# Functional constraints with a setup uncertainty of a whole clk period,
# which no register-to-register path can meet. An uncertainty of 1.5 ns no
# longer spoiled the loop once it kept 2.8 ns of slack (runs 019 and 020).
source constraints/nprach_func.sdc
set_clock_uncertainty -setup 7.14 [get_clocks clk]
