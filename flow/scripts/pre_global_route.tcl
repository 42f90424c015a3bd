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

# Weak drivers of near-critical nets with many loads
# (ORFS sources this file inside a procedure, so what the procedures below
# read is global.)
# The worst extracted paths of release-4 and release-5 run through nets of
# many loads (a round's valid flag into its state register, the ingress load
# enable) driven by small buffers and gates. Such a net reads slower routed
# than at global route, since its coupling capacitance grows with its wire
# and the per-layer table does not follow it, and a weak driver turns that
# capacitance into a slow edge at every load. A driver of twice the drive
# halves that sensitivity. Before global routing, each combinational cell
# of size wide_weakest or less whose output has less than wide_band ps of
# setup slack with placement parasitics and wide_fanout or more loads
# becomes the smallest cell of the same family and threshold voltage with at
# least twice its drive, outside the don't-use list, and detailed placement
# legalizes the wider cells. Registers, clock gates, macros and the clock
# network are left alone, and so are stronger drivers: a BUFx6f made BUFx12
# read 5 ps slower from its own input capacitance and intrinsic delay, with
# placement parasitics on release-4's database after the tree. The band is
# the launch flops' band plus the 50 to 80 ps that global routing reads
# worse than placement (stage setup margins), so it takes the nets that
# global routing reads near zero. Timed in place on release-4's routed
# database with its extraction, the same kind of change (drivers with 8 or
# more loads and under 150 ps of extracted slack, to twice the drive) brought
# the WNS at global route and the extracted WNS from 20.3 to 8.8 ps apart.
set wide_band_ps 200.0
set wide_fanout 8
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
       || $size > $::wide_weakest } {
    return ""
  }
  if { ![dict exists $::sizes "$family $flavour"] } {
    return ""
  }
  foreach entry [lsort -index 1 [lsort -integer -index 0 [dict get $::sizes "$family $flavour"]]] {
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
set wide_swaps 0
foreach inst [get_cells -hierarchical *] {
  set ref [get_property $inst ref_name]
  if { [regexp {^(DFF|SDF|DHL|DLL|ICG|CKINV|TIE|TAPCELL|fake)} $ref] } {
    continue
  }
  set pin [get_pins -quiet -of_objects $inst -filter "direction == output"]
  if { [llength $pin] != 1 || [dict exists $clock_drivers [[sta::sta_to_db_inst $inst] getName]] } {
    continue
  }
  set slack [get_property $pin slack_max]
  if { $slack eq "INF" || $slack >= $wide_band } {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] < $wide_fanout } {
    continue
  }
  set to [stronger_master $ref]
  if { $to eq "" } {
    continue
  }
  replace_cell $inst $to
  incr wide_swaps
}
puts "wide nets: $wide_swaps drivers to at least twice the drive (slack below $wide_band_ps ps, $wide_fanout loads or more)"
if { $wide_swaps > 0 } {
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}
