# Placement and routing of an ECO round, shared by both modes' ECO scripts

# Global-route capacity as in the global route stage, so that the routes
# of changed nets keep out of the crowded lower layers as the rest did
proc eco_routing_layers {} {
  global min_routing_layer max_routing_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.4
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.10
}

# Connections of every net, to find the ones that a round changes
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Round start
# The fill comes out, and every net's connections and every cell's status
# and master are noted before repair.
proc eco_round_start {} {
  remove_fillers
  set before [net_pins]
  set status [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set status [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
  }
  global_route -start_incremental
  return [list $before $status]
}

# Round end
# Cells that repair left alone are locked for legalization, so only new and
# resized cells move, and the global routes of every other net still fit.
# Global routes are then laid again for the nets that repair changed. After
# the full round's slew repair every signal wire is taken up and the design
# is routed again in detail on its global routes: routing only the changed
# nets, with the rest left in place, was still at about 2,400 violations
# after seven passes with 813 changed nets (run 016), while a whole detailed
# route converges in five. The other repairs change few nets and take up
# only their wires: with 89 changed nets the router reached no violation in
# six passes (run 019 trial). Fill and supply pins go in before routing, as
# in the route stage. The router runs on eight threads unless ROUTE_THREADS
# gives another count, and a run on another count can route differently.
proc eco_round_end {state whole label drc_report} {
  lassign $state before status
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name] && [lindex [dict get $status $name] 1] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
      $inst setPlacementStatus [lindex [dict get $status $name] 0]
    }
  }
  check_placement -verbose

  set changed {}
  set after [net_pins]
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  puts "$label: [llength $changed] nets changed"
  global_route -end_incremental -verbose
  if {$whole} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  } else {
    foreach name $changed {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }

  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  set threads [thread_count]
  set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
  detailed_route -output_drc $drc_report -droute_end_iter 30 -verbose 1
  set_thread_count $threads
  return [llength $changed]
}
