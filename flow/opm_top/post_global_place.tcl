# PORT BUFFERS (MARGIN_FLOW=on)
# The timing-driven placement repairs the design for real once, and that repair may take out the
# buffer that buffer_ports put behind an input: on one layout apb_rst_n then met its synchronizer
# directly, which sign-off's electrical check fails (run record margin-1, trial r-5). Each input
# whose net has lost its buffer gets one again, of the size that buffer_ports uses. The scan ports
# are left to the scan stitching below and to the later repairs, as in release 1.1.
if {[info exists ::env(MARGIN_FLOW)] && $::env(MARGIN_FLOW) eq "on"} {
  set rebuffered {}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[$bterm getName] in $clock_ports || [string match scan_* [$bterm getName]]} continue
    set loads [$net getITerms]
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    insert_buffer -buffer_cell BUFx3_ASAP7_75t_L -net [get_nets [$net getName]] -buffer_name input_rebuffered \
      -net_name input_rebuffered_net
    lappend rebuffered [$bterm getName]
  }
  puts "port buffers: [llength $rebuffered] inputs buffered again[expr {[llength $rebuffered] ? ": [join $rebuffered { }]" : ""}]"
}

# SPARE CELLS, THEN SCAN CHAINS
set hooks [file dirname [file normalize [info script]]]
source $hooks/../spare_cells.tcl
source $hooks/scan_stitch.tcl
