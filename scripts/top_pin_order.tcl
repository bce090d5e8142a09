#!/usr/bin/env tclsh
# Usage: top_pin_order.tcl DIE_WIDTH DIE_HEIGHT > flow/opm_top/pins_a.csv
lassign $argv die_width die_height

# South pins stand on M5 tracks (0.012 + k * 0.048 um) and west pins on M4 tracks (the same
# numbers in y), 12 tracks apart on the south edge and 10 on the west edge.
set south_pitch 0.576
set west_pitch 0.480
proc track {position} { expr {0.012 + ceil(($position - 0.012) / 0.048 - 1e-9) * 0.048} }

puts "port,edge,layer,x,y"

# SOUTH EDGE
# The west 40 um stay free for the result bus of the next stepping. The tap follows in the
# neighbour's symbol-major order, with tap_valid[n] just west of instance n's symbol 0.
set x [track 40.0]
set south {}
for {set symbol 0} {$symbol < 4} {incr symbol} {
  for {set instance 0} {$instance < 8} {incr instance} {
    if {$symbol == 0} { lappend south "tap_valid\[$instance\]" }
    for {set bit 0} {$bit < 20} {incr bit} {
      lappend south "tap_data\[[expr {80 * $instance + 20 * $symbol + $bit}]\]"
    }
  }
}
foreach port $south {
  puts [format "%s,south,M5,%.3f,0" $port $x]
  set x [expr {$x + $south_pitch}]
}

# The result bus ends at the east corner.
set result {result_valid result_ready}
for {set bit 0} {$bit < 64} {incr bit} { lappend result "result_data\[$bit\]" }
set x [track [expr {$die_width - 1.0 - [llength $result] * $south_pitch}]]
foreach port $result {
  puts [format "%s,south,M5,%.3f,0" $port $x]
  set x [expr {$x + $south_pitch}]
}

# WEST EDGE
# APB, clocks and resets face the south strip, where their logic is placed, with the
# clocks in the middle. Scan follows above.
set west {}
for {set bit 0} {$bit < 32} {incr bit} { lappend west "apb_prdata\[$bit\]" }
lappend west apb_pready apb_pslverr apb_irq apb_clk apb_rst_n core_clk core_rst_n
lappend west apb_psel apb_penable apb_pwrite
for {set bit 0} {$bit < 14} {incr bit} { lappend west "apb_paddr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend west "apb_pwdata\[$bit\]" }
lappend west scan_en
for {set chain 0} {$chain < 36} {incr chain} { lappend west "scan_in\[$chain\]" "scan_out\[$chain\]" }
set y [track 2.0]
foreach port $west {
  puts [format "%s,west,M4,0,%.3f" $port $y]
  set y [expr {$y + $west_pitch}]
}
if {$y > $die_height} { error "west pins run past the die" }
