# Scan chains stitched again in the order of the leaf clock nets (from post_cts.tcl)
#
# Hops between flops on different leaf nets see the skew between the leaves,
# which cost about 2,800 hold buffers on scan inputs with chains ordered by
# location alone (cts-plan-1). Each chain now runs through one leaf cluster
# after another, so only the hops between clusters cross a skew.

set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]

proc scan_clock_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] } {
        foreach input [[$driver getInst] getITerms] {
          if { [$input isInputSignal] && [[$input getMTerm] getName] in {A CLK} } {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Scan input behind a net, through buffers
proc scan_next { net } {
  set nets [list $net]
  for { set depth 0 } { $depth < 64 && [llength $nets] } { incr depth } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if { $pin eq "SI" } {
          return $inst
        } elseif { $pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return "NULL"
}

proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Present chains, traced from the ports
set chain_count [expr { $::env(SCAN_CHAINS_CORE) + $::env(SCAN_CHAINS_FAB) }]
set old_chains {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while { 1 } {
    set flop [scan_next $net]
    if { $flop eq "NULL" } {
      break
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if { [llength $flops] == 0 } {
    error "scan_restitch: chain $chain is empty"
  }
  lappend old_chains $flops
}

proc leaf_changes { chains } {
  set changes 0
  foreach flops $chains {
    set previous ""
    foreach flop $flops {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if { $previous ne "" && $leaf ne $previous } {
        incr changes
      }
      set previous $leaf
    }
  }
  return $changes
}

# First stages of synchronizers, the flops whose D comes from the other clock
set first_stages [dict create]
foreach flops $old_chains {
  foreach flop $flops {
    set clock [scan_clock_port [$flop findITerm CLK]]
    set nets [list [[$flop findITerm D] getNet]]
    for { set depth 0 } { $depth < 6 && [llength $nets] } { incr depth } {
      set next {}
      foreach net $nets {
        if { $net eq "NULL" } {
          continue
        }
        foreach driver [$net getITerms] {
          if { ![$driver isOutputSignal] } {
            continue
          }
          set master [[$driver getInst] getMaster]
          if { [$master isBlock] } {
            continue
          }
          if { [$master isSequential] } {
            if { [string match SDFH* [$master getName]] &&
                 [scan_clock_port [[$driver getInst] findITerm CLK]] ne $clock } {
              dict set first_stages [$flop getName] 1
            }
            continue
          }
          foreach input [[$driver getInst] getITerms] {
            if { [$input isInputSignal] } {
              lappend next [$input getNet]
            }
          }
        }
      }
      set nets [lsort -unique $next]
    }
  }
}

# Register clock arrivals of the tree just built
set arrival_of [dict create]
foreach clock {core_clk fab_clk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set arrival_of [[$iterm getInst] getName] [get_property $pin arrival_max_rise]
  }
}

# New order per clock
# Leaf clusters are cut into vertical stripes of about equal flop count, one
# per chain, and the stripes into bands 20 um tall, walked from south to
# north. Within a band the clusters go from the latest clock to the earliest,
# so a hop between clusters mostly lands on an earlier clock and needs no
# hold buffer. Inside a cluster the walk goes to the nearest flop not yet
# taken. The joined walk is cut into chains of equal length.
set band_height [expr { 20 * $dbu }]
set new_chains {}
foreach {clock first count} [list core_clk 0 $::env(SCAN_CHAINS_CORE) fab_clk $::env(SCAN_CHAINS_CORE) $::env(SCAN_CHAINS_FAB)] {
  set flops [concat {*}[lrange $old_chains $first [expr { $first + $count - 1 }]]]
  set clusters [dict create]
  foreach flop $flops {
    dict lappend clusters [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set centroids {}
  dict for {leaf members} $clusters {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [scan_center $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    set size [llength $members]
    set arrival 0.0
    foreach flop $members {
      set arrival [expr { $arrival + [dict get $arrival_of [$flop getName]] }]
    }
    set center_y [expr { $sum_y / $size }]
    lappend centroids [list $leaf [expr { $sum_x / $size }] $center_y $size \
      [expr { $center_y / $band_height }] [expr { $arrival / $size }]]
  }
  set total [llength $flops]
  set stripes [lrepeat $count {}]
  set taken 0
  foreach entry [lsort -integer -index 1 $centroids] {
    set stripe [expr { min($count - 1, ($taken + [lindex $entry 3] / 2) * $count / $total) }]
    lset stripes $stripe [concat [lindex $stripes $stripe] [list $entry]]
    incr taken [lindex $entry 3]
  }
  set walk {}
  set position {0 0}
  foreach stripe $stripes {
    foreach entry [lsort -integer -index 4 [lsort -real -decreasing -index 5 $stripe]] {
      set left [dict get $clusters [lindex $entry 0]]
      while { [llength $left] } {
        lassign $position from_x from_y
        set best 0
        set best_distance -1
        set index 0
        foreach flop $left {
          lassign [scan_center $flop] x y
          set distance [expr { abs($x - $from_x) + abs($y - $from_y) }]
          if { $best_distance < 0 || $distance < $best_distance } {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        set flop [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend walk $flop
        set position [scan_center $flop]
      }
    }
  }
  for { set piece 0 } { $piece < $count } { incr piece } {
    set ordered [lrange $walk [expr { $piece * $total / $count }] [expr { ($piece + 1) * $total / $count - 1 }]]

    # Last flop no first stage
    set end [expr { [llength $ordered] - 1 }]
    set swap $end
    while { $swap >= 0 && [dict exists $first_stages [[lindex $ordered $swap] getName]] } {
      incr swap -1
    }
    if { $swap < 0 } {
      error "scan_restitch: a $clock chain holds only synchronizer first stages"
    }
    if { $swap != $end } {
      set tail [lindex $ordered $end]
      lset ordered $end [lindex $ordered $swap]
      lset ordered $swap $tail
    }
    lappend new_chains $ordered
  }
}

# Rewire
# Buffers that repair put on the old scan hops are left without loads and
# are removed afterwards.
set candidates {}
foreach flops $old_chains {
  foreach flop $flops {
    foreach iterm [[[$flop findITerm SI] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend candidates [[$iterm getInst] getName]
      }
    }
  }
}
set chain 0
foreach ordered $new_chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $ordered {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      $output connect $previous
    }
  }
  set gate [$block findInst "scan_out_gate_$chain"]
  if { $gate eq "NULL" } {
    error "scan_restitch: scan_out_gate_$chain is missing"
  }
  set gate_input [$gate findITerm A]
  $gate_input disconnect
  $gate_input connect $previous
  incr chain
}

set removed 0
while { [llength $candidates] } {
  set next {}
  foreach name [lsort -unique $candidates] {
    set inst [$block findInst $name]
    if { $inst eq "NULL" || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]]) } {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if { $output ne "NULL" } {
      odb::dbNet_destroy $output
    }
    incr removed
    if { $input ne "NULL" && [llength [$input getBTerms]] == 0 } {
      set loads 0
      set driver ""
      foreach iterm [$input getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [[$iterm getInst] getName]
        } else {
          incr loads
        }
      }
      if { $loads == 0 && $driver ne "" } {
        lappend next $driver
      }
    }
  }
  set candidates $next
}

# Hops onto a clock later by over 2 ps, the ones that can need a hold buffer
proc later_hops { chains arrival_of } {
  set count 0
  foreach flops $chains {
    set previous ""
    foreach flop $flops {
      set arrival [dict get $arrival_of [$flop getName]]
      if { $previous ne "" && $arrival > $previous + 2.0 } {
        incr count
      }
      set previous $arrival
    }
  }
  return $count
}

set lengths [lmap ordered $new_chains { llength $ordered }]
puts "scan_restitch: chain lengths $lengths, leaf changes [leaf_changes $old_chains] before and [leaf_changes $new_chains] after, $removed buffers removed"
puts "scan_restitch: hops onto a later clock [later_hops $old_chains $arrival_of] before and [later_hops $new_chains $arrival_of] after"
