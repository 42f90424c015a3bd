# Global-route setup margin (PRE_GLOBAL_ROUTE_TCL)
# The routed, extracted WNS must land within 20 ps of the WNS at global
# route. Repair here stops when every path reads the margin, so the margin
# sets the figure at global route whenever some path starts below it. The
# paths that read slowest in extraction lie above the margin, not at it:
# the worst extracted path of release-4, from the packer into the ingress
# registers, read +28.1 ps at global route, and the 25 paths under +20 ps
# at global route read 5.7 ps better extracted on the mean. A higher margin
# therefore raises the figure at global route and leaves the extracted WNS
# where it was: release-3 (10 ps) and release-4 (15 ps) lay 14.5 and 20.3 ps
# apart, each about the margin plus 5 ps. 5 ps keeps the paths that global
# routing reads below zero repaired with a little room, and the ECO
# repairs the rest with the extraction.
set ::env(SETUP_SLACK_MARGIN) 5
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
