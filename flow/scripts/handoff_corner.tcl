# Cell views of one corner and the routed database, for a hand-off session

set corners {slow SS typical TT fast FF}
if { ![dict exists $corners $corner] } {
  error "unknown corner $corner"
}

# The SRAM macros have typical views only, so their timing in the slow and
# fast views is an estimate.
source $platform/liberty_suppressions.tcl
set process [dict get $corners $corner]
foreach flavour {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib*]]
    read_liberty [lindex $files 0]
  }
}
foreach name {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$name.lib
}
read_db $::env(ODB)
set block [ord::get_db_block]

# Flattened mode constraints
# Every warning stops the session, since a constraint that matches nothing
# would go unnoticed. OpenSTA passes no clock edge through an ICG whose SE
# pin is held at 1, so in shift every register behind a clock gate would be
# left unclocked. The gates' SE pins are therefore set to 0 after the shift
# constraints, which lets the clock through as the open gate does on silicon.
proc read_mode_sdc { path mode } {
  tee -quiet -variable sdc_log "read_sdc $path"
  if { [regexp -line {^.*(WARNING|ERROR).*$} $sdc_log line] } {
    error "[file tail $path]: $line"
  }
  if { $mode eq "shift" } {
    suppress_message STA 1521
    set gate_enables [get_pins -of_objects [get_cells -filter "ref_name=~ICG*"] -filter "name==SE"]
    if { [llength $gate_enables] == 0 } {
      error "no clock gate found for the shift clocks"
    }
    set_case_analysis 0 $gate_enables
    return [llength $gate_enables]
  }
  return 0
}
