# A placed database spoiled five ways, which scripts/check_floorplan.py must reject

read_db $::env(BAD_IN)
set block [ord::get_db_block]

# South-row SRAM turned with its pins to the core edge
set sram [$block findInst {u_corr.u_sram}]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setPlacementStatus FIRM

# History memory halo cut to 20 um
set hist [$block findInst {gen_hist\[2\].u_hist.u_sram}]
odb::dbBox_destroy [$hist getHalo]
odb::dbBox_create $hist 20000 20000 20000 20000

# Tone pin moved to the west edge
set pin [lindex [[$block findBTerm tone_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 300000 600 300300

# Held request register moved to the middle of the die
set held [$block findInst {u_cfg_port.held_wdata\[10\]$_DFFE_PP_}]
$held setLocation 1800000 [lindex [$held getLocation] 1]

# Register access register moved back to the west edge
set access [$block findInst {u_regs.access_addr\[3\]$_DFFE_PP_}]
$access setLocation 120000 [lindex [$access getLocation] 1]

write_db $::env(BAD_OUT)
