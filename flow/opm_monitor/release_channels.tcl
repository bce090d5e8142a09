# BANK CHANNELS
# The channel regions guide global placement only. The legalizer and the later repairs would
# keep every new buffer out of them, so they are released here, and a soft blockage marks
# each channel for the steps that place cells again.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    [odb::dbBlockage_create $block {*}$area] setSoft
  }
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
