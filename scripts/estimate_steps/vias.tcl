# Stock layer values, Metal1 as in flow/estimate_rc.tcl, with the cut resistances of the technology LEF
foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  set_layer_rc -via $via -resistance [expr {$ohms * 1e-3}]
}
