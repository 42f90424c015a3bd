# Copy of a database with one core_clk register clocked six buffers late, for clock-arrivals-bad

read_db $::env(ODB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set flop [lindex [lsort [lmap inst [$block getInsts] {
  expr { [string match SDFH* [[$inst getMaster] getName]] && [string match u_ingress* [$inst getName]] ? [$inst getName] : [continue] }
}]] 0]
set clock_pin [[$block findInst $flop] findITerm CLK]
set feed [$clock_pin getNet]
$clock_pin disconnect
lassign [[$block findInst $flop] getLocation] x y
for { set stage 0 } { $stage < 6 } { incr stage } {
  set inst [odb::dbInst_create $block $buffer late_clock_$stage]
  set net [odb::dbNet_create $block late_clock_net_$stage]
  [$inst findITerm A] connect $feed
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set feed $net
}
$clock_pin connect $feed
puts "clock of $flop delayed by six buffers"
write_db $::env(BAD_ODB)
