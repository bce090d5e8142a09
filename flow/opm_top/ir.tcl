# TYPICAL CORNER
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R}VT_TT_nldm_2*.lib*] { read_liberty $lib }
read_liberty $::env(PARTITION_VIEWS)/opm_monitor_slow.lib   ;# links the partitions; their power is set below
read_db $::env(TOP_DB)
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

# The kit gives M8 and M9 no resistance. Sign-off takes 0.01 per um at their least width
# (0.4 ohm a square), and so does this run.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
estimate_parasitics -placement

# LOADS
# A partition is an abstract here, so it draws its whole power (its eight SRAMs at 3 mW each and
# its logic) through its M6 supply pins. The top's cells take the default activity.
set partition_watts [expr {$::env(TOP_PARTITION_MW) / 1000.0}]
foreach inst [get_cells -filter "ref_name == opm_monitor" *] {
  set_pdnsim_inst_power -inst [get_full_name $inst] -power $partition_watts
}
file mkdir $::env(TOP_REPORTS)
report_power > $::env(TOP_REPORTS)/ir_power.rpt

# BUMPS
# VDD pads are centred on (p/2 + i p, p/2 + j p) and VSS pads on ((i + 1) p, (j + 1) p) for the
# bump pitch p. Each pad feeds the M9 straps of its net under it at three points along each strap.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pitch $::env(TOP_BUMP_PITCH)
set pad 16.0
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]

proc m9_straps {net_name} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $straps
}

set sources {}
foreach {net offset volts} [list VDD [expr {$pitch / 2.0}] 0.70 VSS $pitch 0.0] {
  set straps [m9_straps $net]
  set points {}
  for {set x $offset} {$x + $pad / 2 <= $die_width} {set x [expr {$x + $pitch}]} {
    for {set y $offset} {$y + $pad / 2 <= $die_height} {set y [expr {$y + $pitch}]} {
      foreach strap $straps {
        lassign [lmap value $strap { expr {$value / double($dbu)} }] x0 y0 x1 y1
        set centre [expr {($x0 + $x1) / 2}]
        if {abs($centre - $x) > $pad / 2 || $y0 > $y - $pad / 2 || $y1 < $y + $pad / 2} continue
        foreach step {-5.0 0.0 5.0} {
          lappend points [list $centre [expr {$y + $step}]]
        }
      }
    }
  }
  set vsrc [open $::env(TOP_REPORTS)/ir_$net.vsrc w]
  foreach point $points {
    puts $vsrc [format "%.3f, %.3f, 1.6, %.2f" {*}$point $volts]
  }
  close $vsrc
  dict set sources $net $points
  puts "$net: [llength $points] source points"
}

# SIGN-OFF SOURCES
set toml [open $::env(TOP_SOURCES) w]
puts $toml {[power]}
dict for {net points} $sources {
  puts $toml "sources.$net = \["
  puts $toml [join [lmap point $points { format {  ["M9", %.3f, %.3f]} {*}$point }] ",\n"]
  puts $toml "\]"
}
close $toml

# DROP
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(TOP_REPORTS)/ir_$net.vsrc \
    -voltage_file $::env(TOP_REPORTS)/ir_$net.csv
}
