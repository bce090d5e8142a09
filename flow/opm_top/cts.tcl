# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, but the trunk is routed on M5 and above.
set_wire_rc -clock -layer M5

# PLACEMENT REGIONS
# The regions draw the tap and result registers to their pins in global placement and have done
# their work. Kept, they failed sign-off's legality check on ten result registers that the repairs
# had left at the edge of a box, which is off the site grid, so they go before the tree.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
