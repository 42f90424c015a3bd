# Per-layer RC fitted to OpenRCX extraction of the routed block
#
# openroad -no_init -exit flow/scripts/rc_fit.tcl with ODB (routed), RCX_RULES,
# STOCK_RC (the platform's setRC.tcl), RC_TCL (the file to write), SPEF, WORK
# (a folder for the tables and the report) and PROJECT_DIR set. BASIS is
# global (default) or routed, the lengths that the written fit multiplies.
# SCALE multiplies every written value (default 1).

set work $::env(WORK)
file mkdir $work
read_db $::env(ODB)
set block [ord::get_db_block]

# Extraction with the kit's resistances
# The flow writes the fitted table into the database's technology, where
# OpenRCX reads resistance, so the platform's table goes back first.
read_liberty [file dirname $::env(STOCK_RC)]/lib/NLDM/fakeram_256x128.lib
source $::env(STOCK_RC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)

# Signal and clock nets with routing
set nets {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL" } {
    continue
  }
  lappend nets $net
}
if { [llength $nets] == 0 } {
  error "$::env(ODB) holds no routed signal net"
}

# Routed and global-route length per layer
# The global-route lengths come from the guides kept in the database, which
# grt::have_routes loads.
if { ![grt::have_routes] } {
  error "$::env(ODB) keeps no global-route guides"
}
tee -quiet -file $work/wire_length.log [list report_wire_length -net [get_nets *] \
  -detailed_route -global_route -verbose -file $work/wire_length.csv]

# Via cuts per cut layer
proc via_cuts { via } {
  set cuts {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if { $layer ne "NULL" && [$layer getType] eq "CUT" } {
      dict incr cuts [$layer getName]
    }
  }
  return $cuts
}

set cut_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if { [$layer getType] eq "CUT" } {
    lappend cut_layers [$layer getName]
  }
}
set via_op $odb::dbWireDecoder_VIA
set tech_via_op $odb::dbWireDecoder_TECH_VIA
set end_op $odb::dbWireDecoder_END_DECODE
set known_vias [dict create]
set decoder [odb::dbWireDecoder]

# Extracted totals
set channel [open $work/net_rc.csv w]
puts $channel "net,type,capacitance_ff,resistance_ohm,[join $cut_layers ,]"
foreach net $nets {
  set counts [dict create]
  $decoder begin [$net getWire]
  for { set op [$decoder next] } { $op != $end_op } { set op [$decoder next] } {
    if { $op == $tech_via_op } {
      set via [$decoder getTechVia]
    } elseif { $op == $via_op } {
      set via [$decoder getVia]
    } else {
      continue
    }
    set name [$via getName]
    if { ![dict exists $known_vias $name] } {
      dict set known_vias $name [via_cuts $via]
    }
    dict for {layer count} [dict get $known_vias $name] {
      dict incr counts $layer $count
    }
  }
  set capacitance [expr { [$net getTotalCapacitance] + [$net getTotalCouplingCap] }]
  set row [list [$net getName] [$net getSigType] $capacitance [$net getTotalResistance]]
  foreach layer $cut_layers {
    lappend row [expr { [dict exists $counts $layer] ? [dict get $counts $layer] : 0 }]
  }
  puts $channel [join $row ,]
}
close $channel

# Fit and generated RC file
set database [string map [list $::env(PROJECT_DIR)/ ""] $::env(ODB)]
set basis [expr { [info exists ::env(BASIS)] ? $::env(BASIS) : "global" }]
set scale [expr { [info exists ::env(SCALE)] ? $::env(SCALE) : 1.0 }]
exec python3 $::env(PROJECT_DIR)/flow/scripts/rc_fit.py \
  --nets $work/net_rc.csv --lengths $work/wire_length.csv --stock $::env(STOCK_RC) --scale $scale \
  --database $database --rules [file tail $::env(RCX_RULES)] --command "make rc-fit" \
  --basis $basis --output $::env(RC_TCL) --report $work/rc_fit.rpt >@ stdout 2>@ stderr
