# Stepping B keeps stepping A's constraints. Its floorplan moves carrier recovery and the
# aggregator farther away, so the tap and result stream budgets grow.
source [file join [file dirname [info script]] opm_top.sdc]

# TAP
set_input_delay {*}$core -max 485 $tap_inputs

# RESULT STREAM
set_input_delay {*}$core -max 445 [get_ports result_ready]
set_output_delay {*}$core -max 445 $result_outputs
