# Clock gate branches balanced again on the extracted wires (from eco.tcl,
# the clock pass)
#
# balance_gates.tcl lifts early gated branches after the tree with a buffer
# ahead of the gate, judged on placement parasitics at SS. Routed and
# extracted, the gated branches move up to about 25 ps later than that,
# against about 3 ps for the ungated registers (release-4:
# u_tweak.u_gate_key 364 to 382 ps against 313 to 369 ps for the ungated
# registers), and they set the register spread.
#
# Here the clock buffers that feed gated registers only (the buffers ahead
# of a gate and those below it) become their SLVT variant, whose pins and
# outline are those of the LVT cell, so no wire moves and no net is
# routed again. A first try took the buffers ahead of the gates out
# instead (probe tree-2: spread 69.2 to 54.4 ps at SS), but the detailed
# router then stopped in run release-5 with DRT-1231 (a scan flop's pin
# without access point) while rerouting the eight clock nets.
#
# Greedy, on the session's extracted parasitics: the branch (registers
# behind one gate) whose mean lies furthest after its clock's ungated mean
# is taken first; its buffer that feeds the most of its registers and
# nothing outside late branches is swapped, the design is timed again, and
# the swap is undone if any branch below it falls more than half a band
# before the ungated mean. This repeats until no branch lies more than half
# a band late or no buffer is left to swap. The slowest corner loaded sets
# the arrivals.
#
# Needs ::report_lines and $block; sets ::clock_eco_swaps.

set clock_eco_band 10.0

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

# Arrival at every register clock pin (not the SRAMs), its clock and gate
proc clock_eco_arrivals {} {
  set ::clock_eco_arrival [dict create]
  foreach clock {core_clk fab_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if { [[[$iterm getInst] getMaster] isBlock] } {
        continue
      }
      dict set ::clock_eco_arrival [[$iterm getInst] getName]/CLK [get_property $pin arrival_max_rise]
    }
  }
}

proc clock_eco_spread { label } {
  clock_eco_arrivals
  foreach clock {core_clk fab_clk} {
    set all {}
    foreach register [dict get $::clock_eco_members $clock] {
      lappend all [dict get $::clock_eco_arrival $register]
    }
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    set line [format "clock %s: %s register arrival %.1f to %.1f ps, spread %.1f ps" \
      $label $clock $low $high [expr { $high - $low }]]
    puts "eco: $line"
    lappend ::report_lines $line
  }
}

# Lateness of each branch against its clock's ungated mean
proc clock_eco_lateness {} {
  set lateness [dict create]
  dict for {gate registers} $::clock_eco_branches {
    set clock [dict get $::clock_eco_branch_clock $gate]
    set values [lmap register $registers { dict get $::clock_eco_arrival $register }]
    set ungated [lmap register [dict get $::clock_eco_ungated $clock] { dict get $::clock_eco_arrival $register }]
    dict set lateness $gate [expr { [clock_eco_mean $values] - [clock_eco_mean $ungated] }]
  }
  return $lateness
}

# Registers by clock, gated branches and ungated registers
set ::clock_eco_members [dict create]
set ::clock_eco_branches [dict create]
set ::clock_eco_branch_clock [dict create]
set ::clock_eco_ungated [dict create]
set register_gate [dict create]
foreach clock {core_clk fab_clk} {
  dict set ::clock_eco_members $clock {}
  dict set ::clock_eco_ungated $clock {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set name [[$iterm getInst] getName]/CLK
    dict lappend ::clock_eco_members $clock $name
    set gate [clock_eco_gate $iterm]
    dict set register_gate $name $gate
    if { $gate eq "" } {
      dict lappend ::clock_eco_ungated $clock $name
    } else {
      dict lappend ::clock_eco_branches $gate $name
      dict set ::clock_eco_branch_clock $gate $clock
    }
  }
  if { [llength [dict get $::clock_eco_ungated $clock]] == 0 } {
    error "eco_clock: no ungated register of $clock"
  }
}

clock_eco_spread "before"

# Candidates: LVT and RVT clock buffers whose registers are all gated,
# with the gates they serve
set candidates {}
foreach inst [$block getInsts] {
  if { ![regexp {^(BUFx\w+)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> cell vt] } {
    continue
  }
  set output [$inst findITerm Y]
  if { $output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK" } {
    continue
  }
  set registers [clock_eco_registers_below $inst]
  if { [llength $registers] == 0 } {
    continue
  }
  set gates {}
  foreach register $registers {
    if { ![dict exists $register_gate $register] || [dict get $register_gate $register] eq "" } {
      set gates {}
      break
    }
    dict set gates [dict get $register_gate $register] 1
  }
  if { [dict size $gates] == 0 } {
    continue
  }
  set slvt [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
  if { $slvt eq "NULL" } {
    continue
  }
  lappend candidates [list $inst [dict keys $gates] [llength $registers] $slvt]
}

# Greedy swaps
set ::clock_eco_swaps {}
set tried {}
clock_eco_arrivals
while { 1 } {
  set lateness [clock_eco_lateness]
  set late {}
  dict for {gate value} $lateness {
    if { $value > $clock_eco_band / 2.0 } {
      lappend late [list $gate $value]
    }
  }
  if { [llength $late] == 0 } {
    break
  }
  set choice ""
  foreach entry [lsort -real -decreasing -index 1 $late] {
    set gate [lindex $entry 0]
    foreach candidate $candidates {
      lassign $candidate inst gates count slvt
      if { [lsearch -exact $tried $inst] >= 0 || [lsearch -exact $gates $gate] < 0 } {
        continue
      }
      set all_late 1
      foreach other $gates {
        if { [dict get $lateness $other] <= $clock_eco_band / 2.0 } {
          set all_late 0
        }
      }
      if { $all_late && ($choice eq "" || $count > [lindex $choice 2]) } {
        set choice $candidate
      }
    }
    if { $choice ne "" } {
      break
    }
  }
  if { $choice eq "" } {
    break
  }
  lassign $choice inst gates count slvt
  lappend tried $inst
  set previous [$inst getMaster]
  $inst swapMaster $slvt
  clock_eco_arrivals
  set after [clock_eco_lateness]
  set overshoot 0
  foreach gate $gates {
    if { [dict get $after $gate] < -$clock_eco_band / 2.0 } {
      set overshoot 1
    }
  }
  if { $overshoot } {
    $inst swapMaster $previous
    clock_eco_arrivals
    continue
  }
  lappend ::clock_eco_swaps $inst
  set worst [tcl::mathfunc::max {*}[lmap gate $gates { dict get $lateness $gate }]]
  set line [format "clock: %s to %s over %d registers of %d gates, latest of them %.1f ps late before" \
    [$inst getName] [$slvt getName] $count [llength $gates] $worst]
  puts "eco: $line"
  lappend ::report_lines $line
}
lappend ::report_lines "clock buffers to SLVT: [llength $::clock_eco_swaps]"
puts "eco: [lindex $::report_lines end]"
clock_eco_spread "after"
