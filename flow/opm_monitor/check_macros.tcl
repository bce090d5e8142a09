# MACRO PLACEMENT
# Every macro must be fixed, on the grid, inside the die, clear of the others, and its pin
# edge must face at least 10 um of open channel.
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set least_channel [ord::microns_to_dbu 10.0]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "$name lies outside the die"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set far [$other getBBox]
    if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }

  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pin_x [[$iterm getBBox] xMin]
    }
  }
  set west [expr {abs([tcl::mathfunc::min {*}$pin_x] - [$box xMin]) < abs([tcl::mathfunc::max {*}$pin_x] - [$box xMax])}]
  set edge [expr {$west ? [$box xMin] : [$box xMax]}]
  set open [expr {$west ? $edge - [$die xMin] : [$die xMax] - $edge}]
  foreach other $macros {
    set far [$other getBBox]
    if {$other eq $inst || [$far yMin] >= [$box yMax] || [$far yMax] <= [$box yMin]} continue
    if {$west && [$far xMax] <= $edge} {
      set open [expr {min($open, $edge - [$far xMax])}]
    } elseif {!$west && [$far xMin] >= $edge} {
      set open [expr {min($open, [$far xMin] - $edge)}]
    }
  }
  if {$open < $least_channel} {
    lappend faults "$name has its pins facing [ord::dbu_to_microns $open] um of channel"
  }
}

foreach fault $faults {
  puts "macro placement: $fault"
}
if {[llength $faults]} {
  error "macro placement: [llength $faults] faults"
}
puts "macro placement: [llength $macros] macros placed legally"
