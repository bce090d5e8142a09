# Two rows of four partitions over the south strip, all in R0 so that every port faces south.
# u_monitor_0 to 3 stand in the south row and 4 to 7 in the north row, west to east.
set block [ord::get_db_block]
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "opm_monitor"} continue
  $inst getName
}]]
if {[llength $partitions] != 8} { error "found [llength $partitions] partitions, not 8" }

foreach name $partitions {
  regexp {(\d+)$} $name -> index
  set x [expr {$::env(TOP_WEST_MARGIN) + ($index % 4) * $::env(TOP_COLUMN_PITCH)}]
  set y [expr {$::env(TOP_SOUTH_ROW) + ($index / 4) * $::env(TOP_ROW_PITCH)}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus LOCKED
}
