# Global-route estimate against OpenRCX extraction on the worst setup paths
#
# openroad -no_init -exit flow/scripts/rc_correlation.tcl with ODB (routed),
# RC_TCL, RCX_RULES, SPEF, REPORT, PLATFORM_DIR and PROJECT_DIR set.
# EXTRACTED_SPEF, if set, is read instead of extracting again. PATH_COUNT
# defaults to 1000.
# A path's delay is its data arrival minus the launch clock edge, so the
# launch clock tree is part of it.

set platform $::env(PLATFORM_DIR)
set path_count [expr { [info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 1000 }]
set mean_limit 5.0
set spread_limit 10.0
set wns_limit 20.0
set failures {}
set lines {}

proc fail { message } {
  global failures
  lappend failures $message
}

proc ps { seconds } {
  return [format %.1f [expr { $seconds * 1e12 }]]
}

# Slow-corner views
source $platform/liberty_suppressions.tcl
foreach flavour {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]] 0]
  }
}
foreach name {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$name.lib
}
read_db $::env(ODB)
lappend lines "database: $::env(ODB)"
lappend lines "RC file: $::env(RC_TCL)"

# Extracted parasitics
if { [info exists ::env(EXTRACTED_SPEF)] } {
  set spef $::env(EXTRACTED_SPEF)
  lappend lines "extracted parasitics: read from $spef"
} else {
  set spef $::env(SPEF)
  # The flow writes the fitted table into the database's technology, where
  # OpenRCX reads resistance, so the kit's values go back first.
  source $platform/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  lappend lines "extracted parasitics: OpenRCX with $::env(RCX_RULES), written to $spef"
}
read_spef $spef

# Functional constraints
# The port budgets count from the mean clock arrival, which the SDC measures
# only once it is told the tree is built.
set ::env(FLOW_DIR) $::env(PROJECT_DIR)/flow
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/sdc/func.sdc
read_sdc $::env(PROJECT_DIR)/flow/sdc/auriga_cep.sdc
set_propagated_clock [all_clocks]

# Worst paths, extracted
set extracted_wns [sta::worst_slack_cmd max]
set ranked {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack] {
  lappend ranked [list [$path_end slack] $path_end]
}
set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr { $path_count - 1 }]]
if { [llength $ranked] < $path_count } {
  fail "only [llength $ranked] constrained setup paths, $path_count wanted"
}

# A path is kept as its launch pin, the data pins from the startpoint on with
# the startpoint's transition, and the endpoint with its transition. Pins are
# kept as objects, since names with bus brackets don't survive get_pins.
proc path_pins { path_end } {
  set path [$path_end path]
  set start [$path start_path]
  set pins [lreverse [$path pins]]
  set first [lsearch -exact $pins [$start pin]]
  set launch [lindex $pins [expr { $first > 0 ? $first - 1 : 0 }]]
  return [list $launch [$start edge] [lrange $pins $first end-1] [$path_end pin] [$path_end end_transition]]
}

proc path_names { pins } {
  lassign $pins launch start_edge data end end_edge
  set names {}
  foreach pin $data {
    lappend names [get_full_name $pin]
  }
  return [list [get_full_name $launch] $start_edge $names [get_full_name $end] $end_edge]
}

set paths {}
foreach entry $ranked {
  set path_end [lindex $entry 1]
  set start [[$path_end path] start_path]
  lappend paths [list [path_pins $path_end] [$path_end data_arrival_time] \
    [expr { [$path_end data_arrival_time] - [$start arrival] }] [$path_end slack]]
}

# Global-route parasitics with the fitted RC
# The routed database keeps the global-route guides, so the estimate uses
# the guides of the flow's own run instead of routing again.
source $::env(RC_TCL)
estimate_parasitics -global_routing
set estimated_wns [sta::worst_slack_cmd max]

# Same paths, estimated
# The ten worst paths into the endpoint usually hold the same path again. A
# query through every pin finds it otherwise, but takes about a second. A
# path still not found counts as a 100 % error and is listed.
proc edge_option { edge kind } {
  return [expr { $edge eq "^" ? "-rise_$kind" : "-fall_$kind" }]
}

