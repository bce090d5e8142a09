# CORE CLOCK
set period 888
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The histogram macro has a typical view only, so its own delays take a wider margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# MODE
# The tester holds scan_en low in functional mode.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# BOUNDARY BUDGET
# Each side of the boundary keeps 30% of the period and the top's channel the rest, so the
# delay outside the partition is 70% of the period (622 ps).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set port_delay [expr {round(0.7 * $period)}]

# RESET
set_input_delay {*}$outside -max $port_delay [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# TAP
set tap_inputs [get_ports {tap_valid tap_data[*]}]
set_input_delay {*}$outside -max $port_delay $tap_inputs
set_input_delay {*}$outside -min 0 $tap_inputs

# WINDOW
set_input_delay {*}$outside -max $port_delay [get_ports {win_start win_freeze}]
set_input_delay {*}$outside -min 0 [get_ports {win_start win_freeze}]
set_output_delay {*}$outside -max $port_delay [get_ports win_idle]
set_output_delay {*}$outside -min 0 [get_ports win_idle]

# REGISTER BUS
set register_inputs [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_rvalid reg_rdata[*]}]
set_input_delay {*}$outside -max $port_delay $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max $port_delay $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# DUMP STREAM
set dump_outputs [get_ports {dump_valid dump_last dump_data[*]}]
set_input_delay {*}$outside -max $port_delay [get_ports dump_credit]
set_input_delay {*}$outside -min 0 [get_ports dump_credit]
set_output_delay {*}$outside -max $port_delay $dump_outputs
set_output_delay {*}$outside -min 0 $dump_outputs

# SCAN
set_input_delay {*}$outside -max $port_delay [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max $port_delay [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
