`verilator_config

// Cell and SRAM models are not traced. Their ports are the netlist's nets,
// which the design's own scope records, and scripts/saif_pins.py gives each
// pin its net's record.
tracing_off -file "*/cells.v"
tracing_off -file "*/clock_gate_model.v"
tracing_off -file "*/RM_IHPSG13_*.v"
