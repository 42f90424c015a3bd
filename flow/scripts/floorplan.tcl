# Die and core of auriga_cep from the synthesized cell area (PRE_FLOORPLAN_TCL)

# The outline frozen at RTL freeze (outline.mk) takes precedence
if { [info exists ::env(CORE_AREA)] && [info exists ::env(DIE_AREA)] } {
  utl::report "Floorplan: frozen outline, core $::env(CORE_AREA), die $::env(DIE_AREA)"
  return
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$block getTech] getDbUnitsPerMicron]

# Cell and macro area
# Flops are counted at the size of their scan twin, because the swap to SDFH
# comes after the outline is fixed and adds about a fifth to every flop.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour] } {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if { $twin eq "NULL" } {
      error "no scan twin for [$master getName]"
    }
    set master $twin
    incr flops
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# Core outline
set utilization $::env(CORE_UTILIZATION_TARGET)
set aspect $::env(CORE_ASPECT_WIDTH_TO_HEIGHT)
set core_area [expr { ($cell_area + $macro_area) / $utilization }]
set site "NULL"
foreach lib [$db getLibs] {
  if { $site eq "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set row_height [expr { double([$site getHeight]) / $dbu }]
set site_width [expr { double([$site getWidth]) / $dbu }]
set rows [expr { int(ceil(sqrt($core_area / $aspect) / $row_height)) }]
set core_height [expr { $rows * $row_height }]
set core_width [expr { ceil($core_height * $aspect / $site_width) * $site_width }]

# Margin of 16 rows holds the I/O pins and the grid's ends
set margin [expr { 16 * $row_height }]
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

utl::report [format "Floorplan: cells %.0f um2 (%d flops at scan size), macros %.0f um2" \
  $cell_area $flops $macro_area]
utl::report [format "Floorplan: core %.3f x %.3f um at %.1f%% utilization" \
  $core_width $core_height [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]
