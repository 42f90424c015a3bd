# Scan chains of the routed block as STIL, for test generation

source $::env(PROJECT_DIR)/tests/scan/trace_chains.tcl

# Clock port of a clock pin and the inversions on the way, back through the tree
proc clock_source { iterm } {
  set net [$iterm getNet]
  set inversions 0
  while { $net ne "NULL" } {
    set ports [$net getBTerms]
    if { [llength $ports] } {
      return [list [[lindex $ports 0] getName] [expr { $inversions % 2 }]]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {^(CK)?INV} $master] } {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } elseif { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return {}
}

# Chains in scan order, with the inversion ahead of each flop
# on_chain keeps the flops in the order in which the trace met them.
set chains [dict create]
dict for {name chain} $on_chain {
  dict lappend chains $chain $name
}
set channel [open $::env(CHAINS)]
set traced [read $channel]
close $channel
set chain_text ""
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set flops [dict get $chains $chain]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set cells {}
  set clocks {}
  set total_inversions 0
  foreach name $flops {
    set inst [$block findInst $name]
    set loads [scan_loads $net]
    if { [llength $loads] != 1 || [[lindex $loads 0 1] getName] ne $name } {
      error "chain $chain: $name is not the next flop"
    }
    set hop_inversions [lindex $loads 0 2]
    set flop_inversions [expr { $hop_inversions + ([llength $cells] ? 1 : 0) }]
    incr total_inversions [expr { $hop_inversions + 1 }]
    # The database keeps a backslash before each bracket of a flat instance name
    set cell_name [string map {\\ {}} $name]
    lappend cells [expr { $flop_inversions % 2 ? "! \"$cell_name\"" : "\"$cell_name\"" }]
    set clock [clock_source [$inst findITerm CLK]]
    if { $clock eq "" } {
      error "chain $chain: no clock port found for $name"
    }
    if { $clock ni $clocks } {
      lappend clocks $clock
    }
    set net [[$inst findITerm QN] getNet]
  }
  set ends [scan_loads $net]
  if { [llength $ends] != 1 || [lindex $ends 0 1] ne "scan_out\[$chain\]" } {
    error "chain $chain: the last flop does not reach scan_out\[$chain\]"
  }
  set out_inversions [expr { [lindex $ends 0 2] + 1 }]
  incr total_inversions [lindex $ends 0 2]
  if { ![regexp -line "^chain $chain length [llength $flops] inversions $total_inversions\$" $traced] } {
    error "chain $chain: [llength $flops] flops and $total_inversions inversions differ from the trace"
  }
  if { [llength $clocks] != 1 } {
    error "chain $chain: flops on the clocks $clocks"
  }
  lassign [lindex $clocks 0] clock_port falling
  if { $falling } {
    error "chain $chain: flops on the falling edge of $clock_port"
  }
  append chain_text "  ScanChain \"chain$chain\" {\n"
  append chain_text "    ScanLength [llength $flops];\n"
  append chain_text "    ScanIn \"scan_in\[$chain\]\";\n"
  append chain_text "    ScanOut \"scan_out\[$chain\]\";\n"
  append chain_text "    ScanInversion [expr { $total_inversions % 2 }];\n"
  append chain_text "    ScanMasterClock \"$clock_port\";\n"
  append chain_text "    ScanCells\n      [join $cells "\n      "]"
  append chain_text [expr { $out_inversions % 2 ? "\n      !;\n" : ";\n" }]
  append chain_text "  }\n"
  puts "chain $chain: [llength $flops] flops on $clock_port, scan_in to scan_out inverts [expr { $total_inversions % 2 }]"
}

