# Register clock arrivals per clock, with the groups that spread them
#
# openroad -no_init -exit flow/scripts/clock_arrivals.tcl with ODB, CORNER
# (slow or fast), PLATFORM_DIR and PROJECT_DIR set; SPEF to read extracted
# parasitics instead of the placement estimate; REPORT for the summary;
# SKEW_LIMIT in ps to fail a clock whose register arrivals spread further.

set platform $::env(PLATFORM_DIR)
set corner [expr { [info exists ::env(CORNER)] ? $::env(CORNER) : "slow" }]
set process [dict get {slow SS typical TT fast FF} $corner]
source $platform/liberty_suppressions.tcl
foreach flavour {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib*]] 0]
  }
}
foreach name {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$name.lib
}
read_db $::env(ODB)
set block [ord::get_db_block]

set ::env(FLOW_DIR) $::env(PROJECT_DIR)/flow
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/sdc/func.sdc
read_sdc $::env(PROJECT_DIR)/flow/sdc/auriga_cep.sdc
set_propagated_clock [all_clocks]
if { [info exists ::env(SPEF)] && $::env(SPEF) ne "" } {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  source $::env(PROJECT_DIR)/flow/rc/auriga_cep_rc.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Clock gate behind a register, if any
proc gate_of { pin } {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for { set depth 0 } { $depth < 32 && $net ne "NULL" } { incr depth } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" } {
      return "none"
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if { $input eq "NULL" } {
      return "none"
    }
    set net [$input getNet]
  }
  return "none"
}

set lines [list "parasitics: $parasitics" "corner: $corner"]
set failures {}
foreach clock {core_clk fab_clk} {
  set arrivals {}
  set groups [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    dict lappend groups [gate_of $pin] $arrival
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / $count }]
  set spread [expr { [lindex $arrivals end] - [lindex $arrivals 0] }]
  set low [lindex $arrivals [expr { int(0.01 * $count) }]]
  set high [lindex $arrivals [expr { int(0.99 * $count) - 1 }]]
  lappend lines [format "%s: %d registers, arrival min %.1f mean %.1f max %.1f ps, spread %.1f ps, 1st to 99th percentile %.1f ps" \
    $clock $count [lindex $arrivals 0] $mean [lindex $arrivals end] $spread [expr { $high - $low }]]
  set ungated [expr { [dict exists $groups none] ? [dict get $groups none] : {} }]
  if { [llength $ungated] } {
    set sorted [lsort -real $ungated]
    set size [llength $sorted]
    lappend lines [format "  ungated: %d registers, %.1f to %.1f ps, deciles %s" $size [lindex $sorted 0] [lindex $sorted end] \
      [join [lmap tenth {1 2 3 4 5 6 7 8 9} { format %.0f [lindex $sorted [expr { $tenth * $size / 10 }]] }] " "]]
  }
  set gated {}
  dict for {gate values} $groups {
    if { $gate eq "none" } {
      continue
    }
    set sorted [lsort -real $values]
    lappend gated [list $gate [llength $sorted] [lindex $sorted 0] [lindex $sorted end]]
  }
  foreach entry [lsort -real -index 2 $gated] {
    lassign $entry gate size first last
    lappend lines [format "  behind %s: %d registers, %.1f to %.1f ps" $gate $size $first $last]
  }
  if { [info exists ::env(SKEW_LIMIT)] && $spread > $::env(SKEW_LIMIT) } {
    lappend failures [format "%s register arrivals spread %.1f ps, limit %s ps" $clock $spread $::env(SKEW_LIMIT)]
  }
}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin {clk wclk rclk} {
    if { [$inst findITerm $pin] ne "NULL" } {
      lappend lines [format "SRAM %s/%s: arrival %.1f ps" [$inst getName] $pin \
        [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]]
    }
  }
}
foreach failure $failures {
  lappend lines "FAIL $failure"
}
set text [join $lines "\n"]
puts $text
if { [info exists ::env(REPORT)] } {
  set out [open $::env(REPORT) w]
  puts $out $text
  close $out
}
if { [llength $failures] } {
  exit 1
}
