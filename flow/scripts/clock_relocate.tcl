# Clock tree buffers moved back beside their loads (from post_cts.tcl)
#
# The builder lays an H-tree over the register region and puts each branch
# buffer at its branch point. Where that point falls on an SRAM it moves the
# buffer out of the macro, and in release-3 some came out on the far side:
# clkbuf_6_15_0 sat at x 53 um, west of u_stage1, while its loads lie at
# x 99 to 124 um, east of u_bypass0, and clkbuf_6_12_0 sat on the top edge of
# u_bypass0 with its loads 30 um below in the channel. Those two subtrees
# gave the latest registers of core_clk (378 to 397 ps at SS against a mean
# of 345 ps).
#
# Each tree buffer is scored by the wire it drives through: the distance from
# its driver's pin plus the distance to its farthest load, in Manhattan
# measure. A buffer whose score can drop by more than CLOCK_RELOCATE_GAIN um
# moves to the best point outside the SRAMs (with a halo) inside the core,
# the nearest such point on ties. The pass runs top-down, twice, so that a
# parent sees its moved children. Buffers that the builder added for delay
# (delaybuf_*), the root buffers and the clock gates stay where they are.
#
# Leaf buffers, whose loads are all registers, count the distance to their
# loads twice: the wire from the parent carries one pin, the wire to the
# registers carries all of them and sets the edge at their clock pins. The
# dummy loads that the builder hangs beside a buffer for balance (clkload*)
# are left out of the score and move with their buffer. In release-11 the
# leaf buffer of five u_config.data_key_high registers stood 40 um east of
# them, held there by its dummy load and by a score that a move along the
# line from its driver to its loads left unchanged; those clock pins read
# 69.9 ps of slew at TT against 60 ps.
# Stage restart tree-1 from release-3's placement: 57 buffers moved, core_clk
# register spread after the tree 43.1 ps at SS on placement parasitics
# (release-3 66.4 ps), and 753 hold buffers after the tree (release-3 899).

set ::block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set relocate_gain [expr { [info exists ::env(CLOCK_RELOCATE_GAIN)] ? $::env(CLOCK_RELOCATE_GAIN) : 8.0 }]
set relocate_step [expr { int(1.0 * $dbu) }]
set relocate_halo [expr { int(1.5 * $dbu) }]

set core [$::block getCoreArea]
set ::core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set ::macro_boxes {}
foreach inst [$::block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [expr { [$box xMin] - $relocate_halo }] [expr { [$box yMin] - $relocate_halo }] \
      [expr { [$box xMax] + $relocate_halo }] [expr { [$box yMax] + $relocate_halo }]]
  }
}

proc relocate_free { x y } {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 0
    }
  }
  return 1
}

# Tree buffers below the clock ports, top-down (through clock gates)
proc relocate_tree_buffers {} {
  set order {}
  set nets {}
  foreach clock {core_clk fab_clk} {
    set bterm [$::block findBTerm $clock]
    if { $bterm eq "NULL" } {
      error "clock_relocate: no port $clock"
    }
    lappend nets [$bterm getNet]
  }
  set seen [dict create]
  while { [llength $nets] } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { ![string match BUF* $master] && ![string match ICG* $master] } {
          continue
        }
        if { [dict exists $seen [$inst getName]] } {
          continue
        }
        dict set seen [$inst getName] 1
        if { [string match BUF* $master] } {
          lappend order $inst
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $order
}

# Driver pin and load pins of a buffer, as coordinates
# Driver pin, load pins (without dummy loads), dummy load instances and the
# weight of the load side (2 for a leaf buffer, else 1)
proc relocate_pins { inst } {
  set driver ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [$iterm getAvgXY] found x y
      set driver [list $x $y]
    }
  }
  if { $driver eq "" } {
    set bterm [lindex [[[$inst findITerm A] getNet] getBTerms] 0]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set driver [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  set loads {}
  set dummies {}
  set weight 2
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      set load [$iterm getInst]
      if { [string match clkload* [$load getName]] } {
        lappend dummies $load
        continue
      }
      set master [[$load getMaster] getName]
      if { [string match BUF* $master] || [string match ICG* $master] || [string match INV* $master] } {
        set weight 1
      }
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y]
    }
  }
  return [list $driver $loads $dummies $weight]
}

