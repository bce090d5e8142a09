# TIMING REPAIR AFTER PLACEMENT (MARGIN_FLOW=on)
# The stock repair step after placement loads the design without the list of cells that the flow
# bars, so it resized port buffers and others into HB1xp67 (release 1.1). As a repair it may also
# take out the buffer behind a port, which sign-off's electrical check fails: on trials r-3 and
# r-5 (run record margin-1) apb_rst_n had lost its buffer already in the placement before it, which
# post_global_place.tcl now mends. Here the barred cells are barred again, and each port's buffer
# is held until the step ends.
set_dont_use $::env(DONT_USE_CELLS)
set ::port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] && ![string match HB* [[$inst getMaster] getName]]} continue
    lappend ::port_buffers [$inst getName]
  }
}
set ::port_buffers [lsort -unique $::port_buffers]
foreach name $::port_buffers { set_dont_touch [get_cells $name] }
puts "place repair: [llength $::port_buffers] port buffers held"
