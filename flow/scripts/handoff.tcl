# Hand-off views of the routed block, one step per session

set step $::env(STEP)
if { $step ni {physical sdc model} } {
  error "unknown step $step"
}
set platform $::env(PLATFORM_DIR)
set sdc_dir $::env(PROJECT_DIR)/flow/sdc
set output $::env(OUTPUT_DIR)
set work $::env(WORK_DIR)
set corner [expr { $step eq "model" ? $::env(CORNER) : "slow" }]
source $::env(PROJECT_DIR)/flow/scripts/handoff_corner.tcl

# Netlists, abstract and parasitics
if { $step eq "physical" } {
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] ni {POWER GROUND} } {
          incr signal_pins
        }
      }
      if { !$signal_pins || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} } {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $output/auriga_cep.v
  write_verilog -include_pwr_gnd $output/auriga_cep_physical.v

  # The occupied layers are blocked only over the bounding box of the
  # shapes, which leaves a strip along the north edge of the die open, so
  # every obstruction is widened to the die.
  set lef $output/auriga_cep.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set die [$block getDieArea]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set die_rect "RECT [expr { [$die xMin] / double($dbu) }] [expr { [$die yMin] / double($dbu) }]"
  append die_rect " [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }] ;"
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set obstruction_start [string first "\n  OBS\n" $text]
  if { $obstruction_start < 0 } {
    error "no obstructions in $lef"
  }
  set obstructions [string range $text $obstruction_start end]
  regsub -all {RECT +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ +;} $obstructions $die_rect obstructions
  set channel [open $lef w]
  puts -nonewline $channel "[string range $text 0 [expr { $obstruction_start - 1 }]]$obstructions"
  close $channel

  # Die and macro outlines for the drop maps
  set channel [open $work/outlines.tsv w]
  puts $channel [join [list die - [expr { [$die xMin] / double($dbu) }] [expr { [$die yMin] / double($dbu) }] \
    [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]] "\t"]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      puts $channel [join [list [$inst getName] [[$inst getMaster] getName] \
        [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
        [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]] "\t"]
    }
  }
  close $channel

  # The extraction rules hold a single, nominal RC corner, so every corner's
  # SPEF is the same extraction and only the cell views differ.
  # OpenRCX leaves a capacitance summary in the working folder.
  # The kit's resistances replace the fitted table in the database's
  # technology, where OpenRCX reads them.
  cd $work
  source $platform/setRC.tcl
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $output/auriga_cep_slow.spef
  write_spef $spef
  file copy -force $spef $output/auriga_cep_typical.spef
  file copy -force $spef $output/auriga_cep_fast.spef
  exit
}

read_spef $output/auriga_cep_$corner.spef

# Mode constraints, flattened
# The port budgets are set against the mean clock arrival, which is measured
# at the slow corner with the propagated tree. Every warning stops the step,
# since a constraint that matches nothing would go out unnoticed.
if { $step eq "sdc" } {
  set mode $::env(MODE)
  set ::clock_tree_built 1
  foreach sdc [list $sdc_dir/$mode.sdc $sdc_dir/auriga_cep.sdc] {
    tee -quiet -variable sdc_log "read_sdc $sdc"
    if { [regexp -line {^.*(WARNING|ERROR).*$} $sdc_log line] } {
      error "[file tail $sdc]: $line"
    }
  }
  set_propagated_clock [all_clocks]
  set flat_sdc $work/auriga_cep_$mode.sdc
  write_sdc -no_timestamp -digits 3 $flat_sdc

  # write_sdc gives no units, and the values are in ps and fF
  set channel [open $flat_sdc]
  set text [read $channel]
  close $channel
  if { [regexp -line {^\s*source\s.*$} $text line] } {
    error "$flat_sdc reads another file: $line"
  }
  set channel [open $output/auriga_cep_$mode.sdc w]
  puts $channel "# auriga_cep, $mode mode"
  puts $channel "set_units -time ps -capacitance fF"
  puts -nonewline $channel $text
  close $channel
  exit
}

# Timing model of a mode
# The model counts an input's driving cell into every arc from it, the clock
# port's into every arc of the block, so the mode's SDC is read without its
# set_driving_cell lines. Port delays, loads and derates are set aside by
# write_timing_model itself.
set mode $::env(MODE)
set source [open $output/auriga_cep_$mode.sdc]
set undriven_sdc $work/auriga_cep_${mode}_${corner}_undriven.sdc
set sink [open $undriven_sdc w]
foreach line [split [read $source] "\n"] {
  if { ![string match "set_driving_cell *" $line] } {
    puts $sink $line
  }
}
close $source
close $sink
read_mode_sdc $undriven_sdc $mode
write_timing_model -library_name auriga_cep_${mode}_$corner -cell_name auriga_cep \
  $output/auriga_cep_${mode}_$corner.lib
