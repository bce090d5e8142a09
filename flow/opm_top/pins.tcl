# Every port has its place in the pin-order file, which is made for this die.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]

set order [open $::env(TOP_PIN_ORDER)]
set east_end 0.0
while {[gets $order line] >= 0} {
  if {[string match "#*" $line] || [string match "port,*" $line]} {
    continue
  }
  lassign [split $line ,] port edge layer x y
  if {$x > $die_width || $y > $die_height} { error "$port at $x $y lies outside the die" }
  place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
  set east_end [expr {max($east_end, $x)}]
}
close $order

# The result bus ends at the east corner, so a file made for another die shows here.
if {$die_width - $east_end > 2.0} { error "$::env(TOP_PIN_ORDER) was made for another die: run make top-pins" }
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "[$bterm getName] has no place in $::env(TOP_PIN_ORDER)" }
}
