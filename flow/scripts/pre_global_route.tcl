# Global-route setup margin (PRE_GLOBAL_ROUTE_TCL)
# The routed, extracted WNS must land within 20 ps of the figure at global
# route. Repair here aims above zero by the offset that the RC correlation
# measured between the two in release-3 (+14.5 ps at global route against
# 0.0 ps extracted), rounded up to 15 ps; release 1.0 and 1.1 ran 10 ps.
set ::env(SETUP_SLACK_MARGIN) 15
estimate_parasitics -placement

# Launch flops of near-critical paths
# A weak scan flop that drives a long net with a slow edge reads much worse
# routed than estimated, since most of that net's capacitance is coupling
# that the per-layer table does not follow (RC correlation, release-1: 46
# of the worst path's 61 ps lay on such a net). Before global routing, each
# SDFHx1 whose output has less than launch_band ps of setup slack and an
# edge slower than launch_slew ps, with placement parasitics, becomes SDFHx2
# of the same threshold voltage, and detailed placement legalizes the wider
# cells. The band is wider than the margin after the tree (70 ps), so it
# takes the flops that global routing will read near zero. The swap runs
# here, before global routing, because a cell swapped between the
# global-route estimate and the repair after it stops that repair with
# EST-0104 (inconsistent parasitics state).
set launch_band 150.0
set launch_slew 100.0
set band [sta::time_sta_ui [expr { $launch_band * 1e-12 }]]
set slew_limit [sta::time_sta_ui [expr { $launch_slew * 1e-12 }]]
set swapped 0
foreach inst [get_cells -hierarchical *] {
  if { ![regexp {^SDFHx1_ASAP7_75t_(\w+)$} [get_property $inst ref_name] -> flavour] } {
    continue
  }
  set pin [get_pins -of_objects $inst -filter "direction == output"]
  set slack [get_property $pin slack_max]
  set slew [get_property $pin slew_max]
  if { $slack eq "INF" || $slack >= $band || $slew <= $slew_limit } {
    continue
  }
  replace_cell $inst SDFHx2_ASAP7_75t_$flavour
  puts [format "launch flop: %s slack %.1f slew %.1f -> SDFHx2_ASAP7_75t_%s" \
    [get_full_name $inst] $slack $slew $flavour]
  incr swapped
}
puts "launch flops: $swapped SDFHx1 to SDFHx2 (slack below $launch_band ps, edge above $launch_slew ps)"
if { $swapped > 0 } {
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}

# Repeaters on long near-critical nets
# A weak driver at the end of a long wire reads much slower routed than
# estimated as well: the far load's edge, not the driver, takes the delay
# (release-4: BUFx3 place8363 over a 122 um net, its AOI21 load 112.8 ps
# extracted against 72.7 ps at global route, which set the RC correlation's
# WNS figure at 20.3 ps). On release-4's databases, among the nets whose
# driver had less than 120 ps of setup slack, the slowest load edge of
# those with one or two loads and pins more than 80 um apart came out a
# median 32.0 ps (up to 87.8 ps) slower extracted than estimated at global
# route, against -0.3 ps for those under 40 um (19 and 5,894 nets).
# Each signal net inside the block with at most long_fanout loads, whose
# driver has less than launch_band ps of setup slack and whose pins span
# more than long_span um, gets one buffer half way between the driver and
# its loads' centre, so that each wire is half as long. Nets with more
# loads are left alone: on release-4's tree database, buffering them at
# that point put near loads behind the far wire and took the placement WNS
# from +47.8 to -25.2 ps; with two loads at most, 15 nets were buffered and
# the WNS stayed +47.8 ps. Nets on ports keep their wires, since the pin
# plan times them. The buffers go in after the swapped flops are legalized
# and estimated again, since a buffer inserted on top of a swap stops with
# EST-0104.
set long_span 80.0
set long_fanout 2
set long_buffer BUFx4f_ASAP7_75t_L
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set long_nets {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { $driver eq "" || [llength $loads] == 0 || [llength $loads] > $long_fanout
       || [[[$driver getInst] getMaster] isBlock] } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [concat [list $driver] $loads] {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      set xs {}
      break
    }
    lappend xs $x
    lappend ys $y
  }
  if { [llength $xs] == 0 } {
    continue
  }
  set span [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
  if { $span <= $long_span } {
    continue
  }
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set slack [get_property $pin slack_max]
  if { $slack eq "INF" || $slack >= $band } {
    continue
  }
  set load_x [expr { [tcl::mathop::+ {*}[lrange $xs 1 end]] / double([llength $loads]) }]
  set load_y [expr { [tcl::mathop::+ {*}[lrange $ys 1 end]] / double([llength $loads]) }]
  set x [expr { ([lindex $xs 0] + $load_x) / 2.0 / $dbu }]
  set y [expr { ([lindex $ys 0] + $load_y) / 2.0 / $dbu }]
  lappend long_nets [list [$net getName] $span $slack $x $y [llength $loads] [[[$driver getInst] getMaster] getName]]
}
set repeaters 0
foreach entry $long_nets {
  lassign $entry name span slack x y fanout master
  insert_buffer -buffer_cell $long_buffer -net [get_nets $name] -location [list $x $y] \
    -buffer_name long_repeater_$repeaters
  puts [format "long net: %s %.1f um, %d loads, driver %s slack %.1f ps -> %s at (%.1f, %.1f)" \
    $name $span $fanout $master $slack $long_buffer $x $y]
  incr repeaters
}
puts "long nets: $repeaters repeaters (slack below $launch_band ps, span above $long_span um)"

if { $repeaters > 0 } {
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}
