# Bad placement for the placement checks: the data key SRAM moved onto the
# tweak key SRAM, and one tap cell taken off VDD
#
# openroad -no_init -exit tests/cases/place_checks_bad.tcl with ODB (a good
# placed database) and BAD_ODB set.

read_db $::env(ODB)
set block [ord::get_db_block]

set data_key "NULL"
set tweak_key "NULL"
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match *u_key_data* [$inst getName]] } {
    set data_key $inst
  }
  if { [[$inst getMaster] isBlock] && [string match *u_key_tweak* [$inst getName]] } {
    set tweak_key $inst
  }
}
set box [$tweak_key getBBox]
$data_key setPlacementStatus PLACED
$data_key setLocation [expr { [$box xMin] + 1000 }] [$box yMin]
$data_key setPlacementStatus LOCKED

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_WELLTAP" } {
    [$inst findITerm VDD] disconnect
    break
  }
}

write_db $::env(BAD_ODB)
