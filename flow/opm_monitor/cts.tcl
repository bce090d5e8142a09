# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, but the tree is routed on M5 and above.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked far from the flops.
# Their clock pins come off the clock here and go onto the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off the clock"
