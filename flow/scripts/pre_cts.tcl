# Clock tree plan, before the tree is built (PRE_CTS_TCL)

# Clock wire RC
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M5 and above (19 ohm/um), so the builder sized its buffers for a wire three
# times too slow.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The builder puts every SRAM clock pin on one macro tree together with the
# clock gates, balanced against neither. The pins are disconnected here and
# hung on an early branch of the register tree in post_cts.tcl.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { $pin ni {clk wclk rclk} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      error "[$inst getName]/$pin has no clock net"
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
