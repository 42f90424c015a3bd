# Scan chains of a database, traced from scan_in to scan_out

read_db $::env(ODB)
set block [ord::get_db_block]
set chain_count 8

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# scan_en and its buffers
set scan_enable_nets {}
set nets [list [[$block findBTerm scan_en] getNet]]
while { [llength $nets] } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if { $net eq "NULL" || [lsearch -exact $scan_enable_nets $net] >= 0 } {
    continue
  }
  lappend scan_enable_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      lappend nets [output_net $inst]
    }
  }
}

# Next scan elements behind a net
# Buffers and inverters are followed, and so is an AND whose other input is
# scan_en, which is open in shift. Functional output ports are passed over.
# Each result is {kind object inversions}, with kind flop or port.
proc scan_loads { start } {
  global scan_enable_nets
  set found {}
  set queue [list [list $start 0 0]]
  while { [llength $queue] } {
    lassign [lindex $queue 0] net inversions depth
    set queue [lrange $queue 1 end]
    if { $net eq "NULL" || $depth > 16 } {
      continue
    }
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [string match SDFH* $master] } {
        if { $pin eq "SI" } {
          lappend found [list flop $inst $inversions]
        }
      } elseif { [regexp {^(BUF|HB)} $master] } {
        lappend queue [list [output_net $inst] $inversions [expr { $depth + 1 }]]
      } elseif { [regexp {^INV} $master] } {
        lappend queue [list [output_net $inst] [expr { $inversions + 1 }] [expr { $depth + 1 }]]
      } elseif { [regexp {^AND2} $master] } {
        foreach other [$inst getITerms] {
          if { [$other isInputSignal] && $other ne $iterm && [lsearch -exact $scan_enable_nets [$other getNet]] >= 0 } {
            lappend queue [list [output_net $inst] $inversions [expr { $depth + 1 }]]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}

# Walk each chain
set report [open $::env(CHAINS) w]
set on_chain [dict create]
set total 0
set failed 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if { $scan_in eq "NULL" || [$scan_in getNet] eq "NULL" } {
    puts "chain $chain: scan_in\[$chain\] missing or unconnected"
    incr failed
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set inversions 0
  set where "scan_in\[$chain\]"
  set end ""
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      set names [lmap load $loads { expr { [lindex $load 0] eq "flop" ? [[lindex $load 1] getName] : [lindex $load 1] } }]
      puts "chain $chain: [llength $loads] scan loads after $where ($names)"
      break
    }
    lassign [lindex $loads 0] kind object hop_inversions
    incr inversions $hop_inversions
    if { $kind eq "port" } {
      set end $object
      break
    }
    set name [$object getName]
    if { [dict exists $on_chain $name] } {
      puts "chain $chain: $name reached again after $where"
      break
    }
    dict set on_chain $name $chain
    incr length
    incr inversions
    set where $name
    set net [[$object findITerm QN] getNet]
  }
  if { $end ne "scan_out\[$chain\]" } {
    if { $end ne "" } {
      puts "chain $chain: ends at $end after $length flops"
    }
    incr failed
    continue
  }
  puts "chain $chain: $length flops, $inversions inversions"
  puts $report "chain $chain length $length inversions $inversions"
  incr total $length
}
close $report

if { $total != $scan_flops } {
  puts "[expr { $scan_flops - $total }] of $scan_flops scan flops are on no complete chain"
  incr failed
}
if { $failed } {
  error "scan chain trace failed"
}
puts "Scan chains: $total of $scan_flops scan flops on $chain_count chains"
