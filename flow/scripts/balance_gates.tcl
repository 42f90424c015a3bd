# Gated branches lifted to the ungated registers (from post_cts.tcl)
#
# The tree builder balances a clock gate's pin, not the registers behind it,
# so gated branches came out up to 45 ps ahead of the ungated registers
# (u_tweak.u_gate_key, 278 to 291 ps against 317 to 361 ps at SS). Clock
# buffers go in ahead of each early gate, one per round, until its registers'
# mean lies within half a buffer of the ungated mean.

set block [ord::get_db_block]
set gate_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set step_estimate 12.0

proc register_gate { iterm } {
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
      return $driver
    }
    set input [$driver findITerm A]
    if { $input eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc branch_means { clock } {
  set sums [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set gate [register_gate $iterm]
    set key [expr { $gate eq "" ? "" : [$gate getName] }]
    set arrival [get_property $pin arrival_max_rise]
    if { [dict exists $sums $key] } {
      lassign [dict get $sums $key] total count
      dict set sums $key [list [expr { $total + $arrival }] [expr { $count + 1 }]]
    } else {
      dict set sums $key [list $arrival 1]
    }
  }
  set means [dict create]
  dict for {key entry} $sums {
    lassign $entry total count
    dict set means $key [expr { $total / $count }]
  }
  return $means
}

set added 0
foreach clock {core_clk fab_clk} {
  for { set round 0 } { $round < 8 } { incr round } {
    set means [branch_means $clock]
    if { ![dict exists $means ""] } {
      break
    }
    set target [dict get $means ""]
    set early {}
    dict for {gate mean} $means {
      if { $gate ne "" && $target - $mean > $step_estimate / 2 } {
        lappend early $gate
      }
    }
    if { [llength $early] == 0 } {
      break
    }
    foreach gate_name $early {
      set gate [$block findInst $gate_name]
      set clock_pin [$gate findITerm CLK]
      set feed [$clock_pin getNet]
      set buffer [odb::dbInst_create $block $gate_buffer "gate_delay_${added}"]
      set net [odb::dbNet_create $block "gate_delay_net_${added}"]
      $net setSigType CLOCK
      $clock_pin disconnect
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $clock_pin connect $net
      set origin [$gate getLocation]
      $buffer setLocation [lindex $origin 0] [lindex $origin 1]
      $buffer setPlacementStatus PLACED
      incr added
    }
    estimate_parasitics -placement
  }
  set means [branch_means $clock]
  if { [dict exists $means ""] } {
    set values [dict values $means]
    puts [format "balance_gates: %s ungated mean %.1f ps, branch means %.1f to %.1f ps" $clock \
      [dict get $means ""] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
puts "balance_gates: $added clock buffers ahead of clock gates"
