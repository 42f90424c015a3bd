# Hold buffers of a database, sorted by what their chains feed
#
# openroad -no_init -exit flow/scripts/hold_loads.tcl with ODB set

read_db $::env(ODB)
set block [ord::get_db_block]

proc chain_loads { inst } {
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { [string match hold* [$load getName]] } {
      lappend loads {*}[chain_loads $load]
    } elseif { [[$load getMaster] isBlock] } {
      lappend loads SRAM
    } elseif { [[$iterm getMTerm] getName] eq "SI" } {
      lappend loads scan
    } else {
      lappend loads logic
    }
  }
  return [lsort -unique $loads]
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if { ![string match hold* [$inst getName]] } {
    continue
  }
  incr total
  dict incr counts [join [chain_loads $inst] " and "]
}
puts "hold buffers: $total"
dict for {loads count} $counts {
  puts "  feeding $loads: $count"
}
