# CLOCKS
set core_period 888
set apb_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The histogram macro has a typical view only. It sits inside the partitions and is seen here
# only where a flat run reads it.
set histogram_ram [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $histogram_ram]} {
  set_timing_derate -early -cell_delay 0.90 $histogram_ram
  set_timing_derate -late -cell_delay 1.10 $histogram_ram
}

# MODE
# The tester holds scan_en low in functional mode, so shift paths are timed in the shift mode only.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# TAP
set core [at_mean_arrival core_clk]
set tap_inputs [get_ports {tap_valid[*] tap_data[*]}]
set_input_delay {*}$core -max 400 $tap_inputs
set_input_delay {*}$core -min 0 $tap_inputs

# RESULT STREAM
set result_outputs [get_ports {result_valid result_data[*]}]
set_input_delay {*}$core -max 355 [get_ports result_ready]
set_input_delay {*}$core -min 0 [get_ports result_ready]
set_output_delay {*}$core -max 355 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# APB
set apb [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# SCAN
# The scan ports carry data only while scan_en is high, at the tester's 10 ns. Here they keep the
# shift budget, and a multicycle of 12 core periods (10.7 ns) gives the core chains that period.
# Chain 35 belongs to the APB domain.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 4000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
# top-equivalence proves the final netlist equal to the RTL with scan_en held at 0.
set_multicycle_path -setup 12 -from $core_scan_inputs
set_multicycle_path -hold 11 -from $core_scan_inputs
set_multicycle_path -setup 12 -to $core_scan_outputs
set_multicycle_path -hold 11 -to $core_scan_outputs

set_input_delay {*}$apb -max 4000 [get_ports {scan_in[35]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[35]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[35]}]

# RESETS
# Each reset pin is asynchronous and goes only into the first stage of a synchronizer in its own
# domain. The bound keeps that wire within one core period, and hold is not checked because the
# synchronizer takes the metastability.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# CROSSINGS
# Every path between the clocks ends in the first stage of a two-stage synchronizer, or in a
# register that loads held data only after the synchronized level that qualifies it (the APB
# access into the core, the read data back). Each is bounded by one core period, and hold is not
# checked: the first stage may go metastable by design, and held data does not change while it
# is loaded.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
