# SUPPLY CONNECTIONS
# Every supply pin must be on its net, and the grid must reach every cell and macro. Before
# placement only the grid itself can be checked.
set block [ord::get_db_block]
set open_pins 0
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr open_pins
    }
  }
}
if {$open_pins} {
  error "supply: $open_pins supply pins are not connected"
}

set stage [expr {$unplaced ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  check_power_grid -net $net {*}$stage -error_file $::env(REPORTS_DIR)/supply_$net.rpt
}
puts "supply: VDD and VSS reach every supply pin"
