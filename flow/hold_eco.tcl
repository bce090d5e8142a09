# HOLD ECO ON A ROUTED LEVEL
# The hold repair before routing reads estimated wires, and the register that the port budgets
# count from (the one nearest the mean clock arrival) moves once the wires are extracted. Sign-off
# then read some input paths short of the repair's margin and others padded far past it. This
# step times the routed level at FF alone, on extracted wires, against the SDC's own budgets
# (with several corners in one session the reference register would take the slow corner's
# latency), and
#   1. where HOLD_ECO_TRIM_INPUTS names inputs, changes the hold buffers of the single-load chain
#      behind each of them to LVT and takes some out, while the path keeps HOLD_ECO_TRIM_KEEP (ps)
#      of hold slack, which gives setup at SS back;
#   2. pads every end under HOLD_ECO_MARGIN (ps), unless that is none;
#   3. routes again only the nets whose pins changed. Every cell that was not added or resized
#      stays where it is.
# Setup is not timed here at SS: the buffers taken out only shorten paths, and the padded ends are
# short paths that sign-off reads at every corner.
source [file join [file dirname [info script]] eco_steps.tcl]
set router_tcl [expr {[info exists ::env(HOLD_ECO_ROUTER_TCL)] ? $::env(HOLD_ECO_ROUTER_TCL) : ""}]
eco::read_level $::env(HOLD_ECO_LIBS) $::env(HOLD_ECO_DB) $::env(HOLD_ECO_DONT_USE) $router_tcl
set block [ord::get_db_block]
set reports $::env(HOLD_ECO_REPORTS)
file mkdir $reports

proc hold_summary {stage} {
  puts "hold eco $stage:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay min -group_path_count 20 -format end > $::reports/hold_$stage.rpt
}

# The hold buffers (named hold*) of the chain that starts at a port, in order, while each net has
# a single load.
proc hold_chain {bterm} {
  set chain {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    if {[string match hold* [$inst getName]]} { lappend chain $inst }
    set net [[$inst getFirstOutput] getNet]
  }
  return $chain
}

# A buffer's delay at this corner: the later of its rise and fall, from the earliest arrivals.
proc buffer_delay {inst} {
  set name [$inst getName]
  set in [get_pins $name/A]
  set out [get_pins $name/Y]
  expr {max([get_property $out arrival_min_rise] - [get_property $in arrival_min_rise],
            [get_property $out arrival_min_fall] - [get_property $in arrival_min_fall])}
}

# The SDC's own budgets on the built tree. scan_en stays free, so that shift paths are padded too;
# sign-off holds it in each mode by case analysis.
set ::clock_tree_built 1
read_sdc $::env(HOLD_ECO_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
eco::extract $::env(HOLD_ECO_RULES)

# In this session the timer starts an input's minimum delay about 9 ps (at FF) before the
# reference register's earliest clock arrival, where sign-off starts it at that arrival. The
# minimum delay of each input in HOLD_ECO_INPUTS is therefore given again as that arrival plus the
# SDC's minimum of 0, counted from the clock's source.
set reference [lindex [at_mean_arrival core_clk] end]
set reference_early [get_property [get_pins $reference] arrival_min_rise]
puts [format "hold eco: inputs count from %s, earliest clock arrival %.1f ps" [get_full_name [get_pins $reference]] \
  $reference_early]
set_input_delay -clock core_clk -min $reference_early [get_ports $::env(HOLD_ECO_INPUTS)]
hold_summary routed

set start_cells [eco::open_changes $::env(HOLD_ECO_LAYERS)]

# 1. TRIM
# A hold buffer in RVT gives about 1.86 times its FF delay at SS, and the same buffer in LVT 1.70
# times; taken out, it gives its whole delay back. Per input, the chain's RVT buffers first change
# to LVT (for a BUFx4, 3 ps of hold at FF for 9 ps of setup at SS), then buffers are taken out,
# each step only while the path keeps HOLD_ECO_TRIM_KEEP of hold slack at FF.
proc hold_slack {port} {
  set paths [find_timing_paths -from $port -path_delay min]
  if {![llength $paths]} { return {} }
  get_property [lindex $paths 0] slack
}
set trimmed {}
set swapped 0
if {[info exists ::env(HOLD_ECO_TRIM_INPUTS)]} {
  set keep $::env(HOLD_ECO_TRIM_KEEP)
  set ports 0
  foreach port [get_ports $::env(HOLD_ECO_TRIM_INPUTS)] {
    set slack [hold_slack $port]
    if {$slack eq "" || $slack < $keep} continue
    set chain [hold_chain [$block findBTerm [get_full_name $port]]]
    set changed 0
    foreach inst $chain {
      set master [[$inst getMaster] getName]
      if {![regsub {_R$} $master _L faster]} continue
      replace_cell [$inst getName] [get_lib_cells */$faster]
      set slack [hold_slack $port]
      if {$slack < $keep} {
        replace_cell [$inst getName] [get_lib_cells */$master]
        set slack [hold_slack $port]
        break
      }
      incr swapped
      set changed 1
    }
    set spare [expr {$slack - $keep}]
    foreach inst $chain {
      set delay [buffer_delay $inst]
      if {$delay > $spare} break
      set spare [expr {$spare - $delay}]
      lappend trimmed [$inst getName]
      set changed 1
    }
    incr ports $changed
  }
  puts "hold eco: $swapped hold buffers changed to LVT and [llength $trimmed] taken out, behind $ports inputs"
  # remove_buffers with no names would take out every buffer.
  if {[llength $trimmed]} {
    remove_buffers {*}$trimmed
  }
}

# 2. PAD
if {$::env(HOLD_ECO_MARGIN) ne "none"} {
  repair_timing -hold -hold_margin $::env(HOLD_ECO_MARGIN) -hold_missed_only
}

lassign [eco::close_changes $start_cells] added resized
puts "hold eco: [llength $trimmed] buffers taken out, $added added, $resized cells resized or changed in threshold"

# 3. ROUTE
eco::route $::env(HOLD_ECO_LAYERS) $reports/route_drc.rpt $::env(HOLD_ECO_RULES)
hold_summary rerouted
eco::finish $::env(HOLD_ECO_FILL_CELLS) $::env(HOLD_ECO_DB)
