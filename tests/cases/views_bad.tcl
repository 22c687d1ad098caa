# A copy of the abstract spoiled two ways, which the views check must reject

set file [open $::env(BAD_IN)]
set text [read $file]
close $file

proc replace_pin {text name block} {
  set start [string first "  PIN $name\n" $text]
  set end [string first "  END $name\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "views_bad: no pin $name in $::env(BAD_IN)"
  }
  set end [expr {$end + [string length "  END $name\n"] - 1}]
  return [string replace $text $start $end $block]
}

# Report valid moved to the west edge
set text [replace_pin $text report_valid [join {
  "  PIN report_valid"
  "    DIRECTION OUTPUT ;"
  "    USE SIGNAL ;"
  "    PORT"
  "      LAYER Metal3 ;"
  "        RECT  0 300 0.72 300.2 ;"
  "    END"
  "  END report_valid"
  ""} "\n"]]

# Register acknowledge dropped
set text [replace_pin $text cfg_ack ""]

set file [open $::env(BAD_OUT) w]
puts -nonewline $file $text
close $file
