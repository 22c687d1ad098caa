# Floorplan of nprach_top: scan flops, outline, SRAM rows, pins and power grid

source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/views.tcl
set out $::env(FLOW_OUT)

read_views
read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]

# ABC buffers
# Synthesis leaves chains of buffers sized for its own wire guess. Placement
# repairs the real nets, so they go now, before the cell area is counted.
remove_buffers

# Scan flops
source $::env(PROJECT_DIR)/flow/scan_replace.tcl
read_constraints

# SRAM tie-offs
# A_DLY must be high and the BIST port idle. The wrappers tie them, and a
# missing tie would only show in silicon, so we stop here if one is off.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "A_DLY"} {
      set tie sg13g2_tiehi
    } elseif {[string match A_BIST_* $pin]} {
      set tie sg13g2_tielo
    } else {
      continue
    }
    set net [$iterm getNet]
    set driver ""
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [[[$other getInst] getMaster] getName] }
      }
    }
    if {$driver ne $tie} {
      error "[$inst getName]/$pin is driven by '$driver', not by $tie"
    }
  }
}

# Outline
# The core holds the cells after scan replacement and the six SRAMs at the
# starting utilization. The die is 4:1, so with the margins m the die height
# h solves (4h - 2mx)(h - 2my) = area. The outline was solved so at RTL
# freeze and is fixed since, and settings.tcl holds it. Later netlists must
# still fit it within a point of the starting utilization.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict set macros [string map {\\ ""} [$inst getName]] $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} { set site [$lib findSite CoreSite] }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

set core_height [expr {$die_height - 2.0 * $core_margin_y}]
set core_width [expr {$die_width - 2.0 * $core_margin_x}]
set solved_height [expr {sqrt($core_target / 4.0)}]
puts [format "floorplan: frozen core %.2f x %.2f um, %.2f x %.2f um at %.0f%% for this netlist" \
  $core_width $core_height [expr {4.0 * $solved_height}] $solved_height [expr {100.0 * $utilization}]]
set core_llx $core_margin_x
set core_lly $core_margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

# Tracks
# The cells sit on a 0.48 um by 0.42 um grid, which the kit's own tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Lane count
set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {^gen_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane]} { dict set lanes $lane 1 }
}
set lane_count [dict size $lanes]
if {$lane_count != 1 && $lane_count != 2} {
  error "no floorplan for $lane_count lanes"
}

# SRAM rows
# Every SRAM has its pins on one long edge. The north row stands upright and
# the south row is mirrored, so all pins face the corridor between the rows.
# The register block keeps a strip along the west edge.
proc place_sram {name x row} {
  global macros core_lly core_ury core_llx row_height site_width
  set inst [dict get $macros $name]
  set master [$inst getMaster]
  set height [ord::dbu_to_microns [$master getHeight]]
  set x [expr {$core_llx + round(($x - $core_llx) / $site_width) * $site_width}]
  if {$row eq "north"} {
    set y [expr {$core_lly + floor(($core_ury - $core_lly - $height) / $row_height) * $row_height}]
    $inst setOrient R0
  } else {
    set y $core_lly
    $inst setOrient MX
  }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  return [expr {$x + [ord::dbu_to_microns [$master getWidth]]}]
}

