# Bad floorplan for check_floorplan: one mirrored buffer SRAM, one ingress pin
# moved to the east edge and one scan chain cut at a flop
#
# openroad -no_init -exit tests/cases/check_floorplan_bad.tcl with ODB (a good
# placed database) and BAD_ODB set.

read_db $::env(ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [regexp {(^|[./])u_stage0([./]|$)} [$inst getName]] } {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus LOCKED
  }
}

set die [$block getDieArea]
set bterm [$block findBTerm s_axis_tvalid]
foreach bpin [$bterm getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set bottom [$box yMin]
  set top [$box yMax]
  set width [expr { [$box xMax] - [$box xMin] }]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer [expr { [$die xMax] - $width }] $bottom [$die xMax] $top
}

foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    [$inst findITerm QN] disconnect
    break
  }
}

write_db $::env(BAD_ODB)
