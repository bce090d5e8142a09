set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Registers within two cells of a net, forward to the loads or back to the driver. Flops have
# only QN and resets are gated, so a port register often sits behind an inverter or a gate.
proc registers_near {net direction {depth 2}} {
  set found {}
  if {$net eq "NULL"} { return $found }
  foreach iterm [$net getITerms] {
    if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found $inst
    } elseif {$depth > 1} {
      foreach other [$inst getITerms] {
        if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend found {*}[registers_near [$other getNet] $direction [expr {$depth - 1}]]
        }
      }
    }
  }
  lsort -unique $found
}

# An inclusive region: its registers are placed inside the box, other cells may be too. A register
# that an earlier region took stays there.
proc make_region {name registers x0 y0 x1 y1} {
  set registers [lmap inst [lsort -unique $registers] {
    if {[$inst getGroup] ne "NULL"} continue
    set inst
  }]
  if {![llength $registers]} { error "region $name finds no registers" }
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $registers { $group addInst $inst }
  puts [format "region %s: %d registers in (%.2f %.2f) (%.2f %.2f)" $name [llength $registers] $x0 $y0 $x1 $y1]
}

proc port_x {bterm} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$bterm getFirstPinLocation] status x y
  expr {$x / double($dbu)}
}

# TAP STAGE 1
# Each 20-bit group of tap pins (with its tap_valid bit) gets a box of its own width and 10.8 um
# of height, so that every stage 1 flop stands within 20 um of its pin.
set tap_ports [lsort -real -index 0 [lmap bterm [$block getBTerms] {
  if {![string match tap_* [$bterm getName]]} continue
  list [port_x $bterm] $bterm
}]]
set groups {}
foreach entry $tap_ports {
  lassign $entry x bterm
  regexp {^tap_(valid|data)\[(\d+)\]$} [$bterm getName] -> kind bit
  set group [expr {$kind eq "valid" ? 4 * $bit : $bit / 20}]
  dict lappend groups $group $entry
}
set half_pitch 0.288
dict for {group entries} $groups {
  set x0 [expr {[lindex $entries 0 0] - $half_pitch}]
  set x1 [expr {[lindex $entries end 0] + $half_pitch}]
  set registers [concat {*}[lmap entry $entries { registers_near [[lindex $entry 1] getNet] forward }]]
  make_region tap_stage1_$group $registers $x0 0 $x1 10.8
}

# TAP STAGE 2
# Stage 2 flops stand at their partition's tap port: in the strip under the south row and in the
# row channel under the north row.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "opm_monitor"} continue
  set tap_pins [lmap iterm [$inst getITerms] {
    if {![string match tap_* [[$iterm getMTerm] getName]]} continue
    set iterm
  }]
  set xs [lmap iterm $tap_pins { lindex [$iterm getAvgXY] 1 }]
  set x0 [expr {[tcl::mathfunc::min {*}$xs] / double($dbu) - 2.0}]
  set x1 [expr {[tcl::mathfunc::max {*}$xs] / double($dbu) + 2.0}]
  set y1 [expr {[[$inst getBBox] yMin] / double($dbu) - 1.08}]
  set registers [concat {*}[lmap iterm $tap_pins { registers_near [$iterm getNet] backward }]]
  make_region tap_stage2_[$inst getName] $registers $x0 [expr {$y1 - 8.64}] $x1 $y1
}

# RESULT REGISTERS
# The output slice sits near 0.45 of the width, in reach of both the east pins of this stepping
# and the west end of the edge. TOP_RESULT_SLICE, where given, sets another share of the width.
set result_ports [lmap bterm [$block getBTerms] {
  if {![string match result_* [$bterm getName]]} continue
  set bterm
}]
set share 0.45
if {[info exists ::env(TOP_RESULT_SLICE)]} { set share $::env(TOP_RESULT_SLICE) }
set centre [expr {$share * [[$block getDieArea] dx] / double($dbu)}]
set registers [concat {*}[lmap bterm $result_ports {
  registers_near [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
}]]
make_region result_slice $registers [expr {$centre - 12.0}] 2.16 [expr {$centre + 12.0}] 21.6