# Ports
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getIoType] eq "INPUT" } {
    lappend inputs [$bterm getName]
  } elseif { [$bterm getIoType] eq "OUTPUT" } {
    lappend outputs [$bterm getName]
  } else {
    error "port [$bterm getName] is neither input nor output"
  }
}
set inputs [lsort -dictionary $inputs]
set outputs [lsort -dictionary $outputs]
set scan_inputs [lmap chain [lsort -integer [dict keys $chains]] { string cat "scan_in\[$chain\]" }]
set scan_outputs [lmap chain [lsort -integer [dict keys $chains]] { string cat "scan_out\[$chain\]" }]
proc signal_list { names } {
  set quoted [lmap name $names { string cat "\"$name\"" }]
  set lines {}
  for { set start 0 } { $start < [llength $quoted] } { incr start 4 } {
    lappend lines [join [lrange $quoted $start [expr { $start + 3 }]] " + "]
  }
  return "'[join $lines " +\n    "]'"
}

# STIL
set channel [open $::env(STIL) w]
puts $channel "STIL 1.0;"
puts $channel ""
puts $channel "Header {"
puts $channel "  Title \"auriga_cep scan chains\";"
puts $channel "  Source \"flow/scripts/handoff_scan.tcl, from the routed database\";"
puts $channel "  Ann {* scan_mode is active high: 1 in shift and capture, 0 in functional use. *}"
puts $channel "  Ann {* While scan_mode is 1 the reset ports drive the internal resets directly. *}"
puts $channel "  Ann {* scan_en is active high: 1 in shift, 0 in capture and in functional use. *}"
puts $channel "  Ann {* scan_out is held low while scan_en is 0. *}"
puts $channel "  Ann {* Shift runs both clocks at 100 MHz. Capture runs them at the functional periods *}"
puts $channel "  Ann {* with scan_mode 1, scan_en 0 and both resets held at 1. *}"
puts $channel "}"
puts $channel ""
puts $channel "Signals {"
foreach name $inputs {
  puts $channel [expr { $name in $scan_inputs ? "  \"$name\" In { ScanIn; }" : "  \"$name\" In;" }]
}
foreach name $outputs {
  puts $channel [expr { $name in $scan_outputs ? "  \"$name\" Out { ScanOut; }" : "  \"$name\" Out;" }]
}
puts $channel "}"
puts $channel ""
puts $channel "SignalGroups {"
puts $channel "  \"_pi\" = [signal_list $inputs];"
puts $channel "  \"_po\" = [signal_list $outputs];"
puts $channel "  \"_si\" = [signal_list $scan_inputs] { ScanIn; }"
puts $channel "  \"_so\" = [signal_list $scan_outputs] { ScanOut; }"
puts $channel "  \"_clocks\" = [signal_list {core_clk fab_clk}];"
puts $channel "}"
puts $channel ""
puts $channel "ScanStructures {"
puts -nonewline $channel $chain_text
puts $channel "}"
puts $channel ""
puts $channel "Timing {"
puts $channel "  WaveformTable \"shift\" {"
puts $channel "    Period '10ns';"
puts $channel "    Waveforms {"
puts $channel "      \"_pi\" { 01 { '0ns' D/U; } }"
puts $channel "      \"_po\" { LHX { '0ns' X; '3ns' L/H/X; } }"
puts $channel "      \"_clocks\" { P { '0ns' D; '4ns' U; '6ns' D; } }"
puts $channel "    }"
puts $channel "  }"
puts $channel "}"
puts $channel ""
puts $channel "Procedures {"
puts $channel "  \"load_unload\" {"
puts $channel "    W \"shift\";"
puts $channel "    V { \"scan_en\" = 1; \"_clocks\" = 00; }"
puts $channel "    Shift { V { \"_si\" = \\r$chain_count #; \"_so\" = \\r$chain_count #; \"_clocks\" = PP; } }"
puts $channel "  }"
puts $channel "}"
puts $channel ""
puts $channel "MacroDefs {"
puts $channel "  \"test_setup\" {"
puts $channel "    W \"shift\";"
puts $channel "    V { \"scan_mode\" = 1; \"scan_en\" = 0; \"core_rst_n\" = 1; \"fab_rst_n\" = 1; \"_clocks\" = 00; }"
puts $channel "  }"
puts $channel "}"
close $channel
