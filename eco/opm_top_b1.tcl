# START DATABASE
read_db $::env(ECO_START)
set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)
file mkdir $reports
source $::env(ECO_NETS)

# THE PATCH
# Each entry is a spare kind, a name, and its pins: an input names a net of stepping B found by its
# function (eco_net), a new net of the patch (new:NAME), a patch flop's output (flop:NAME) or the
# old D net of an access_rdata register (old_d:BIT). The output pin drives new:NAME, and a
# patch flop's QN keeps its scan-chain net, which then also carries the register's value.
#
# The running index and the last index are held in spare flops through an AOI22 each. The flops
# have only QN, so D takes the AOI22's inverted output and QN gives the value.
set patch {}
foreach bit {0 1 2} {
  lappend patch [list AOI22 running_d$bit A1 load_minimum A2 turn_$bit B1 hold_minimum B2 flop:running$bit]
  lappend patch [list SDFH running$bit D new:running_d$bit]
  lappend patch [list AOI22 last_d$bit A1 load_last A2 flop:running$bit B1 hold_last B2 flop:last$bit]
  lappend patch [list SDFH last$bit D new:last_d$bit]
}

# The read decode of ID (0x000) and LAST_SNR (0x00A): a top read with address bits 10 to 4 clear,
# bits 2 and 0 clear, and bits 3 and 1 both set or both clear.
lappend patch [list NOR2 low_02 A address_2 B address_0]
lappend patch [list NAND2 not_common A upper_zero B new:low_02]
lappend patch [list NOR2 common A not_top_read B new:not_common]
lappend patch [list INV not_common_read A new:common]
lappend patch [list NAND2 not_both_31 A address_3 B address_1]
lappend patch [list NOR2 neither_31 A address_3 B address_1]
lappend patch [list INV either_31 A new:neither_31]
lappend patch [list NOR2 select_last_snr A new:not_common_read B new:not_both_31]
lappend patch [list NOR2 select_id A new:not_common_read B new:either_31]

# Bits 18 to 16 of the read data take the last index on a LAST_SNR read.
foreach bit {0 1 2} {
  set data [expr {16 + $bit}]
  lappend patch [list NAND2 not_index$bit A new:select_last_snr B flop:last$bit]
  lappend patch [list INV not_old$data A old_d:$data]
  lappend patch [list NAND2 read_d$data A new:not_index$bit B new:not_old$data]
}

# ID bit 0 clears and bit 1 sets on an ID read: 0x4F504D01 becomes 0x4F504D02.
lappend patch [list INV not_old0 A old_d:0]
lappend patch [list NOR2 read_d0 A new:not_old0 B new:select_id]
lappend patch [list NOR2 not_read_d1 A old_d:1 B new:select_id]
lappend patch [list INV read_d1 A new:not_read_d1]

# Where synthesis left no net of its own for a term, or routed it above M4, the patch makes it
# from terms that it does find. A made term may rest on another made term: each is made before
# the entries that read it.
set fallbacks {
  hold_minimum {NOR2 A load_minimum B clear}
  hold_last {NOR2 A load_last B reset}
  not_top_read {NAND2 A top_access B not_access_write}
  not_access_write {INV A access_write}
  top_access {NOR2 A not_access_valid B address_11}
}
set derived {}
proc derive {source} {
  if {[string match *:* $source] || [info exists ::eco_net($source)] || $source in $::derived} return
  if {![dict exists $::fallbacks $source]} { error "eco: no net of stepping B carries $source on M1 to M4" }
  foreach {pin input} [lrange [dict get $::fallbacks $source] 1 end] { derive $input }
  lappend ::derived $source
}
foreach entry $patch {
  foreach {pin source} [lrange $entry 2 end] { derive $source }
}
set patch [lmap entry [concat [lmap name $derived { list [lindex [dict get $fallbacks $name] 0] $name \
  {*}[lrange [dict get $fallbacks $name] 1 end] }] $patch] {
  set pins [lmap {pin source} [lrange $entry 2 end] {
    list $pin [expr {$source in $derived ? "new:$source" : $source}]
  }]
  list {*}[lrange $entry 0 1] {*}[concat {*}$pins]
}]
foreach name $derived { puts "eco: $name is made by the patch" }

