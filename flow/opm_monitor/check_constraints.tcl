# CONSTRAINTS
# The SDC is read again with queries that fail on a pattern that matches nothing, then every
# endpoint must be constrained. The macro and supply checks are repeated on the placed cells.
set ::query_faults {}

proc strict_query {command args} {
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in {-filter -of_objects -hsc}} {
      lappend options $word [lindex $args [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  set found [::sta::$command {*}$args]
  if {"-quiet" in $options} {
    return $found
  }
  if {![llength $patterns]} {
    if {![llength $found]} {
      lappend ::query_faults "$command $args"
    }
    return $found
  }
  foreach pattern $patterns {
    if {![llength [::sta::$command -quiet {*}$options $pattern]]} {
      lappend ::query_faults "$command $pattern"
    }
  }
  return $found
}

set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
foreach command $queries {
  rename ::$command ::plain_$command
  proc ::$command {args} "strict_query $command {*}\$args"
}
read_sdc $::env(MONITOR_SDC)
foreach command $queries {
  rename ::$command {}
  rename ::plain_$command ::$command
}

foreach fault $::query_faults {
  puts "constraints: $fault matches nothing"
}
if {[llength $::query_faults]} {
  error "constraints: [llength $::query_faults] queries match nothing"
}

with_output_to_variable setup_report { set clean [check_setup -verbose] }
if {!$clean} {
  puts $setup_report
  error "constraints: check_setup finds unconstrained ports, endpoints or clocks"
}
puts "constraints: every query matches, every endpoint is constrained"

source [file join [file dirname [info script]] check_macros.tcl]
source [file join [file dirname [info script]] check_supply.tcl]
