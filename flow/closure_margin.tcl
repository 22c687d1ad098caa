# Setup margins of the global-route repairs on groups whose estimate is optimistic
#
# The global-route estimate times two endpoint groups better than the routed
# and extracted design does (run 042, same RTL and flow up to routing):
#   gatherer read     +0.724 ns after the global-route repair, -0.126 ns
#                     routed: 0.85 ns optimistic. On the routed database's
#                     own guides the estimate still reads +0.406 ns: the
#                     read's long nets run through the crowded middle of the
#                     corridor, where the extraction finds 20 to 45% more
#                     capacitance per micron than the fitted layer values
#                     (scripts/estimate_compare.tcl), and the antenna repair
#                     reroutes them after the repair has timed them.
#   register decode   +0.256 ns after the repair, +0.114 ns routed, and
#                     +0.076 ns after the ECO stage's slew repair.
# A setup uncertainty on the capture registers' clock pins, the clock's own
# and the margin, asks the repairs for that much more slack on these
# endpoints alone, and on no other path. It is set for the repairs and taken
# off before any figure is reported, so that reports and every later stage
# time the constraints as they are. Sign-off and the hand-off constraints
# never see it.
#
# Sizes (run 044, both trials on run 042's clock tree database): with
# 0.90 ns on the read and 0.30 ns on the decode, the repair met the margins
# with 3 resizes and 2 buffers, but the global route after the repair put
# the read back to +0.289 ns, and the routed design met by +0.124 ns (read
# +0.184, decode +0.124). With 1.20 and 0.45 ns, 12 resizes, 2 buffers and
# 8 pin swaps, the routed design met by +0.246 ns (read +0.544, decode
# +0.685). The larger margins stand, since the read's global routes move by
# half a nanosecond from one global route to the next.
#   gatherer select   the head beat's tag through the stalls to the load
#                     enable of the 384 select registers: +0.426 ns at
#                     global route, +0.246 ns routed and +0.128 ns at
#                     sign-off in run 045, where it was the worst path and
#                     missed by 0.008 ns with the kit's cell Liberty 0.1.4.
#                     A margin of 0.30 ns left it above zero at global route
#                     and changed nothing; 0.75 ns made the repair buffer
#                     it (run 046).

# The uncertainty goes on this pin of each register
# (tests/cases/closure_margin_bad.tcl names another, which the check below
# must reject).
set closure_margin_clock_pin CLK

set closure_margins {
  "gatherer read"   1.20 {u_gather.acc_?_2*}
  "register decode" 0.45 {u_regs.reg_rdata*}
  "gatherer select" 0.75 {u_gather.select_?_*_1*}
}

proc closure_margin_pins {pattern pin} {
  set pins [get_pins -quiet $pattern/$pin]
  if {![llength $pins]} {
    error "closure margin: nothing matches $pattern/$pin"
  }
  return $pins
}

proc closure_margin_slack {pattern} {
  set path_ends [find_timing_paths -path_delay max -group_path_count 1 \
    -to [closure_margin_pins $pattern D]]
  if {![llength $path_ends]} {
    error "closure margin: no path to $pattern/D"
  }
  return [sta::time_sta_ui [[lindex $path_ends 0] slack]]
}

# Each margin is seen to take effect: the group's worst slack must fall by
# the margin, or the stage stops.
proc closure_margins_set {} {
  global closure_margins
  foreach {name margin pattern} $closure_margins {
    set before [closure_margin_slack $pattern]
    set pins [closure_margin_pins $pattern $::closure_margin_clock_pin]
    # An uncertainty on a pin takes the place of the clock's own, so the
    # clock's is found first and the margin added to it.
    set_clock_uncertainty -setup 0.0 $pins
    set clock_uncertainty [expr {[closure_margin_slack $pattern] - $before}]
    set_clock_uncertainty -setup [expr {$clock_uncertainty + $margin}] $pins
    set after [closure_margin_slack $pattern]
    puts [format "closure margin: %s, %.2f ns on %d clock pins above the clock's %.3f ns, worst slack %.3f ns as timed, %.3f ns with the margin" \
      $name $margin [llength $pins] $clock_uncertainty $before $after]
    if {abs($before - $after - $margin) > 0.002} {
      error "closure margin: the margin on $name moved its slack by [expr {$before - $after}] ns"
    }
  }
}

proc closure_margins_clear {} {
  global closure_margins
  foreach {name margin pattern} $closure_margins {
    set before [closure_margin_slack $pattern]
    unset_clock_uncertainty -setup [closure_margin_pins $pattern $::closure_margin_clock_pin]
    set after [closure_margin_slack $pattern]
    if {abs($after - $before - $margin) > 0.002} {
      error "closure margin: taking the margin off $name moved its slack by [expr {$after - $before}] ns"
    }
  }
}
