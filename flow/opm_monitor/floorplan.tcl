set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_width [ord::dbu_to_microns [$core xMax]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# HISTOGRAM MACROS
# Sorted by name, the macros come in bank order: banks 2c and 2c+1 share column c.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 8} {
  error "floorplan: expected 8 histogram macros, found [llength $macros]"
}
set master [[$block findInst [lindex $macros 0]] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]

# Two columns at each side face an 18 um bank channel. The macro's pins are on its west edge,
# so the column west of a channel is mirrored (MY) and the one east of it stays R0.
set channel 18.0
set column_x [list 0.0 \
  [expr {$macro_width + $channel}] \
  [expr {$core_width - 2 * $macro_width - $channel}] \
  [expr {$core_width - $macro_width}]]
set column_orient {MY R0 MY R0}

# The west edge of the inner R0 column, where its pins are, takes the place between the
# vertical M3 and M5 tracks (0.144 um repeat) that the outer R0 column has. With a track 1 nm
# inside that edge the router left 570 spacing faults at the pins.
set track_repeat [ord::microns_to_dbu 0.144]
set shift [expr {([ord::microns_to_dbu [lindex $column_x 3]] - [ord::microns_to_dbu [lindex $column_x 1]]) % $track_repeat}]
lset column_x 1 [expr {[lindex $column_x 1] + [ord::dbu_to_microns $shift]}]
set macro_rows [expr {floor(($core_top - $core_bottom - 2 * $macro_height) / $row_height)}]
set macro_bottom [expr {$core_bottom + $macro_rows * $row_height}]

foreach name $macros index {0 1 2 3 4 5 6 7} {
  set column [expr {$index / 2}]
  set y [expr {$macro_bottom + ($index % 2) * $macro_height}]
  place_macro -macro_name $name -location [list [lindex $column_x $column] $y] \
    -orientation [lindex $column_orient $column]
}

# KEEP-OUTS
# A thin halo keeps cells off the macro edges.
set halo [ord::microns_to_dbu 1.08]
foreach name $macros {
  set inst [$block findInst $name]
  $inst setPlacementStatus LOCKED
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# BANK CHANNELS
# Each channel takes the four bank units whose macros face it, with a few rows below the
# macros. The placer keeps other logic out of a region, so what the units leave free stays
# for the hold buffers on the macro inputs.
set channel_bottom [expr {$macro_bottom - 22 * $row_height}]
foreach west {0 2} {
  set west_macro [$block findInst [lindex $macros [expr {2 * $west}]]]
  set east_macro [$block findInst [lindex $macros [expr {2 * $west + 2}]]]
  set region [odb::dbRegion_create $block channel_$west]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [[$west_macro getBBox] xMax] [ord::microns_to_dbu $channel_bottom] \
    [[$east_macro getBBox] xMin] [$core yMax]
  set group [odb::dbGroup_create $region channel_$west]
  foreach index [list [expr {2 * $west}] [expr {2 * $west + 1}] [expr {2 * $west + 2}] [expr {2 * $west + 3}]] {
    set unit [lindex [split [lindex $macros $index] .] 0]
    foreach inst [$block getInsts] {
      if {[string match $unit.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
        $group addInst $inst
      }
    }
  }
}
