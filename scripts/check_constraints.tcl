# One mode's constraints on a placed database: every endpoint timed

source $::env(PROJECT_DIR)/flow/views.tcl
read_views
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
source $platform/setRC.tcl

tee -variable setup -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
puts $setup

# OpenSTA lists an endpoint fed only from a port without input delay as
# unconstrained, even where a set_max_delay from that port bounds it. The
# chain heads behind scan_in are such endpoints in functional mode.
set open {}
foreach line [split $setup "\n"] {
  set pin_name [string trim $line]
  if {![string match " *" $line] || [get_pins -quiet $pin_name] eq ""} {
    if {$pin_name ne "" && ![string match "Warning: There are * unconstrained endpoints." $pin_name]} {
      lappend open $pin_name
    }
    continue
  }
  set starts [get_fanin -to [get_pins $pin_name] -startpoints_only -flat]
  set bounded 1
  foreach start $starts {
    if {![string match scan_in* [get_full_name $start]]} { set bounded 0 }
  }
  if {!$bounded || ![llength $starts]} { lappend open $pin_name }
}

if {[llength $open]} {
  error "check_setup is not clean for [file tail $::env(CHECK_SDC)]: [lrange $open 0 9]"
}

# OpenSTA does not list an output port without output delay as an
# unconstrained endpoint, so every output port must have a maximum output
# delay or be the end of a set_max_delay in the constraints as read back.
close [file tempfile effective .sdc]
write_sdc -no_timestamp $effective
set fd [open $effective]
set text [read $fd]
close $fd
file delete $effective
set bounded [dict create]
foreach line [split [string map {"\\\n" " "} $text] "\n"] {
  if {[regexp {^set_output_delay\s} $line]} {
    if {[regexp {\s-min\s} $line] && ![regexp {\s-max\s} $line]} continue
    set targets $line
  } elseif {![regexp {^set_max_delay\s.*\s-to\s(.*)$} $line -> targets]} {
    continue
  }
  foreach {all names} [regexp -all -inline {get_ports\s+\{([^\}]*)\}} $targets] {
    foreach name $names { dict set bounded $name 1 }
  }
}
set outputs [get_ports -filter "direction == output" *]
set unbounded {}
foreach port $outputs {
  if {![dict exists $bounded [get_full_name $port]]} { lappend unbounded [get_full_name $port] }
}
if {![llength $outputs] || [llength $unbounded]} {
  error "output ports without output delay in [file tail $::env(CHECK_SDC)]: [llength $unbounded] of [llength $outputs], [lrange $unbounded 0 9]"
}
puts "constraints clean for [file tail $::env(CHECK_SDC)]: every endpoint timed, [llength $outputs] output ports bounded"
