# A stitched database spoiled two ways, which the scan shift simulation must reject

read_db $::env(BAD_IN)
set block [ord::get_db_block]

# The flop that a chain reaches after some steps
# From each flop's output the next scan input is searched breadth first
# through buffers and delay cells, because the output also feeds the
# function through buffer trees of its own.
proc next_flop {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {$pin eq "SCD"} { return [$iterm getInst] }
      if {$pin eq "A" && ([string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master])} {
        lappend queue [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return ""
}

proc flop_on_chain {block chain steps} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set step 0} {$step <= $steps} {incr step} {
    set flop [next_flop $net]
    if {$flop eq ""} {
      error "scan_shift_bad: chain $chain ends after $step steps"
    }
    set net [[$flop findITerm Q] getNet]
  }
  return $flop
}

# Chain 2: a flop in the middle loses its scan enable to a tie cell
set flop [flop_on_chain $block 2 600]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_bad_tie]
set low [odb::dbNet_create $block scan_bad_low]
[$tie findITerm L_LO] connect $low
[$flop findITerm SCE] disconnect
[$flop findITerm SCE] connect $low
puts "scan_shift_bad: [$flop getName] has SCE tied low"

# Chain 7: one flop of the cfg_clk chain is clocked by clk
set flop [flop_on_chain $block 7 40]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect [[$block findBTerm clk] getNet]
puts "scan_shift_bad: [$flop getName] is clocked by clk"

write_db $::env(BAD_OUT)
