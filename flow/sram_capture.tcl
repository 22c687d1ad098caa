# SRAM read capture registers at the pins

# Every A_DOUT bit feeds one capture register, through the enable's mux
# where synthesis made one. Timing-driven placement pulls these cells
# towards the logic they feed and leaves A_DOUT with wires of up to 1 mm,
# far over the 64 fF that the SRAM output can drive. So before global
# placement each capture cell is put just outside the halo, facing its pin,
# and held there while the placer spreads the rest around it.
proc capture_cells {iterm} {
  set cells {}
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} continue
    set inst [$sink getInst]
    lappend cells $inst
    if {[[$inst getMaster] isSequential]} continue

    # Enable mux: the register behind it goes along
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach next [[$output getNet] getITerms] {
        if {[$next isInputSignal] && [[[$next getInst] getMaster] isSequential]} {
          lappend cells [$next getInst]
        }
      }
    }
  }
  return $cells
}

set block [ord::get_db_block]
set row_step [ord::microns_to_dbu 3.78]
set clearance [ord::microns_to_dbu [expr {$macro_halo + 2.0}]]
set held {}
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set box [$sram getBBox]
  set pins_south [expr {[$sram getOrient] eq "R0"}]
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set depth 0
    foreach inst [capture_cells $iterm] {
      if {$pins_south} {
        set y [expr {[$box yMin] - $clearance - ($depth + 1) * $row_step}]
      } else {
        set y [expr {[$box yMax] + $clearance + $depth * $row_step}]
      }
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
      $inst setPlacementStatus FIRM
      lappend held $inst
      incr depth
    }
  }
}
puts "sram_capture: [llength $held] capture cells held at the SRAM pins"
