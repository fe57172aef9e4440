# The hold buffer strips beside the macro pins only steer global placement. Their endcaps
# and taps lie under them, which legal placement would count as faults, so they go here.
set released 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
utl::info FLW 925 "released $released hold buffer strips"
