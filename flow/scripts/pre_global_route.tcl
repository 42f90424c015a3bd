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

# Weak drivers of near-critical wide and long nets
# Two families of paths set the worst extracted slack of release-4 and of
# the run with a 5 ps margin (gr-margin-1), and each reads 33 to 63 ps
# slower extracted than at global route through weak drivers: the packer's
# ready chain into the ingress load enable, through BUFx3 repair buffers
# that each drive one load 115 to 122 um away, and the round unit's valid
# flag into its state register, through BUFx2 and BUFx3 buffers with 23 to
# 32 loads. A long net's coupling capacitance grows with its length, and a
# wide net's with its loads, and the per-layer table does not follow it; a
# weak driver turns that capacitance into a slow edge at the far loads.
# Curing one family alone leaves the other setting the figure (gr-long-1:
# 32.0 ps apart). Before global routing, each combinational cell of size
# wide_weakest or less whose output has less than wide_band ps of setup
# slack with placement parasitics, and whose net has wide_fanout loads or
# more or spans more than long_span um (half perimeter of its pins),
# becomes the smallest cell of the same family and threshold voltage with
# at least twice its drive, outside the don't-use list, and detailed
# placement legalizes the wider cells. Registers, clock gates, macros and
# the clock network are left alone. The band is the launch flops' band plus
# the 50 to 80 ps that global routing reads worse than placement (stage
# setup margins). ORFS sources this file inside a procedure, so what the
# procedures below read is global.
set wide_band_ps 200.0
set wide_fanout 16
set long_span 80.0
set ::wide_weakest 5
set wide_band [sta::time_sta_ui [expr { $wide_band_ps * 1e-12 }]]
set ::dont_use_patterns $::env(DONT_USE_CELLS)
proc usable_master { name } {
  foreach pattern $::dont_use_patterns {
    if { [string match $pattern $name] } {
      return 0
    }
  }
  return 1
}
# Size of each library cell by family and threshold voltage
set ::sizes {}
foreach lib_cell [get_lib_cells */*] {
  set name [get_name $lib_cell]
  if { [regexp {^(.*)x(\d+)(p\d+|f|)_ASAP7_75t_(\w+)$} $name -> family size tail flavour]
       && [usable_master $name] } {
    dict lappend ::sizes "$family $flavour" [list $size $name]
  }
}
proc stronger_master { ref } {
  if { ![regexp {^(.*)x(\d+)(p\d+|f|)_ASAP7_75t_(\w+)$} $ref -> family size tail flavour]
       || $size > $::wide_weakest || ![dict exists $::sizes "$family $flavour"] } {
    return ""
  }
  foreach entry [lsort -integer -index 0 [lsort -index 1 [dict get $::sizes "$family $flavour"]]] {
    lassign $entry candidate_size candidate
    if { $candidate_size >= 2 * $size } {
      return $candidate
    }
  }
  return ""
}
# Drivers of the clock network, by database instance
set clock_drivers {}
foreach clock [all_clocks] {
  foreach clock_net [sta::find_clk_nets $clock] {
    foreach iterm [$clock_net getITerms] {
      if { [$iterm isOutputSignal] } {
        dict set clock_drivers [[$iterm getInst] getName] 1
      }
    }
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set wide_swaps 0
set long_swaps 0
foreach inst [get_cells -hierarchical *] {
  set ref [get_property $inst ref_name]
  if { [regexp {^(DFF|SDF|DHL|DLL|ICG|CKINV|TIE|TAPCELL|fake)} $ref] } {
    continue
  }
  set pin [get_pins -quiet -of_objects $inst -filter "direction == output"]
  if { [llength $pin] != 1 } {
    continue
  }
  set db_inst [sta::sta_to_db_inst $inst]
  if { [dict exists $clock_drivers [$db_inst getName]] } {
    continue
  }
  set slack [get_property $pin slack_max]
  if { $slack eq "INF" || $slack >= $wide_band } {
    continue
  }
  set db_net [[$db_inst findITerm [get_property $pin lib_pin_name]] getNet]
  if { $db_net eq "NULL" } {
    continue
  }
  set loads 0
  foreach iterm [$db_net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  set xs {}
  set ys {}
  foreach iterm [$db_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$db_net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if { $found } {
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $xs] < 2 } {
    continue
  }
  set span [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
  set wide [expr { $loads >= $wide_fanout }]
  if { !$wide && $span <= $long_span } {
    continue
  }
  set to [stronger_master $ref]
  if { $to eq "" } {
    continue
  }
  puts [format "%s net: %s %s loads %d span %.1f um slack %.1f -> %s" \
    [expr { $wide ? "wide" : "long" }] [get_full_name $inst] $ref $loads $span $slack $to]
  replace_cell $inst $to
  if { $wide } {
    incr wide_swaps
  } else {
    incr long_swaps
  }
}
puts "weak drivers: $wide_swaps of nets with $wide_fanout loads or more and $long_swaps of nets spanning more than $long_span um to at least twice the drive (slack below $wide_band_ps ps)"
if { $wide_swaps + $long_swaps > 0 } {
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}
