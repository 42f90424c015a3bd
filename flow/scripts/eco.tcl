# ECO on the routed database: slew, capacitance and timing repair with
# extracted parasitics at the slow and fast corners, then incremental routing
#
# openroad -no_init -exit flow/scripts/eco.tcl with ODB, SPEF (extract.tcl's),
# OUTPUT_ODB,
# REPORT, PLATFORM_DIR, PLATFORM_OUT and FLOW_DIR set; CLOCK_ECO=1 also
# makes it the clock pass (eco_clock.tcl, no other repair). A timing pass
# ends after global routing and writes OUTPUT_ODB's root with _grt.odb;
# eco_route.sh routes it and writes OUTPUT_ODB.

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
  puts "eco: $line"
  lappend ::report_lines $line
}

# Views of both corners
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
source $::env(FLOW_DIR)/rc/auriga_cep_rc.tcl
set_dont_use [read_list $::env(PLATFORM_OUT)/dont_use.txt]

# Extracted parasitics of the routed database, for both corners
# Extraction in this session would drop the router's patches before the
# incremental route, so extract.tcl writes the SPEF in a session of its own,
# with the kit's resistances.
read_spef $::env(SPEF)
set ::report_lines {}
report_state "before"

# Clock pass (CLOCK_ECO=1, the first pass): the clock gate branches are
# balanced again on this extraction (eco_clock.tcl) by swapping clock
# buffers to their SLVT variants, and nothing else is repaired, so that the
# timing passes after it see the final clock. The swapped cells keep their
# pins and outline, so no wire moves: the database is written without
# routing, and the extraction it was timed with stays valid.
if { [info exists ::env(CLOCK_ECO)] && $::env(CLOCK_ECO) } {
  source $::env(FLOW_DIR)/scripts/eco_clock.tcl
  source $platform/setRC.tcl
  write_db $::env(OUTPUT_ODB)
  file copy -force $::env(SPEF) [file rootname $::env(OUTPUT_ODB)].spef
  report_state "after"
  set out [open $::env(REPORT) w]
  puts $out [join $::report_lines "\n"]
  close $out
  exit 0
}

# Cells as they stand
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Parasitics for repair
# The nets that repair changes are judged on placement estimates with the
# fitted RC table, every other net keeps its extracted parasitics. Without a
# source set here repair falls back to wire load models (EST-0027), which the
# kit's libraries do not define, so it could not see what it changed. The
# source is set only after the fillers go: estimating first, then read_spef
# and remove_fillers, stopped repair with EST-0104 (inconsistent parasitics
# state).
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M4
source $platform/fastroute.tcl
remove_fillers
global_route -start_incremental
est::set_parasitics_src placement

# Slew and capacitance
# The flow's repair judged slew with global-route estimates and missed long
# nets at the fast corner (flow_n1d: 50 pins up to 358 ps against 320 ps).
# Repair here sees the extracted wires and keeps 10% of slew in hand.
repair_design -slew_margin 10 -cap_margin 10

# Loads still over the slew limit
# repair_design buffers a net on its own estimate of the wire, so an
# unchanged long net whose extracted far loads are a little slow is left as
# it is (release-8: net10236, 114 um, two loads at 327 ps). Those loads get a
# buffer of their own here, before routing.
source $::env(FLOW_DIR)/scripts/load_buffers.tcl
set load_nets [buffer_failing_loads [failing_loads] BUFx6f_ASAP7_75t_L eco_load_buffer]
lappend ::report_lines "load buffers: [llength $load_nets]"

# Setup and hold
repair_timing -setup -setup_margin 0

# A parent that times the block flat reads hold inside it 4 to 6 ps worse
# than the block alone, so sign-off aims at +8 ps at FF. The route after
# this pass takes every signal net's wires, and in release-10 it moved hold
# from the +12 ps repaired here to +6.7 ps at FF at sign-off, so hold is
# repaired to 16 ps.
repair_timing -hold -hold_margin 16
detailed_placement -max_displacement {80 60}
check_placement

# Nets whose pins were added, moved or resized lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] master location
    if { $master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] } {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]

# Figures before routing
# Every net that loses its wires is estimated again where its cells now
# stand. A miss here is not routed, because the route takes 40 minutes and
# cannot mend it.
foreach net $touched {
  set sta_net [get_nets -quiet [$net getName]]
  if { $sta_net eq "" } {
    error "eco: net [$net getName] is unknown to the timer"
  }
  est::estimate_parasitic_net $sta_net
}
report_state "estimated"
set estimated [lindex $::report_lines end]

foreach net $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
lappend ::report_lines "nets rerouted: [llength $touched]"
puts "eco: [llength $touched] nets to reroute"

set out [open $::env(REPORT) w]
puts $out [join $::report_lines "\n"]
close $out
if { ![regexp {^estimated: 0 slew and 0 capacitance violations, setup WNS [0-9.]+ ps, hold WNS [0-9.]+ ps$} $estimated] } {
  error "eco: misses left before routing, $estimated"
}

# Global routing of those nets. Detailed routing, fill and the figures after
# the pass follow in eco_route.tcl, run by eco_route.sh, which starts it
# again from this database if the router stops (DRT-1231).
global_route -end_incremental
write_db [file rootname $::env(OUTPUT_ODB)]_grt.odb
