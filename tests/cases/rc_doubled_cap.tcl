# Fitted RC with every capacitance doubled, for rc-correlation-bad

set channel [open $::env(PROJECT_DIR)/flow/rc/auriga_cep_rc.tcl]
set text [read $channel]
close $channel
foreach line [split $text "\n"] {
  if { [regexp {^(set_\w+_rc .*) -capacitance (\S+)$} $line -> command value] } {
    eval $command -capacitance [expr { 2 * $value }]
  } else {
    eval $line
  }
}