proc relocate_score { px py dx dy umin umax vmin vmax weight } {
  set u [expr { $px + $py }]
  set v [expr { $px - $py }]
  set far [expr { max($u - $umin, $umax - $u, $v - $vmin, $vmax - $v) }]
  return [expr { abs($px - $dx) + abs($py - $dy) + $weight * $far }]
}

set relocated 0
set relocate_lines {}
for { set relocate_pass 1 } { $relocate_pass <= 2 } { incr relocate_pass } {
  foreach inst [relocate_tree_buffers] {
    set name [$inst getName]
    if { ![string match clkbuf_* $name] || [string match clkbuf_0_* $name] || [string match clkbuf_regs_* $name] } {
      continue
    }
    lassign [relocate_pins $inst] driver loads dummies weight
    if { [llength $loads] == 0 } {
      continue
    }
    lassign $driver dx dy
    set us {}
    set vs {}
    set xs [list $dx]
    set ys [list $dy]
    foreach load $loads {
      lassign $load lx ly
      lappend us [expr { $lx + $ly }]
      lappend vs [expr { $lx - $ly }]
      lappend xs $lx
      lappend ys $ly
    }
    set umin [tcl::mathfunc::min {*}$us]
    set umax [tcl::mathfunc::max {*}$us]
    set vmin [tcl::mathfunc::min {*}$vs]
    set vmax [tcl::mathfunc::max {*}$vs]
    # Current place, at the output pin
    lassign [[$inst findITerm Y] getAvgXY] found cx cy
    set current [relocate_score $cx $cy $dx $dy $umin $umax $vmin $vmax $weight]
    set x0 [expr { max([tcl::mathfunc::min {*}$xs], [lindex $::core_box 0]) }]
    set x1 [expr { min([tcl::mathfunc::max {*}$xs], [lindex $::core_box 2]) }]
    set y0 [expr { max([tcl::mathfunc::min {*}$ys], [lindex $::core_box 1]) }]
    set y1 [expr { min([tcl::mathfunc::max {*}$ys], [lindex $::core_box 3]) }]
    set best ""
    for { set x $x0 } { $x <= $x1 } { incr x $relocate_step } {
      for { set y $y0 } { $y <= $y1 } { incr y $relocate_step } {
        set score [expr { [relocate_score $x $y $dx $dy $umin $umax $vmin $vmax $weight] + 0.01 * (abs($x - $cx) + abs($y - $cy)) }]
        if { $best ne "" && $score >= $best_score } {
          continue
        }
        if { ![relocate_free $x $y] } {
          continue
        }
        set best [list $x $y]
        set best_score $score
      }
    }
    if { $best eq "" } {
      continue
    }
    lassign $best bx by
    set after [relocate_score $bx $by $dx $dy $umin $umax $vmin $vmax $weight]
    if { ($current - $after) / $dbu <= $relocate_gain } {
      continue
    }
    # Keep the pin-to-origin offset so that the output pin lands on the point
    lassign [$inst getLocation] ox oy
    set shift_x [expr { int($bx - $cx) }]
    set shift_y [expr { int($by - $cy) }]
    $inst setLocation [expr { $ox + $shift_x }] [expr { $oy + $shift_y }]
    $inst setPlacementStatus PLACED
    foreach dummy $dummies {
      lassign [$dummy getLocation] ox oy
      $dummy setLocation [expr { $ox + $shift_x }] [expr { $oy + $shift_y }]
      $dummy setPlacementStatus PLACED
    }
    incr relocated
    lappend relocate_lines [format "clock_relocate: pass %d %s (%.1f, %.1f) to (%.1f, %.1f) um, wire %.1f to %.1f um" \
      $relocate_pass $name [expr { $cx / double($dbu) }] [expr { $cy / double($dbu) }] [expr { $bx / double($dbu) }] [expr { $by / double($dbu) }] \
      [expr { $current / $dbu }] [expr { $after / $dbu }]]
  }
}
foreach line $relocate_lines {
  puts $line
}
puts "clock_relocate: $relocated moves"
