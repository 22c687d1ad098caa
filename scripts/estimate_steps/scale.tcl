# Stock layer values, Metal1 as in flow/estimate_rc.tcl, with the sign-off capacitance scale of each corner
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {layer ohms farads} {
    Metal1 8.54576E-03 0.100e-3
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
  } {
    set_layer_rc -corner $corner -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
  }
}
