# CLOCKS
# The tester runs both clocks at 10 ns while it shifts.
set shift_period 10000
set core_period 888
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name apb_clk -period $shift_period [get_ports apb_clk]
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
# The tester holds scan_en high for the whole shift, so only the chains are timed here.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE CLOCK PORTS
# Every port but the clocks and resets keeps 4.0 ns outside. Chains 0 to 34 and the tap and
# result ports belong to the core clock, chain 35 and the APB port to the APB clock.
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {tap_valid[*] tap_data[*] result_ready}]
set core_outputs [get_ports {result_valid result_data[*]}]
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB CLOCK PORTS
set apb [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[35]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq scan_out[35]}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# SCAN ENABLE
# scan_en reaches the scan flops of both domains.
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$apb -max 4000 [get_ports scan_en] -add_delay
set_input_delay {*}$apb -min 0 [get_ports scan_en] -add_delay

# RESETS
# Each reset pin is asynchronous and goes only into the first stage of a synchronizer in its own
# domain. The bound keeps that wire within one core period, as in the functional mode, and hold
# is not checked because the synchronizer takes the metastability.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# CROSSINGS
# The chains never cross between the clocks, and the functional crossings keep their bound: every
# path between the clocks ends in the first stage of a two-stage synchronizer, or in a register
# that loads held data only after the synchronized level that qualifies it. Hold is not checked
# on them.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
