read_db $::env(DB)

# NETLIST
# Taps, fillers, decaps and end caps have no function and no timing view, so they stay out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VERILOG)

# ABSTRACT
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
