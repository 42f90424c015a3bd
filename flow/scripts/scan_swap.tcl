# Scan flop swap (POST_FLOORPLAN_TCL)

set block [ord::get_db_block]
set db [ord::get_db]

# DFFHQN to SDFH of the same drive and flavour
# scan_replace fails on ASAP7, and odb's swapMaster refuses a master with more
# pins, so each flop is rebuilt as SDFH under its own name with its nets moved
# across. SE and SI stay open until the stitch after global placement.
# Asynchronous reset flops have no scan twin and stay. Constraints must not
# name pins of these flops, since the swap deletes them (see the SDC).
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size flavour] } {
    if { [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] } {
      lappend kept "[$inst getName] ($name)"
    }
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if { $twin eq "NULL" } {
    error "no scan twin for $name"
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin "${name}_scan_swap"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan_flop findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

utl::report "Scan swap: $swapped flops now SDFH, [llength $kept] sequential cells kept"
foreach entry $kept {
  utl::report "  kept $entry"
}

# Constraints again
# Deleting a flop drops its pins from every exception, and an exception left
# without its -to would cover every path from its clock. The clock-based
# exceptions are removed and the SDC is read again for the new flops.
foreach clock [all_clocks] {
  unset_path_exceptions -setup -from $clock
  unset_path_exceptions -hold -from $clock
}
read_sdc $::env(FLOW_SDC)
