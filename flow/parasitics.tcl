# Extracted parasitics of a routed database, for both corners
# Each extraction runs in a session of its own on the database as written.
# Sign-off times the slow corner with 1.12 times the extracted capacitance
# and the fast corner with 0.88 times (the C_UNIT of its SPEF files in run
# 015), and so do the ECO and final stages.
proc read_extracted {db spef} {
  exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef openroad -no_init -no_splash -threads 4 -exit \
    $::env(PROJECT_DIR)/flow/extract.tcl >@ stdout 2>@ stderr
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled [file rootname $spef].$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $scaled
    if {[exec grep -c "^\\*C_UNIT $scale PF" $scaled] != 1} {
      error "no capacitance unit to scale in $spef"
    }
    read_spef -corner $corner $scaled
  }
}
