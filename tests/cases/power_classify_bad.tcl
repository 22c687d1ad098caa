# Spoiled database for the power classification's own test: one tree buffer
# under the lane's tap takes a name that no clock class knows

read_db $::env(BAD_IN)
set inst [[ord::get_db_block] findInst clkbuf_leaf_0_clk_tap_lane_net]
if {$inst eq "NULL"} {
  error "power_classify_bad: no clkbuf_leaf_0_clk_tap_lane_net in $::env(BAD_IN)"
}
$inst rename spare_clock_buffer
write_db $::env(BAD_OUT)
