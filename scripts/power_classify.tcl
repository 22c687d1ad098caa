# Clock network, register clocks and signal nets of a database, for scripts/power_breakdown.py

source $::env(PROJECT_DIR)/scripts/power_views.tcl
set out $::env(POWER_CLASSES)
file mkdir $out
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc unit_of {name} {
  if {[regexp {^([^./]+)[./]} $name -> unit]} { return $unit }
  return ""
}

# Instance kinds
# Every master must be known, so that a new cell type stops the run here
# rather than land in the wrong line of the breakdown.
proc master_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} { return sram }
  switch -glob $name {
    sg13g2_sdfrbp* - sg13g2_dfrbp* - sg13g2_sdfbbp* - sg13g2_dfrbpq* { return register }
    sg13g2_slgcp* { return clock_gate }
    sg13g2_dlygate* { return delay }
    sg13g2_buf_* - sg13g2_inv_* { return buffer }
    sg13g2_tiehi - sg13g2_tielo { return tie }
    sg13g2_fill_* - sg13g2_decap_* - sg13g2_antenna* { return physical }
    sg13g2_* { return logic }
  }
  error "power_classify: master $name of no known kind"
}

set kinds [dict create]
set instances [open $out/instances.tsv w]
puts $instances "instance\tcell\tkind\tunit"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $kinds [$master getName]]} {
    dict set kinds [$master getName] [master_kind $master]
  }
  set name [plain [$inst getName]]
  puts $instances "$name\t[$master getName]\t[dict get $kinds [$master getName]]\t[unit_of $name]"
}
close $instances

# Clock pin capacitance by master, in farads
set pin_caps [dict create]
proc pin_cap {master pin} {
  global pin_caps
  set key $master/$pin
  if {![dict exists $pin_caps $key]} {
    set cap [get_property [get_lib_pins $key] capacitance]
    dict set pin_caps $key [expr {$cap * 1e-12}]
  }
  return [dict get $pin_caps $key]
}

# Clock network walk
# Each net carries the part of the network that drives it and the name of
# the root net of its tree, which the tree builder puts into the names of
# its buffers (clkbuf_*_clk_tap_lane_net). Buffers take their part from
# their names, tree and repair buffers from the net that feeds them. A
# balancing pad counts by where it stands: ahead of a tap or gate it
# toggles on every edge, behind a gate only while the gate is open.
set repair_patterns {wire* fanout* load_slew* max_length* max_cap* rebuffer* split* clkfanout_* eco_clock_* eco_skew_* input* output*}
set errors {}
set dead {}
set clock_rows {}
set net_rows {}
set register_rows {}
set visited [dict create]

proc buffer_part {name context root gate} {
  global repair_patterns errors
  switch -regexp -matchvar match -- $name {
    {^clk_trunk_[0-9]+$} { return [list trunk trunk $root] }
    {^clk_.+_branch_[0-9]+$} { return [list trunk trunk $root] }
    {^clk_tap_gates_(.+)$} { return [list gate_tap "gate tap [lindex $match 1]" $root] }
    {^clk_gates_(.+?)(_up)*_[0-9]+$} { return [list gate_tap "gate tap [lindex $match 1]" $root] }
    {^clk_tap_(.+)$} { return [list tap "tap [lindex $match 1]" "clk_tap_[lindex $match 1]_net"] }
    {^clk_pad_[0-9]+$} {
      if {$gate ne ""} { return [list pad "pads behind gates" $root] }
      return [list pad "pads ahead of taps and gates" $root]
    }
    {^sram_pad_[0-9]+$} { return [list sram_pad "SRAM feed pads" $root] }
    {^clkload[0-9]+$} { return [list dummy_load "dummy loads" $root] }
    {^sram_clkbuf_.+$} { return [list sram_buffer "SRAM clock buffers" $root] }
    {^clkbuf_.+$} {
      if {[string first $root $name] < 0} {
        lappend errors "$name: tree buffer under $context, whose root net is $root"
      }
      return [list tree $context $root]
    }
  }
  foreach pattern $repair_patterns {
    if {[string match $pattern $name]} { return [list repair $context $root] }
  }
  lappend errors "$name: on the clock network under $context and of no class"
  return [list unknown $context $root]
}

