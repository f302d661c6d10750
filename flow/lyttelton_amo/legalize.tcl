source $::env(TOP_DIR)/setup.tcl

# The completion region only steers global placement. The detailed placer treats a region as a fence for
# every cell outside its group, and could not place the register block beside it, so it is removed here.
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# the detailed placer takes every blockage as hard, and the one over the dispatch window is partial
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
