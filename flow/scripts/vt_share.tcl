# SLVT share of the cells in a database or netlist, against the specification's 25%
#
# openroad -no_init -exit flow/scripts/vt_share.tcl with VT_INPUT set to an
# .odb or a Verilog netlist. Fill, decap, tap and tie cells and macros are
# not counted.

set input $::env(VT_INPUT)
set limit 25.0
set physical {^(FILLER|DECAP|TAPCELL|TIEHI|TIELO)}

if { ![file exists $input] } {
  error "no such file: $input"
}

set masters {}
if { [file extension $input] eq ".odb" } {
  read_db $input
  foreach inst [[ord::get_db_block] getInsts] {
    lappend masters [[$inst getMaster] getName]
  }
} else {
  set channel [open $input]
  set text [read $channel]
  close $channel
  foreach {match name} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_\w+)\s} $text] {
    lappend masters $name
  }
}

set counts [dict create L 0 SL 0 R 0]
foreach name $masters {
  if { ![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour] || [regexp $physical $name] } {
    continue
  }
  dict incr counts $flavour
}
set total [expr { [dict get $counts L] + [dict get $counts SL] + [dict get $counts R] }]
if { $total == 0 } {
  error "no standard cells found in $input"
}
set share [expr { 100.0 * [dict get $counts SL] / $total }]
puts [format "Vt share of %d cells in %s: LVT %d, SLVT %d (%.1f%%), RVT %d" $total $input \
  [dict get $counts L] [dict get $counts SL] $share [dict get $counts R]]
if { $share > $limit } {
  puts [format "FAIL: SLVT share %.1f%% is over the specification's %.0f%%" $share $limit]
  exit 1
}
puts [format "PASS: SLVT share %.1f%% within %.0f%%" $share $limit]
