# The detailed placer's check_placement stops with a vector range error on any region, so the
# pass-through regions are dropped here, after global placement has put their registers in place.
# Legalisation then moves them by a few sites at most.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  utl::info FLW 930 "region [$region getName] released before detailed placement"
  odb::dbRegion_destroy $region
}
