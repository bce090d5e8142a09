# TIMING REPAIR AFTER PLACEMENT (MARGIN_FLOW=on)
# The port buffers held for the step are free again for the steps after it, and each is counted.
set missing 0
foreach name $::port_buffers {
  set cells [get_cells -quiet $name]
  if {![llength $cells]} { incr missing; continue }
  unset_dont_touch $cells
}
puts "place repair: [llength $::port_buffers] port buffers released, $missing missing"
if {$missing} { error "place repair: $missing port buffers were taken out" }
