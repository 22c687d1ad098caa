# Worst setup of the paths that set the clock, written at the global route
# and ECO stages so that each run shows them before and after repair

proc report_closure {file label} {
  set groups {
    "gatherer read"   {u_gather.acc_?_2*/D}
    "lane delta"      {gen_lane*.u_lane.delta_*/D}
    "lane sums"       {gen_lane*.u_lane.sum_*/D}
    "register access" {u_regs.access_*/D u_regs.incoming_*/D}
    "register decode" {u_regs.cfg_*/D u_regs.reg_rdata*/D}
    "phase loop"      {gen_lane*.u_lane.phase_q*/D gen_lane*.u_lane.freq_q*/D}
    "lane table"      {gen_lane*.u_lane.cos_antenna*/D gen_lane*.u_lane.sin_antenna*/D}
    "lane conjugate"  {gen_lane*.u_lane.conj_partial*/D gen_lane*.u_lane.conj_carry*/D}
    "gatherer write"  {u_gather.hist_wdata*/D}
    "gatherer entry"  {u_gather.done_*/D u_gather.skid_data*/D u_gather.head_data*/D}
  }
  set stream [open $file a]
  puts $stream "\n== $label"
  close $stream
  suppress_message STA 1010
  dict for {name patterns} $groups {
    set pins [get_pins -quiet $patterns]
    if {![llength $pins]} {
      error "closure report: nothing matches $patterns"
    }
    set stream [open $file a]
    puts $stream "-- $name, [llength $pins] endpoints"
    close $stream
    report_checks -path_delay max -scenes slow -to $pins -format summary -digits 3 >> $file
  }
  set stream [open $file a]
  puts $stream "-- whole design"
  close $stream
  report_checks -path_delay max -scenes slow -group_path_count 5 -format summary -digits 3 >> $file
  unsuppress_message STA 1010
}