# Every net of stepping B that the patch joins gets a spare buffer beside its nearest pin, and the
# patch reads the buffer. Branches of 10 to 30 um on the read decode's nets slowed stepping B's read
# data path by up to 175 ps, and one on a turn bit broke the slew limit at SS.
set tapped {}
foreach entry $patch {
  foreach {pin source} [lrange $entry 2 end] {
    if {![string match *:* $source] && $source ni $tapped} { lappend tapped $source }
  }
}
set patch [concat [lmap name $tapped { list BUF tap_$name A $name }] [lmap entry $patch {
  set pins [lmap {pin source} [lrange $entry 2 end] {
    list $pin [expr {$source in $tapped ? "new:tap_$source" : $source}]
  }]
  list {*}[lrange $entry 0 1] {*}[concat {*}$pins]
}]]

# The access_rdata registers whose D moves to the patch.
set read_data {0 read_d0 1 read_d1 16 read_d16 17 read_d17 18 read_d18}

# SPARES
set kind_role {SDFH flop_* AOI22 aoi22 OAI22 oai22 NAND2 nand2_* NOR2 nor2_* XOR2 xor2 INV inv_* BUF buf_*}
set free {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d\d)_(\w+)$} [$inst getName] -> cluster role]} {
    dict for {kind pattern} $kind_role {
      if {[string match $pattern $role]} { dict lappend free $kind $inst }
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [string map {\\ ""} [lindex [split [$inst getName] \$] 0]] $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} { error "eco: no register $name" }
  dict get $::registers $name
}

proc existing_net {key} {
  if {![info exists ::eco_net($key)]} { error "eco: no net of stepping B carries $key on M1 to M4" }
  set net [$::block findNet $::eco_net($key)]
  if {$net eq "NULL"} { error "eco: net $::eco_net($key) for $key is not in the database" }
  return $net
}

proc old_d_net {bit} {
  set net [[[register "u_top_regs.access_rdata\[$bit\]"] findITerm D] getNet]
  if {$net eq "NULL"} { error "eco: access_rdata\[$bit\] has no D net" }
  return $net
}

# Highest metal of a net's wiring.
proc top_metal {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set highest 0
  while {[set op [$decoder next]] != 7} {
    if {![catch {$decoder getLayer} layer] && $layer ne "NULL"} {
      if {[regexp {^M(\d+)$} [$layer getName] -> level]} { set highest [expr {max($highest, $level)}] }
    }
  }
  return $highest
}

