# Stock layer values with a Metal1 capacitance instead of the kit's 1e-10
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 0.100e-3
