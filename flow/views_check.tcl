# Ports and pin edges of the written abstract and slow timing model, against the netlist

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $::env(CHECK_LEF)
read_liberty $::env(CHECK_LIB)

set faults 0
proc fault {message} {
  global faults
  puts "views_check: FAIL $message"
  incr faults
}

# Ports of the netlist
set ports {}
set netlist [open $::env(CHECK_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction msb lsb name]} {
    if {$msb eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
  if {[regexp {^\s*endmodule} $line]} break
}
close $netlist
if {[dict size $ports] == 0} {
  fault "no ports read from $::env(CHECK_NETLIST)"
}

# Edges
proc expected_edge {port} {
  switch -glob -- $port {
    clk - rst_n - cfg_* - scan_* { return west }
    tone_* { return south }
    report_* { return north }
  }
  return ""
}

# The edges that a pin's shapes touch
proc pin_edges {mterm width height} {
  set edges {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMin] <= 0} { lappend edges west }
      if {[$box xMax] >= $width} { lappend edges east }
      if {[$box yMin] <= 0} { lappend edges south }
      if {[$box yMax] >= $height} { lappend edges north }
    }
  }
  return [lsort -unique $edges]
}

set master [[ord::get_db] findMaster nprach_top]
if {$master eq "NULL"} {
  fault "no macro nprach_top in $::env(CHECK_LEF)"
  puts "views_check: $faults faults"
  exit 1
}
set width [$master getWidth]
set height [$master getHeight]
set lib_cell [get_lib_cells -quiet */nprach_top]
if {[llength $lib_cell] != 1} {
  fault "no single cell nprach_top in $::env(CHECK_LIB)"
  puts "views_check: $faults faults"
  exit 1
}
set library [get_name [$lib_cell liberty_library]]

# Every port in both views, with its direction and on its edge
dict for {port direction} $ports {
  set mterm [$master findMTerm $port]
  if {$mterm eq "NULL"} {
    fault "$port is missing from the LEF"
  } else {
    set lef_direction [string tolower [$mterm getIoType]]
    if {$lef_direction ne $direction} {
      fault "$port is $lef_direction in the LEF and $direction in the netlist"
    }
    set expected [expected_edge $port]
    set edges [pin_edges $mterm $width $height]
    if {$expected eq ""} {
      fault "$port has no expected edge"
    } elseif {$edges ne $expected} {
      fault "$port is on edge '$edges' in the LEF, expected $expected"
    }
  }

  set lib_pin [get_lib_pins -quiet "$library/nprach_top/$port"]
  if {[llength $lib_pin] != 1} {
    fault "$port is missing from the Liberty"
  } elseif {[get_property $lib_pin direction] ne $direction} {
    fault "$port is [get_property $lib_pin direction] in the Liberty and $direction in the netlist"
  }
}

# Pins clear of the obstruction
# Read back through OpenROAD's LEF reader, beside scripts/abstract_check.py.
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] $box
}
foreach mterm [$master getMTerms] {
  set covered 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {![dict exists $obstructions $layer]} continue
      foreach blocked [dict get $obstructions $layer] {
        if {min([$box xMax], [$blocked xMax]) > max([$box xMin], [$blocked xMin])
            && min([$box yMax], [$blocked yMax]) > max([$box yMin], [$blocked yMin])} {
          set covered 1
        }
      }
    }
  }
  if {$covered} {
    fault "[$mterm getName] overlaps the obstruction in the LEF"
  }
}

# Nothing that the netlist lacks
set supplies {VDD VSS}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {![dict exists $ports $name] && $name ni $supplies} {
    fault "$name is in the LEF but not in the netlist"
  }
}
foreach lib_pin [get_lib_pins $library/nprach_top/*] {
  set name [get_name $lib_pin]
  if {![dict exists $ports $name] && $name ni $supplies && ![$lib_pin is_bus]} {
    fault "$name is in the Liberty but not in the netlist"
  }
}
foreach supply $supplies {
  if {[$master findMTerm $supply] eq "NULL"} {
    fault "$supply is missing from the LEF"
  }
}

puts "views_check: [dict size $ports] ports, $faults faults"
if {$faults > 0} {
  exit 1
}
