# Wire and via parasitics of the global-route estimate, set after the kit's setRC.tcl

# Layers
# Fitted by scripts/estimate_fit.py to the extracted SPEF of run 035's
# routed design, over the 11,766 nets of 100 um or more, against each net's
# routed length per layer and with no per-pin term, since the estimate has
# none. The kit's values came from other designs. They read Metal2 and
# Metal3 up to six times too resistive and Metal5 at half its capacitance.
# Metal1 carries only pin access and takes the LEF's sheet resistance.
set layer_rc {
  Metal1 0.84e-3 0.100e-3
  Metal2 0.437e-3 0.1585e-3
  Metal3 0.441e-3 0.1732e-3
  Metal4 0.432e-3 0.1582e-3
  Metal5 0.440e-3 0.1858e-3
}

# Vias
# Cut resistances of the technology LEF, as in the extraction, where the fit
# reads 20.07 ohm. The kit's 2 ohm for Via1 to Via4 is ten times too low.
set via_rc {Via1 20.0e-3 Via2 20.0e-3 Via3 20.0e-3 Via4 20.0e-3 TopVia1 4.0e-3 TopVia2 2.2e-3}

# Corners
# Sign-off times the slow corner with 1.12 times the extracted capacitance
# and the fast corner with 0.88 times, so the estimate does the same. The
# stages before the clock tree time the slow Liberty alone, in a single
# corner of no name, which takes the slow values.
set corner_scales {slow 1.12 fast 0.88}
if {[sta::find_scene slow] == "NULL"} {
  set corner_scales {{} 1.12}
}
foreach {corner scale} $corner_scales {
  set options [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach {layer ohms farads} $layer_rc {
    set_layer_rc {*}$options -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
  }
  foreach {via ohms} $via_rc {
    set_layer_rc {*}$options -via $via -resistance $ohms
  }
}
