# Stronger launch flops on the worst extracted setup paths, for the RC
# correlation probe
#
# openroad -no_init -exit flow/scripts/rc_probe.tcl with ODB (routed), SPEF
# (its extraction), BAND (ps), SIZE, OUTPUT_ODB, PLATFORM_DIR and PROJECT_DIR
# set. Each SDFHx1 that launches a func setup path within BAND of the
# extracted WNS at SS becomes SDFHx<SIZE> of the same flavour in place. The
# cells are neither legalized nor rerouted, so the result serves timing only.

set platform $::env(PLATFORM_DIR)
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
read_spef $::env(SPEF)

# Functional constraints
set ::env(FLOW_DIR) $::env(PROJECT_DIR)/flow
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/sdc/func.sdc
read_sdc $::env(PROJECT_DIR)/flow/sdc/auriga_cep.sdc
set_propagated_clock [all_clocks]

# Launch flops near the WNS
set wns [sta::worst_slack_cmd max]
set limit [expr { $wns + $::env(BAND) * 1e-12 }]
set swapped {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -sort_by_slack] {
  if { [$path_end slack] > $limit } {
    continue
  }
  set inst [get_cells -of_objects [[[$path_end path] start_path] pin]]
  set name [get_full_name $inst]
  if { [regexp {^SDFHx1_ASAP7_75t_(\w+)$} [get_property $inst ref_name] -> flavour]
       && [lsearch -exact $swapped $name] < 0 } {
    replace_cell $inst SDFHx$::env(SIZE)_ASAP7_75t_$flavour
    lappend swapped $name
  }
}
puts "rc_probe: extracted WNS [format %.1f [expr { $wns * 1e12 }]] ps,\
  [llength $swapped] flops swapped to SDFHx$::env(SIZE)"
foreach name $swapped {
  puts "  $name"
}
if { [llength $swapped] == 0 } {
  error "rc_probe: no SDFHx1 launches a path within $::env(BAND) ps of the WNS"
}
write_db $::env(OUTPUT_ODB)
