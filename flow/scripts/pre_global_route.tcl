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
# 32.0 ps apart). Before global routing, each combinational cell whose
# output has less than wide_band ps of setup slack with placement
# parasitics, and whose net has wide_fanout loads or more (cells of size
# wide_weakest or less) or spans more than long_span um, half perimeter of
# its pins (cells of size long_weakest or less), becomes the smallest cell
# of the same family and threshold voltage with at least twice its drive,
# outside the don't-use list, and detailed placement legalizes the wider
# cells. The span was 80 um and the long nets' size limit 5 until
# release-11, whose worst extracted path (u_ingress.pkt_need[0] into the
# flush timer's base) read 12 ps slower extracted on a net of 78 um from a
# BUFx6f, one of 18.7 ps that its data path lost. Registers, clock gates, macros and
# the clock network are left alone. The band is the launch flops' band plus
# the 50 to 80 ps that global routing reads worse than placement (stage
# setup margins). ORFS sources this file inside a procedure, so what the
# procedures below read is global.
set wide_band_ps 200.0
set repeater_band_ps 120.0
set repeater_master BUFx12f_ASAP7_75t_L
set wide_fanout 16
set long_span 60.0
set ::wide_weakest 5
set ::long_weakest 6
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
proc stronger_master { ref weakest } {
  if { ![regexp {^(.*)x(\d+)(p\d+|f|)_ASAP7_75t_(\w+)$} $ref -> family size tail flavour]
       || $size > $weakest || ![dict exists $::sizes "$family $flavour"] } {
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
set repeater_band [sta::time_sta_ui [expr { $repeater_band_ps * 1e-12 }]]
set repeaters {}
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
  set to [stronger_master $ref [expr { $wide ? $::wide_weakest : $::long_weakest }]]
  if { $to eq "" } {
    if { !$wide && $slack < $repeater_band && [llength [$db_net getBTerms]] == 0 } {
      lassign [$db_inst getLocation] driver_x driver_y
      set far_x $driver_x
      set far_y $driver_y
      set far 0
      foreach iterm [$db_net getITerms] {
        if { [$iterm isInputSignal] } {
          lassign [$iterm getAvgXY] found x y
          set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
          if { $distance > $far } {
            set far $distance
            set far_x $x
            set far_y $y
          }
        }
      }
      lappend repeaters [list [get_nets -of_objects $pin] [get_full_name $inst] $ref $loads $span $slack \
        [expr { ($driver_x + $far_x) / 2.0 / $dbu }] [expr { ($driver_y + $far_y) / 2.0 / $dbu }]]
    }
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

# Repeaters on long nets whose driver has no stronger cell
# A long net's delay is mostly its own RC, which grows with the square of its
# length, and the extraction reads it slower than the per-layer table where
# the router detours or drops to thinner layers. In release-11 the worst
# extracted path lost 12 ps on a 98 um net from an OA211x2, a cell with no
# stronger size, into a buffer at the far end. Each net that the rule above
# takes as long but cannot give a stronger driver, with less than
# repeater_band ps of setup slack with placement parasitics and no port on
# it, gets one repeater_master halfway between its driver and its farthest
# load, which halves the wire on either side of it. The band is narrower
# than the drivers' band, since a repeater adds a cell delay to paths that
# may not gain from it. The repeater is a BUFx12f, so that it drives the far
# half at least as hard as the strongest driver that it splits from (in a
# trial restart from release-11's tree, 16 nets, three of them driven by
# BUFx10 to BUFx16f).
set repeated 0
foreach entry $repeaters {
  lassign $entry net driver_name ref loads span slack x y
  set net_name [get_full_name $net]
  insert_buffer -buffer_cell [lindex [get_lib_cells */$repeater_master] 0] -net $net -location [list $x $y] \
    -buffer_name repeater_$repeated -net_name repeater_net_$repeated
  puts [format "repeater: %s on %s from %s (%s) loads %d span %.1f um slack %.1f at (%.1f, %.1f) um" \
    $repeater_master $net_name $driver_name $ref $loads $span $slack $x $y]
  incr repeated
}
puts "repeaters: $repeated on nets spanning more than $long_span um with no stronger driver (slack below $repeater_band_ps ps)"
if { $repeated > 0 } {
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}
