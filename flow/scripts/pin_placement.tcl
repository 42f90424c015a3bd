# Pin sides of auriga_cep (PRE_IO_PLACEMENT_TCL)
#
# Data flows west to east: the compressor abuts the west edge, the storage
# fabric port lies to the east, and the tester's scan pins go south.

set west_ports [get_ports {s_axis_* core_clk core_rst_n}]
set east_ports [get_ports {m_axis_* fab_clk fab_rst_n}]
set south_ports [get_ports {scan_*}]

set signal_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    incr signal_ports
  }
}
set placed [concat $west_ports $east_ports $south_ports]
if { [llength $placed] != $signal_ports } {
  error "[expr { $signal_ports - [llength $placed] }] ports have no side"
}

set_io_pin_constraint -region left:* -pin_names [lmap port $west_ports { get_name $port }]
set_io_pin_constraint -region right:* -pin_names [lmap port $east_ports { get_name $port }]
set_io_pin_constraint -region bottom:* -pin_names [lmap port $south_ports { get_name $port }]
