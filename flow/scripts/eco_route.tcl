# Detailed routing of an ECO pass after its global routing, then fill, the
# database and the figures after the pass on a new extraction
#
# openroad -no_init -exit flow/scripts/eco_route.tcl with ODB (the pass's
# _grt.odb), OUTPUT_ODB, REPORT (appended to), RIP_PINS (a file of pins,
# one per line, whose nets lose their wires first; may be empty), RIP_ALL
# (1: every signal net loses its wires, the global route's guides stay),
# PLATFORM_DIR, PLATFORM_OUT and FLOW_DIR set. eco_route.sh runs it.

set platform $::env(PLATFORM_DIR)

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
  puts "eco_route: $line"
  lappend ::report_lines $line
}

# Views of both corners, as in eco.tcl, for the figures after the pass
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
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/sdc/flow.sdc
set_propagated_clock [all_clocks]
set ::report_lines {}
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M4
source $platform/fastroute.tcl

# The router makes a pin a term of a clip whenever a wire end of the pin's
# net lands on the pin inside that clip, and stops with DRT-1231 when none of
# the pin's access points lies in the same clip. On release-8's routed
# database the scan_en wire ends on the M2 strap of the SE pin of
# u_config.tweak_key_high[45] at x = 29.079 um, the clips of the third
# iteration begin at x = 29.070 um, and the pin's access points lie further
# west. Such stops came on every incremental route of this block's ECO, so
# eco_route.sh sets RIP_ALL: every signal net that has guides loses its
# wires and is routed again from them. A net with wires and no guides
# keeps its wires, and is counted.
set ripped {}
if { $::env(RIP_PINS) ne "" } {
  foreach name [read_list $::env(RIP_PINS)] {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr { $slash - 1 }]]]
    if { $slash < 1 || $inst eq "NULL" } {
      error "eco_route: pin $name names no instance"
    }
    set iterm [$inst findITerm [string range $name [expr { $slash + 1 }] end]]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      error "eco_route: pin $name names no connected pin"
    }
    lappend ripped [$iterm getNet]
  }
}
set unguided 0
if { $::env(RIP_ALL) } {
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [llength [$net getGuides]] > 0 } {
      lappend ripped $net
    } elseif { [$net getWire] ne "NULL" } {
      incr unguided
    }
  }
}
set ripped [lsort -unique $ripped]
foreach net $ripped {
  if { [llength [$net getGuides]] == 0 } {
    error "eco_route: net [$net getName] has no guides to route it again"
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
if { [llength $ripped] > 0 } {
  set line "nets rerouted from their guides: [llength $ripped] (every signal net: $::env(RIP_ALL); $unguided nets with wires and no guides kept theirs)"
  puts "eco_route: $line"
  lappend ::report_lines $line
}

detailed_route -output_drc [file rootname $::env(OUTPUT_ODB)]_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
lappend ::report_lines "detailed route violations: $violations"

# Fill and supplies
filler_placement [read_list $::env(PLATFORM_OUT)/fill_cells.txt]
global_connect
check_placement

# The fitted table that the pass sourced lives in the database's technology.
# The kit's resistances go back before writing, so that every extraction of
# the ECO database, this one included, sees the values that sign-off uses.
source $platform/setRC.tcl
write_db $::env(OUTPUT_ODB)

# Figures after the pass, on a new extraction once the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(OUTPUT_ODB)].spef
write_spef $spef
read_spef $spef
report_state "after"
set out [open $::env(REPORT) a]
puts $out [join $::report_lines "\n"]
close $out
if { $violations > 0 } {
  error "eco_route: $violations routing violations left"
}
