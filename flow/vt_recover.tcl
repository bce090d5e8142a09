# SLVT CELLS BACK TO LVT ON A ROUTED LEVEL
# Repair before routing takes SLVT cells wherever they help, and some of them sit on paths that
# end with far more setup slack than they need. This step times the routed level at SS alone, on
# extracted wires, and changes each SLVT cell whose worst setup slack stays at or above
# VT_RECOVER_SLACK (ps) to its LVT twin, cell by cell, timing again after each change. The twins
# share their footprint and pins, so no wire changes. Clock cells and dont_touch cells stay.
# Port paths read a little worse in this session than in sign-off, which only keeps more of
# their cells.
foreach lib $::env(VT_RECOVER_LIBS) {
  read_liberty $lib
}
read_db $::env(VT_RECOVER_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(VT_RECOVER_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(VT_RECOVER_RULES)
puts "vt recover: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set limit $::env(VT_RECOVER_SLACK)

# The worst setup slack of an instance: the least over its output pins.
proc output_slack {cell} {
  set worst {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "output"} continue
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

set candidates {}
set slvt 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_SL $master]} continue
  incr slvt
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
  set clock 0
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} { set clock 1 }
  }
  if {$clock} continue
  set slack [output_slack $cell]
  if {$slack eq "" || $slack < $limit} continue
  lappend candidates [list $slack $cell $master]
}

set changed 0
foreach entry [lsort -real -decreasing -index 0 $candidates] {
  lassign $entry before cell master
  set twin [string range $master 0 end-2]L
  if {![llength [get_lib_cells -quiet */$twin]]} continue
  if {[output_slack $cell] < $limit} continue
  replace_cell $cell [get_lib_cells */$twin]
  set after [output_slack $cell]
  if {$after eq "" || $after < $limit} {
    replace_cell $cell [get_lib_cells */$master]
  } else {
    incr changed
  }
}
puts "vt recover: $changed of $slvt SLVT cells changed to LVT ([llength $candidates] had $limit ps or more)"
puts "vt recover: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(VT_RECOVER_DB)