set first [expr {$core_llx + $register_strip}]
if {$lane_count == 1} {
  set x [place_sram {gen_hist[0].u_hist.u_sram} $first north]
  set x [place_sram {gen_hist[1].u_hist.u_sram} [expr {$x + $macro_channel}] north]
  set north_end [place_sram {u_xform.u_mem.u_sram} [expr {$x + $macro_channel}] north]
  set x [place_sram {gen_hist[2].u_hist.u_sram} $first south]
  set x [place_sram {gen_hist[3].u_hist.u_sram} [expr {$x + $macro_channel}] south]
  set south_end [place_sram {u_corr.u_sram} [expr {$x + $macro_channel}] south]
  set report_opening [list [expr {$north_end + $macro_halo}] $core_urx]
  set tone_opening [list [expr {$south_end + $macro_halo}] $core_urx]
} else {
  set hist_width [ord::dbu_to_microns [[[dict get $macros {gen_hist[3].u_hist.u_sram}] getMaster] getWidth]]
  set last [expr {$core_urx - $hist_width}]
  set x [place_sram {gen_hist[0].u_hist.u_sram} $first north]
  set north_end [place_sram {u_xform.u_mem.u_sram} [expr {$x + $macro_channel}] north]
  place_sram {gen_hist[3].u_hist.u_sram} $last north
  set x [place_sram {gen_hist[1].u_hist.u_sram} $first south]
  set south_end [place_sram {u_corr.u_sram} [expr {$x + $macro_channel}] south]
  place_sram {gen_hist[2].u_hist.u_sram} $last south
  set report_opening [list [expr {$north_end + $macro_halo}] [expr {$last - $macro_halo}]]
  set tone_opening [list [expr {$south_end + $macro_halo}] [expr {$last - $macro_halo}]]
}

# Halos and channels
# Rows are cut a full halo around every SRAM. Where two SRAMs of a row leave
# a channel wider than their halos, a soft blockage keeps the placer from
# filling it, so that its mouth stays free for the pin rows' wiring.
foreach inst [dict values $macros] {
  set halo [ord::microns_to_dbu $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

foreach row {north south} {
  set boxes {}
  foreach inst [dict values $macros] {
    set box [$inst getBBox]
    set center [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set middle [ord::microns_to_dbu [expr {($core_lly + $core_ury) / 2.0}]]
    if {($row eq "north") == ($center > $middle)} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes [expr {$i - 1}]] left_llx left_lly left_urx left_ury
    lassign [lindex $boxes $i] right_llx right_lly right_urx right_ury
    set halo [ord::microns_to_dbu $macro_halo]
    if {$right_llx - $left_urx <= 2 * $halo} continue
    set llx [ord::dbu_to_microns [expr {$left_urx + $halo}]]
    set urx [ord::dbu_to_microns [expr {$right_llx - $halo}]]
    set lly [ord::dbu_to_microns [expr {min($left_lly, $right_lly) - ($row eq "north" ? $halo : 0)}]]
    set ury [ord::dbu_to_microns [expr {max($left_ury, $right_ury) + ($row eq "south" ? $halo : 0)}]]
    create_blockage -region [list $llx $lly $urx $ury] -soft
  }
}

# Pins
# Tones enter on the south edge in the opening before the gatherer, reports
# leave on the north edge in their opening, and everything else is on the
# west edge with clk in its middle, where the clock trunk starts.
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return $names
}

set middle [expr {$die_height / 2.0}]
place_pin -pin_name clk -layer Metal3 -location [list 0 $middle] -pin_size {0.6 0.3} -force_to_die_boundary
set_io_pin_constraint -pin_names [port_names tone_*] -region bottom:[join $tone_opening -]
set_io_pin_constraint -pin_names [port_names report_*] -region top:[join $report_opening -]
set west {}
foreach pattern {cfg_clk rst_n cfg_rst_n cfg_* scan_*} {
  lappend west {*}[port_names $pattern]
}
set_io_pin_constraint -pin_names [lsort -unique $west] -region left:*
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -corner_avoidance 20

# Power grid
source $::env(PROJECT_DIR)/flow/pdn.tcl
check_power_grid -net VDD
check_power_grid -net VSS

# Reports
set util [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $out/2_floorplan.rpt w]
puts $report "lanes            $lane_count"
puts $report "cell_area_um2    [format %.0f $cell_area]"
puts $report "macro_area_um2   [format %.0f $macro_area]"
puts $report "die_um           [format %.2f $die_width] x [format %.2f $die_height]"
puts $report "core_um          [format %.2f $core_width] x [format %.2f $core_height]"
puts $report "core_area_um2    [format %.0f [expr {$core_width * $core_height}]]"
puts $report "utilization_pct  [format %.2f $util]"
close $report
puts [exec cat $out/2_floorplan.rpt]

write_db $out/2_floorplan.odb
save_picture $out/2_floorplan.png
