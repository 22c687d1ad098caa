# Spoiled database for the global-route estimate's own test: the lane tap's
# net loses its guides

read_db $::env(BAD_IN)
set net [[ord::get_db_block] findNet clk_tap_lane_net]
if {$net eq "NULL" || ![llength [$net getGuides]]} {
  error "power_guides_bad: no guided clk_tap_lane_net in $::env(BAD_IN)"
}
$net clearGuides
write_db $::env(BAD_OUT)
