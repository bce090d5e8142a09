# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL RAILS AND LOWER STRAPS
# M5 and M6 straps reach the cells of the strip and the channels only, because the partitions
# block M1 to M6.
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# M7 STRAPS
# M7 runs over the partitions and lands on their M6 supply pins. A pair every 10.8 um leaves
# most of M7 to the north row's wires.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# M8 AND M9 MESH
# Each rail's bumps stand on a square grid (VDD pads centred at (p/2 + i p, p/2 + j p) and VSS
# pads at ((i + 1) p, (j + 1) p) for the bump pitch p), so the 1.6 um straps alternate every
# p/10 and each pad covers two straps of its own net on M9.
set strap_pitch [expr {$::env(TOP_BUMP_PITCH) / 5.0}]
set strap_spacing [expr {$strap_pitch / 2.0 - 1.6}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing $strap_spacing -pitch $strap_pitch -offset $strap_pitch -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing $strap_spacing -pitch $strap_pitch -offset $strap_pitch -extend_to_boundary
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition brings its own grid up to its M6 supply pins; the M7 straps above land on them.
define_pdn_grid -name partitions -macro -cells {opm_monitor} -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
