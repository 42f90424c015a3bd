# Clock gate branches balanced again on the extracted wires (from eco.tcl,
# first pass, before the repair)
#
# balance_gates.tcl lifts early gated branches after the tree with a buffer
# ahead of the gate, judged on placement parasitics at SS. Routed and
# extracted, the gated branches move up to about 25 ps later than that,
# against about 3 ps for the ungated registers (release-4:
# u_tweak.u_gate_key 364 to 382 ps against 313 to 369 ps for the ungated
# registers), and they set the register spread. Here the buffers ahead of
# the gates (balance_gates.tcl's gate_delay_* and the builder's delaybuf_*)
# that feed no ungated register are taken out again on the extraction, the
# one above the latest register first, as long as the branch's mean stays
# within half a step of the ungated mean. Their loads go back on the net
# that fed them.
#
# Sourcing this file chooses the buffers (::clock_eco_removals) on the
# session's extracted parasitics; clock_eco_apply takes them out and leaves
# the nets to reroute in ::clock_eco_nets. Needs ::report_lines and $block.
# Probe tree-2 did the same on release-4's routed database in a session of
# its own: 16 buffers out, 8 nets rerouted, spread 69.2 to 54.4 ps at SS.

set clock_eco_step 20.0
# Removing a buffer takes its cell delay off every register below it, less
# about this much for the longer wire that its driver then sees
set clock_eco_wire_loss 5.0

# Gate that a register clock pin sits behind ("" for none)
proc clock_eco_gate { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 && $net ne "NULL" } { incr depth } {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver eq "NULL" } {
      return ""
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if { $input eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Register clock pins below a buffer or gate, through buffers and gates
proc clock_eco_registers_below { inst } {
  set registers {}
  set stack [list $inst]
  while { [llength $stack] } {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set output [$current findITerm Y]
    if { $output eq "NULL" } {
      set output [$current findITerm GCLK]
    }
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if { [string match BUF* $master] || [string match ICG* $master] } {
        lappend stack $load
      } elseif { ![[$load getMaster] isBlock] && [[$iterm getMTerm] getName] eq "CLK" } {
        lappend registers [$load getName]/CLK
      }
    }
  }
  return $registers
}

proc clock_eco_mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

proc clock_eco_spread { label } {
  foreach clock {core_clk fab_clk} {
    set all {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if { ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
        lappend all [get_property $pin arrival_max_rise]
      }
    }
    if { [llength $all] == 0 } {
      error "eco_clock: no register clock pins of $clock"
    }
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    set line [format "clock %s: %s register arrival %.1f to %.1f ps, spread %.1f ps" \
      $label $clock $low $high [expr { $high - $low }]]
    puts "eco: $line"
    lappend ::report_lines $line
  }
}

clock_eco_spread "before"

# Arrivals at the slowest corner loaded (the latest of all corners), the
# ungated mean per clock
set clock_eco_arrival [dict create]
set clock_eco_ungated [dict create]
set clock_eco_clock [dict create]
set clock_eco_target [dict create]
foreach clock {core_clk fab_clk} {
  set values {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    dict set clock_eco_arrival $name [get_property $pin arrival_max_rise]
    dict set clock_eco_clock $name $clock
    if { [clock_eco_gate $iterm] eq "" } {
      dict set clock_eco_ungated $name 1
      lappend values [dict get $clock_eco_arrival $name]
    }
  }
  if { [llength $values] == 0 } {
    error "eco_clock: no ungated register of $clock"
  }
  dict set clock_eco_target $clock [clock_eco_mean $values]
}

# Candidates: buffers ahead of gates that feed gated registers only
set clock_eco_candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match gate_delay_* $name] && ![string match delaybuf_* $name] } {
    continue
  }
  set registers [clock_eco_registers_below $inst]
  if { [llength $registers] == 0 } {
    continue
  }
  set free 0
  foreach register $registers {
    if { [dict exists $clock_eco_ungated $register] || ![dict exists $clock_eco_arrival $register] } {
      set free 1
      break
    }
  }
  if { $free } {
    continue
  }
  set delay [expr { [get_property [get_pins $name/Y] arrival_max_rise] \
    - [get_property [get_pins $name/A] arrival_max_rise] }]
  lappend clock_eco_candidates [list $inst $registers $delay \
    [dict get $clock_eco_clock [lindex $registers 0]]]
}

# The buffer above the latest register goes first, as long as its branch's
# mean stays within half a step of the ungated mean
set ::clock_eco_removals {}
while { 1 } {
  set best ""
  foreach candidate $clock_eco_candidates {
    lassign $candidate inst registers delay clock
    if { [lsearch -exact $::clock_eco_removals $inst] >= 0 } {
      continue
    }
    set values [lmap register $registers { dict get $clock_eco_arrival $register }]
    set late [expr { [clock_eco_mean $values] - [dict get $clock_eco_target $clock] }]
    set saving [expr { $delay - $clock_eco_wire_loss }]
    if { $late <= $clock_eco_step / 2.0 || $late - $saving < -$clock_eco_step / 2.0 } {
      continue
    }
    set latest [tcl::mathfunc::max {*}$values]
    if { $best eq "" || $latest > $best_latest } {
      set best $candidate
      set best_late $late
      set best_latest $latest
      set best_saving $saving
    }
  }
  if { $best eq "" } {
    break
  }
  lassign $best inst registers delay clock
  foreach register $registers {
    dict set clock_eco_arrival $register [expr { [dict get $clock_eco_arrival $register] - $best_saving }]
  }
  lappend ::clock_eco_removals $inst
  set line [format "clock: %s over %d registers %.1f ps later than the ungated mean, about %.1f ps to gain" \
    [$inst getName] [llength $registers] $best_late $best_saving]
  puts "eco: $line"
  lappend ::report_lines $line
}

# Buffers out, their loads on the nets that fed them; called after the
# incremental global route has started. Sets ::clock_eco_nets.
proc clock_eco_apply {} {
  set block [ord::get_db_block]
  set feeds {}
  foreach buffer $::clock_eco_removals {
    set feed [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    foreach iterm $loads {
      $iterm connect $feed
    }
    lappend feeds [$feed getName]
  }
  set ::clock_eco_nets {}
  foreach name [lsort -unique $feeds] {
    set net [$block findNet $name]
    if { $net ne "NULL" } {
      lappend ::clock_eco_nets $net
    }
  }
  lappend ::report_lines [format "clock buffers removed: %d, clock nets to reroute: %d" \
    [llength $::clock_eco_removals] [llength $::clock_eco_nets]]
  puts "eco: [lindex $::report_lines end]"
}