proc walk {port} {
  global block errors dead clock_rows net_rows register_rows visited
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend errors "port $port has no net"
    return
  }
  set context [expr {$port eq "cfg_clk" ? "cfg_clk tree" : "trunk"}]
  set stack [list [list [$bterm getNet] port:$port $context $port "" $port]]
  while {[llength $stack]} {
    lassign [lindex $stack end] net driver context root gate clock
    set stack [lrange $stack 0 end-1]
    set net_name [plain [$net getName]]
    if {[dict exists $visited $net_name]} {
      lappend errors "$net_name: reached twice"
      continue
    }
    dict set visited $net_name 1

    set register_cap 0.0
    set sram_cap 0.0
    set registers 0
    set srams 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set name [plain [$inst getName]]
      set kind [master_kind [$inst getMaster]]
      if {$kind eq "register" && $pin eq "CLK"} {
        set register_cap [expr {$register_cap + [pin_cap $master $pin]}]
        incr registers
        lappend register_rows [list $name [unit_of $name] $clock [expr {$gate ne ""}] $gate]
      } elseif {$kind eq "sram" && $pin eq "A_CLK"} {
        set sram_cap [expr {$sram_cap + [pin_cap $master $pin]}]
        incr srams
      } elseif {$kind eq "clock_gate" && $pin eq "CLK"} {
        set unit [unit_of $name]
        lappend clock_rows [list $name $master clock_gate "clock gates" $clock]
        set output [$inst findITerm GCLK]
        if {[$output getNet] eq "NULL"} {
          lappend errors "$name: clock gate without an output net"
          continue
        }
        lappend stack [list [$output getNet] $name "gated $unit" [plain [[$output getNet] getName]] $name $clock]
      } elseif {$kind eq "buffer" && $pin eq "A"} {
        lassign [buffer_part $name $context $root $gate] class part tree_root
        lappend clock_rows [list $name $master $class $part $clock]
        set output [output_of $inst]
        if {$class eq "dummy_load"} {
          if {$output ne "" && [$output getNet] ne "NULL"} {
            lappend errors "$name: dummy load that drives [plain [[$output getNet] getName]]"
          }
          continue
        }
        if {$output eq "" || [$output getNet] eq "NULL"} {
          lappend errors "$name: clock buffer without an output net"
          continue
        }
        set next [expr {$class in {tree repair pad sram_pad} ? $context : $part}]
        lappend stack [list [$output getNet] $name $next $tree_root $gate $clock]
      } elseif {$kind eq "physical" && [string match sg13g2_antenna* $master]} {
        lappend clock_rows [list $name $master antenna "antenna diodes" $clock]
      } else {
        lappend errors "$name/$pin ($master): clock net $net_name reaches a pin of no clock class"
      }
    }

    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
      lappend errors "$net_name: not found by the timer"
      continue
    }
    set total [$sta_net capacitance [sta::cmd_scene] max]
    if {![llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]] && ![llength [$net getBTerms]]} {
      lappend dead "$driver drives $net_name, which has no load"
    }
    lappend net_rows [list $net_name $driver $context $clock $total $register_cap $sram_cap $registers $srams]
  }
}

walk clk
walk cfg_clk

set file [open $out/clock.tsv w]
puts $file "instance\tcell\tclass\tpart\tclock"
foreach row $clock_rows { puts $file [join $row \t] }
close $file

set file [open $out/clock_nets.tsv w]
puts $file "net\tdriver\tpart\tclock\ttotal_cap_f\tregister_cap_f\tsram_cap_f\tregisters\tsrams"
foreach row $net_rows { puts $file [join $row \t] }
close $file

set file [open $out/registers.tsv w]
puts $file "instance\tunit\tclock\tgated\tgate"
foreach row $register_rows { puts $file [join $row \t] }
close $file

# Signal nets and pins
# The nets give each logic cell its unit; the pins carry the nets'
# activity to the instances in scripts/saif_pins.py.
set file [open $out/nets.tsv w]
set pins [open $out/pins.tsv w]
puts $file "net\tdrivers\tloads"
puts $pins "database_instance\tpin\tnet"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set drivers {}
  set loads {}
  set net_name [plain [$net getName]]
  foreach iterm [$net getITerms] {
    set raw [[$iterm getInst] getName]
    set name [plain $raw]
    puts $pins "$raw\t[[$iterm getMTerm] getName]\t$net_name"
    if {[$iterm isOutputSignal]} { lappend drivers $name }
    if {[$iterm isInputSignal]} { lappend loads $name }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend drivers port:[$bterm getName] } else { lappend loads port:[$bterm getName] }
  }
  puts $file "$net_name\t[join $drivers " "]\t[join $loads " "]"
}
close $file
close $pins

set file [open $out/ports.tsv w]
puts $file "port"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  puts $file [plain [$bterm getName]]
}
close $file

puts "power_classify: [llength $clock_rows] clock-network instances and SRAM pins, [llength $net_rows] clock nets, [llength $register_rows] register clock pins"

# Buffers left without loads still toggle and count in their part, so they
# are listed and do not stop the run.
foreach line $dead { puts "power_classify note: $line" }
if {[llength $errors]} {
  foreach error [lrange $errors 0 49] { puts "power_classify error: $error" }
  error "power_classify: [llength $errors] instances or pins on the clock network fit no class"
}
