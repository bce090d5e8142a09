#!/usr/bin/env tclsh
# Usage: top_outline.tcl PARTITION_LEF STRIP CHANNEL MARGIN TOP_MARGIN
# Prints the die of opm_top in um as "0 0 WIDTH HEIGHT", then the column pitch, the row pitch, the
# height of the south row and the west margin, for two rows of four partitions over the south strip.
lassign $argv lef strip channel margin top_margin

set text [read [open $lef]]
set text [string range $text [string first "MACRO opm_monitor" $text] end]
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
  error "no size of opm_monitor in $lef"
}

# Partitions stand on a 0.432 um grid in x (sites and M5 tracks) and a 2.16 um grid in y (rows and M4
# tracks), so a channel is the snapped gap plus what the partition lacks of a whole grid step.
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

set column_pitch [expr {[snap_up $width 0.432] + [snap_down [expr {$channel - ([snap_up $width 0.432] - $width)}] 0.432]}]
set row_pitch [expr {[snap_up $height 2.16] + [snap_down [expr {$channel - ([snap_up $height 2.16] - $height)}] 2.16]}]
set south_row [snap_down [expr {$strip + 1.08}] 2.16]

set west_margin [snap_down $margin 0.432]
set die_width [snap_up [expr {2 * $west_margin + 3 * $column_pitch + $width}] 0.432]
set die_height [snap_up [expr {$south_row + $row_pitch + $height + $top_margin}] 2.16]

puts [format "0 0 %.3f %.3f %.3f %.3f %.3f %.3f" $die_width $die_height $column_pitch $row_pitch $south_row $west_margin]
