# STEPS SHARED BY THE ECOS ON A ROUTED LEVEL
# hold_eco.tcl and setup_eco.tcl source this file. Each ECO reads the level, notes every cell,
# opens an incremental global route, makes its changes, legalizes only the cells that it added or
# changed, routes again only the nets whose pins changed, and fills and writes the level.
namespace eval eco {}

# Liberty of one corner, the database, the flow's barred cells and the router's own settings.
proc eco::read_level {libs db dont_use {router_tcl ""}} {
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $db
  foreach pattern $dont_use {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} { set_dont_use $cells }
  }
  if {$router_tcl ne ""} {
    uplevel #0 [list source $router_tcl]
  }
}

proc eco::cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc eco::extract {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Every cell but the fill, with its master, place and orientation; then the fill goes and an
# incremental global route opens on the given layers (as M2-M7).
proc eco::open_changes {layers} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isFiller]} {
      dict set cells [$inst getName] [eco::cell_state $inst]
    }
  }
  remove_fillers
  set_routing_layers -signal $layers
  global_route -start_incremental
  return $cells
}

# Only added and changed cells are legalized; the rest are locked in place meanwhile. Returns the
# counts {added changed}.
proc eco::close_changes {cells} {
  set locked {}
  set added 0
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      incr added
    } elseif {[dict get $cells $name] ne [eco::cell_state $inst]} {
      incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  list $added $changed
}

proc eco::route {layers drc_report rules} {
  lassign [split $layers -] bottom top
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc_report
  eco::extract $rules
}

proc eco::finish {fill_cells db} {
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  write_db $db
}
