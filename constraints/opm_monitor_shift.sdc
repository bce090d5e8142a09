# CORE CLOCK
# The tester shifts at 100 MHz.
set period 10000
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
# The tester holds scan_en high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# BOUNDARY BUDGET
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set port_delay [expr {round(0.7 * $period)}]

# SCAN
set_input_delay {*}$outside -max $port_delay [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max $port_delay [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# FUNCTIONAL PORTS
# Their port registers shift with the rest, and the ports keep the functional budget share.
set functional_inputs [get_ports {core_rst_n tap_valid tap_data[*] win_start win_freeze reg_valid reg_write reg_addr[*] reg_wdata[*] dump_credit}]
set functional_outputs [get_ports {win_idle reg_rvalid reg_rdata[*] dump_valid dump_last dump_data[*]}]
set_input_delay {*}$outside -max $port_delay $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max $port_delay $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