# A spare goes to the free one of its kind nearest to the cells that drive its inputs or, for a
# flop, nearest to the registers that its value joins. A flop whose scan net runs above M4 is
# passed over, since that net is routed again.
set chosen {}
set anchors {
  running0 u_alarm_aggregate.minimum_snr running1 u_alarm_aggregate.minimum_snr
  running2 u_alarm_aggregate.minimum_snr last0 u_alarm_aggregate.last_snr
  last1 u_alarm_aggregate.last_snr last2 u_alarm_aggregate.last_snr
}
proc anchor_point {entry} {
  set points {}
  set name [lindex $entry 1]
  dict for {bit output} $::read_data {
    if {$name eq $output} { return [centre [register "u_top_regs.access_rdata\[$bit\]"]] }
  }
  if {[dict exists $::anchors $name]} {
    dict for {register inst} $::registers {
      if {[string match "[dict get $::anchors $name]\\\[*" $register]} { lappend points [centre $inst] }
    }
  }
  foreach {pin source} [lrange $entry 2 end] {
    switch -glob $source {
      new:* - flop:* {
        set other [lindex [split $source :] 1]
        if {[dict exists $::chosen $other]} { lappend points [centre [dict get $::chosen $other]] }
      }
      old_d:* {
        foreach iterm [[old_d_net [lindex [split $source :] 1]] getITerms] {
          if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
        }
      }
      default {
        foreach iterm [[existing_net $source] getITerms] {
          if {[$iterm isOutputSignal]} { lappend points [centre [$iterm getInst]] }
        }
      }
    }
  }
  if {![llength $points]} { error "eco: no anchor for [lindex $entry 1]" }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# The tap buffers and the cells that end on the read data registers' D pins sit on paths of stepping
# B, so they take their spares first: at the driver of the net that they tap, at the register and
# at the old D net's driver.
set first {}
foreach key {address_1 address_3 address_0 address_2 upper_zero top_access access_write
  not_access_write not_access_valid address_11 turn_0 turn_1 turn_2 load_minimum hold_minimum clear load_last hold_last reset} {
  lappend first {*}[lmap entry $patch { expr {[lindex $entry 1] eq "tap_$key" ? $entry : [continue]} }]
}
lappend first {*}[lmap entry $patch {
  set name [lindex $entry 1]
  expr {($name in [dict values $read_data] || [regexp {^not_(old|read_d)} $name] || [string match tap_* $name])
    && $entry ni $first ? $entry : [continue]}
}]
set order [concat $first [lmap entry $patch { expr {$entry in $first ? [continue] : $entry} }]]
# A tap buffer goes next to the nearest pin of the net that it taps, so that the net gains a short
# branch; any other spare goes nearest to its anchor.
foreach entry $order {
  lassign $entry kind name
  set targets [list [anchor_point $entry]]
  if {[string match tap_* $name]} {
    set targets [lmap iterm [[existing_net [lindex $entry 3]] getITerms] { centre [$iterm getInst] }]
  }
  set best ""
  set best_distance inf
  foreach inst [dict get $free $kind] {
    if {$kind eq "SDFH" && [top_metal [[$inst findITerm QN] getNet]] > 4} continue
    lassign [centre $inst] cx cy
    set distance [tcl::mathfunc::min {*}[lmap target $targets {
      expr {abs($cx - [lindex $target 0]) + abs($cy - [lindex $target 1])}
    }]]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no free spare $kind for $name" }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  dict set chosen $name $best
  puts [format "eco: %-16s %-6s %s, %.1f um from its anchor" $name $kind [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# CONNECTIONS
# Inputs leave the cluster's tie net, and outputs get new nets. Every net that gains or loses a
# pin is listed, and its wiring goes: it is routed again on M1 to M4.
set changed {}
proc note_changed {net} {
  if {[lsearch -exact $::changed [$net getName]] < 0} { lappend ::changed [$net getName] }
}
proc patch_net {name} {
  set net [$::block findNet b1_$name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block b1_$name] }
  return $net
}

set use [open $reports/spares_used.csv w]
puts $use "instance,use"
foreach entry $patch {
  lassign $entry kind name
  set inst [dict get $chosen $name]
  puts $use "[$inst getName],$name"
  $inst setDoNotTouch 0
  foreach {pin source} [lrange $entry 2 end] {
    switch -glob $source {
      new:* { set net [patch_net [lindex [split $source :] 1]] }
      flop:* { set net [[[dict get $chosen [lindex [split $source :] 1]] findITerm QN] getNet] }
      old_d:* { set net [old_d_net [lindex [split $source :] 1]] }
      default { set net [existing_net $source] }
    }
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
      if {![string match spare_*_low_* [$tie getName]]} { error "eco: [$inst getName]/$pin is on [$tie getName], not a tie" }
      note_changed $tie
      $tie setDoNotTouch 0
      $iterm disconnect
    }
    $iterm connect $net
    note_changed $net
  }
  if {$kind eq "SDFH"} {
    note_changed [[$inst findITerm QN] getNet]
  } else {
    set output [patch_net $name]
    [$inst findITerm Y] connect $output
    note_changed $output
  }
}
close $use

dict for {bit name} $read_data {
  set iterm [[register "u_top_regs.access_rdata\[$bit\]"] findITerm D]
  note_changed [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $name]
}

# A tie net left without loads goes with its tie cell's output pin free.
foreach name $changed {
  set net [$block findNet $name]
  if {[string match spare_*_low_* $name] && [llength [$net getITerms]] == 1} {
    puts "eco: $name has no loads left"
  }
}

# WIRES OF THE CHANGED NETS
set listed [open $reports/changed_nets.txt w]
set over 0
foreach name $changed {
  set net [$block findNet $name]
  set metal [top_metal $net]
  if {$metal > 4} {
    puts "eco: $name is routed up to M$metal"
    incr over
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $listed $name
}
close $listed
if {$over} { error "eco: $over changed nets are routed above M4" }
puts "eco: [llength $patch] spares taken into use, [llength $changed] nets changed"

write_def $::env(ECO_PATCHED_DEF)
write_verilog $reports/opm_top_b1.v
