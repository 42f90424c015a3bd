# Release the hold-buffer reserves before detailed placement (PRE_DETAIL_PLACE_TCL)

# The partial blockages in front of the SRAM pins only steer global
# placement. The legalizer counts the end caps and taps under them as
# outside the rows (DPL-0004), so they go once global placement is done.
set block [ord::get_db_block]
set released 0
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] < 100.0 } {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
utl::report "Released $released hold-buffer reserve blockages"
