# Setup ECO without rerouting: cells on the worst setup paths of the routed
# database become their SLVT variants, judged on its extraction at the slow
# and fast corners
#
# openroad -no_init -exit flow/scripts/eco_vt.tcl with ODB, SPEF (the
# database's extraction), OUTPUT_ODB, REPORT, PLATFORM_DIR, PLATFORM_OUT and
# FLOW_DIR set. SETUP_MARGIN (ps, default 3) is the setup slack aimed at.
#
# An ASAP7 cell and its SLVT variant share outline and pins, so no wire
# moves and the extraction stays valid: the database is written without
# routing, with the SPEF beside it. A swap is kept only if it raises the
# slack of the worst setup endpoint and leaves the worst hold slack no lower
# than it was before the pass. The data path's cells are tried all at once, then one at
# a time; clock cells and registers keep their Vt. The pass ends when setup meets
# the margin or no swap helps; the figures after it go to REPORT in the
# form of eco.tcl's.

set platform $::env(PLATFORM_DIR)
set margin [expr { [info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 3.0 }]

proc read_list { path } {
  set names {}
  foreach line [split [read [open $path]] "\n"] {
    if { $line ne "" && ![string match #* $line] } {
      lappend names $line
    }
  }
  return $names
}

proc report_state { label } {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set line [format "%s: %d slew and %d capacitance violations, setup WNS %.1f ps, hold WNS %.1f ps" \
    $label $slew $cap $setup $hold]
  puts "eco_vt: $line"
  lappend ::report_lines $line
}

source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach flavour {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty -corner slow [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]] 0]
    read_liberty -corner fast [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_FF_nldm_*.lib*]] 0]
  }
}
foreach name {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
  read_liberty -corner slow $platform/lib/NLDM/$name.lib
  read_liberty -corner fast $platform/lib/NLDM/$name.lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/sdc/flow.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set dont_use [read_list $::env(PLATFORM_OUT)/dont_use.txt]

set ::report_lines {}
report_state "before"
set hold_floor [sta::worst_slack_cmd min]

# The SLVT master of a combinational LVT or RVT cell, or of a clock gate,
# or NULL. Clock gates are barred from placement and repair, which must not
# add them, but the one that synthesis put in may change its Vt here, as
# the clock pass changes clock buffers.
proc slvt_master { inst } {
  global db dont_use
  set master [$inst getMaster]
  if { ![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base] } {
    return NULL
  }
  set target ${base}_ASAP7_75t_SL
  if { [string match ICG* $base] } {
    return [$db findMaster $target]
  }
  if { [$master isSequential] || [lsearch -exact $dont_use $target] >= 0 } {
    return NULL
  }
  return [$db findMaster $target]
}

# Driving cells of the worst setup path that can still become SLVT
proc path_candidates { path_end } {
  global block
  set insts {}
  set path [$path_end path]
  set pins [lreverse [$path pins]]
  set first [lsearch -exact $pins [[$path start_path] pin]]
  foreach pin [lrange $pins [expr { max($first, 0) }] end] {
    if { [get_property $pin direction] ne "output" } {
      # A clock gate's enable ends the path: the gate itself is a candidate
      if { $pin eq [$path_end pin] } {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if { $inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]] \
          && [slvt_master $inst] ne "NULL" } {
          lappend insts $inst
        }
      }
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if { $inst ne "NULL" && [slvt_master $inst] ne "NULL" } {
      lappend insts $inst
    }
  }
  return [lsort -unique $insts]
}

proc endpoint_slack { endpoint } {
  set path_end [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay max] 0]
  return [$path_end slack]
}

# A swap is kept if it raises the slack of the endpoint that it was made
# for and keeps hold. A clock gate made faster can leave its registers
# worse; they are the next rounds' paths.
proc accepted { endpoint setup_before } {
  global hold_floor
  return [expr { [endpoint_slack $endpoint] > $setup_before + 1e-14 \
    && [sta::worst_slack_cmd min] >= $hold_floor - 1e-14 }]
}

proc swap_all { insts } {
  set undo {}
  foreach inst $insts {
    lappend undo [list $inst [$inst getMaster]]
    replace_cell [$inst getName] [[slvt_master $inst] getName]
  }
  return $undo
}

proc revert { undo } {
  foreach entry $undo {
    lassign $entry inst master
    replace_cell [$inst getName] [$master getName]
  }
}

set swapped 0
set rounds 0
while { [sta::worst_slack_cmd max] * 1e12 < $margin && $rounds < 200 } {
  incr rounds
  set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set setup_before [$path_end slack]
  set candidates [path_candidates $path_end]
  # The path objects do not survive a swap, so only names are kept
  set endpoint [get_full_name [$path_end pin]]
  if { [llength $candidates] == 0 } {
    puts "eco_vt: no cell left to swap on the path to $endpoint"
    break
  }
  # Every candidate of the path at once, else one at a time
  set undo [swap_all $candidates]
  if { [accepted $endpoint $setup_before] } {
    incr swapped [llength $candidates]
    puts "eco_vt: [llength $candidates] cells on the path to $endpoint, setup [format %.1f [expr { [sta::worst_slack_cmd max] * 1e12 }]] ps"
    continue
  }
  revert $undo
  set gained 0
  foreach inst $candidates {
    set one [swap_all [list $inst]]
    if { [accepted $endpoint $setup_before] } {
      incr swapped
      set gained 1
      puts "eco_vt: [$inst getName] to SLVT, setup [format %.1f [expr { [sta::worst_slack_cmd max] * 1e12 }]] ps"
      break
    }
    revert $one
  }
  if { !$gained } {
    puts "eco_vt: no swap on the path to $endpoint raises setup within the hold floor"
    break
  }
}

lappend ::report_lines "cells to SLVT: $swapped"
report_state "after"
write_db $::env(OUTPUT_ODB)
file copy -force $::env(SPEF) [file rootname $::env(OUTPUT_ODB)].spef
set out [open $::env(REPORT) w]
puts $out [join $::report_lines "\n"]
close $out