set matched 0
set worst {}
set searched 0
set errors {}
set data_errors {}
set unmatched {}
set listing {}
set index 0
foreach entry $paths {
  lassign $entry pins extracted extracted_data slack
  lassign $pins launch start_edge data end end_edge
  set names [path_names $pins]
  set launch_name [lindex $names 0]
  set end_name [lindex $names 3]
  incr index
  set same 0
  foreach again [find_timing_paths -path_delay max [edge_option $end_edge to] $end \
      -group_path_count 10 -endpoint_path_count 10 -unique_paths_to_endpoint] {
    if { [path_names [path_pins $again]] eq $names } {
      set same 1
      break
    }
  }
  if { !$same } {
    incr searched
    set through [list [edge_option $start_edge through] [lindex $data 0]]
    foreach pin [lrange $data 1 end] {
      lappend through -through $pin
    }
    set found [find_timing_paths -path_delay max -from $launch {*}$through \
      [edge_option $end_edge to] $end -group_path_count 1 -endpoint_path_count 1]
    if { [llength $found] == 1 } {
      set again [lindex $found 0]
      set same [expr { [path_names [path_pins $again]] eq $names }]
    }
  }
  if { !$same } {
    lappend unmatched "$index $launch_name -> $end_name"
    lappend errors 100.0
    lappend data_errors 100.0
    lappend listing [format "%d,%s,%s,%.2f,,100,%.2f" $index $launch_name $end_name [ps $extracted] [ps $slack]]
    continue
  }
  incr matched
  set estimated [$again data_arrival_time]
  set estimated_data [expr { $estimated - [[[$again path] start_path] arrival] }]
  set error [expr { 100.0 * abs($estimated - $extracted) / $extracted }]
  lappend errors $error
  lappend worst [list $error $index $launch_name $end_name [ps $extracted] [ps $estimated]]
  if { $extracted_data > 0 } {
    lappend data_errors [expr { 100.0 * abs($estimated_data - $extracted_data) / $extracted_data }]
  }
  lappend listing [format "%d,%s,%s,%.2f,%.2f,%.3f,%.2f" $index $launch_name $end_name \
    [ps $extracted] [ps $estimated] $error [ps $slack]]
}

# Figures
proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

proc percentile { values fraction } {
  set sorted [lsort -real $values]
  set rank [expr { int(ceil($fraction * [llength $sorted])) - 1 }]
  return [lindex $sorted [expr { max($rank, 0) }]]
}

proc verdict { value limit } {
  return [expr { $value <= $limit ? "pass" : "FAIL" }]
}

lappend lines "paths: [llength $paths] worst setup paths at the slow corner, func mode, one per endpoint"
lappend lines "matched on the estimate: $matched ($searched by a query through every pin), unmatched: [llength $unmatched]"
foreach item $unmatched {
  lappend lines "  unmatched, counted as 100 %: $item"
}
if { $matched == 0 } {
  fail "no path could be compared"
} else {
  set mean_error [mean $errors]
  set high_error [percentile $errors 0.95]
  lappend lines [format "mean |est-ext|/ext: %.2f %% (limit %.0f %%) %s" \
    $mean_error $mean_limit [verdict $mean_error $mean_limit]]
  lappend lines [format "95th percentile: %.2f %% (limit %.0f %%) %s" \
    $high_error $spread_limit [verdict $high_error $spread_limit]]
  lappend lines [format "data path from the startpoint alone: mean %.2f %%, 95th percentile %.2f %%" \
    [mean $data_errors] [percentile $data_errors 0.95]]
  lappend lines "largest errors (rank, launch, endpoint, extracted and estimated ps):"
  foreach item [lrange [lsort -real -decreasing -index 0 $worst] 0 4] {
    lassign $item error index launch_name end_name extracted estimated
    lappend lines [format "  %.2f %%  %d %s -> %s  %s %s" $error $index $launch_name $end_name $extracted $estimated]
  }
  if { $mean_error > $mean_limit } {
    fail "mean error [format %.2f $mean_error] % over $mean_limit %"
  }
  if { $high_error > $spread_limit } {
    fail "95th percentile error [format %.2f $high_error] % over $spread_limit %"
  }
}
set wns_gap [expr { abs($estimated_wns - $extracted_wns) * 1e12 }]
lappend lines [format "WNS estimated at global route: %s ps, extracted: %s ps, difference %.1f ps (limit %.0f ps) %s" \
  [ps $estimated_wns] [ps $extracted_wns] $wns_gap $wns_limit [verdict $wns_gap $wns_limit]]
if { $wns_gap > $wns_limit } {
  fail "WNS difference [format %.1f $wns_gap] ps over $wns_limit ps"
}

# Report
set channel [open [file rootname $::env(REPORT)].csv w]
puts $channel "rank,launch,endpoint,extracted_ps,estimated_ps,error_percent,extracted_slack_ps"
puts $channel [join $listing "\n"]
close $channel
set channel [open $::env(REPORT) w]
puts $channel [join $lines "\n"]
foreach failure $failures {
  puts $channel "FAIL $failure"
}
puts $channel [expr { [llength $failures] ? "RC correlation FAILED" : "RC correlation passed" }]
close $channel
puts [join $lines "\n"]
if { [llength $failures] } {
  puts "RC correlation FAILED, [llength $failures] failures, see $::env(REPORT)"
  exit 1
}
