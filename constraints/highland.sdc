# Highland top constraints

source /opt/signoff/sdc.tcl

# Core and ring clocks
set clock_period [expr {$sdc_mode eq "shift" ? 10000 : 1000}]
set ring_period [expr {$sdc_mode eq "shift" ? 10000 : 5000}]
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% because their views are typical only, and their setup checks too; an early derate on
# their checks would shorten the hold that they need.
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Hold scan shift off in functional mode and on in shift mode, so each mode times only its own paths. The flow's
# own mode leaves it free, so that hold repair covers the shift paths as well.
if {$sdc_mode ne "flow"} {
  set_case_analysis [expr {$sdc_mode eq "func" ? 0 : 1}] [get_ports scan_en]
}

# Port drivers and loads
if {![info exists ::sdc_no_driver]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 10 [get_ports dec_*]

# LLR input from the abutting equalizer
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set llr_budget [expr {$sdc_mode eq "shift" ? 4000 : 400}]
set_input_delay {*}$core_outside -max $llr_budget [get_ports {llr_data[*] llr_valid llr_start}]
set_input_delay {*}$core_outside -min 0 [get_ports {llr_data[*] llr_valid llr_start}]
set_output_delay {*}$core_outside -max $llr_budget [get_ports llr_ready]
set_output_delay {*}$core_outside -min 0 [get_ports llr_ready]

# Decoded output to the framer across a channel
set dec_budget [expr {$sdc_mode eq "shift" ? 4000 : 450}]
set_input_delay {*}$core_outside -max $dec_budget [get_ports dec_ready]
set_input_delay {*}$core_outside -min 0 [get_ports dec_ready]
set_output_delay {*}$core_outside -max $dec_budget [get_ports {dec_data[*] dec_valid dec_last dec_status[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {dec_data[*] dec_valid dec_last dec_status[*]}]

# Status flags to the abutting PMA control block
set pma_budget [expr {$sdc_mode eq "shift" ? 4000 : 400}]
set_output_delay {*}$core_outside -max $pma_budget [get_ports pma_flag[*]]
set_output_delay {*}$core_outside -min 0 [get_ports pma_flag[*]]

# Register ring on the ring clock
set ring_budget [expr {$sdc_mode eq "shift" ? 4000 : 2500}]
set_input_delay {*}$ring_outside -max $ring_budget [get_ports {ring_in[*] ring_in_valid}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in[*] ring_in_valid}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports {ring_out[*] ring_out_valid}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out[*] ring_out_valid}]

# Scan ports: chain 19 holds the ring clock's flops, the others the core clock's
set scan_budget [expr {$sdc_mode eq "shift" ? 4000 : 500}]
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in [get_ports scan_in[$chain]]
  lappend core_scan_out [get_ports scan_out[$chain]]
}
set_input_delay {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max $scan_budget [get_ports scan_in[19]]
set_input_delay {*}$ring_outside -min 0 [get_ports scan_in[19]]
set_output_delay {*}$ring_outside -max $scan_budget [get_ports scan_out[19]]
set_output_delay {*}$ring_outside -min 0 [get_ports scan_out[19]]

# Resets, each launched from its own clock, half their one-period bound outside in either mode. Their bound below
# ignores clock latency, so the delay counts from the clock edge itself and not from a register's arrival.
set reset_budget 500
set_input_delay -clock clk -max $reset_budget [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock ring_clk -max $reset_budget [get_ports ring_rst_n]
set_input_delay -clock ring_clk -min 0 [get_ports ring_rst_n]

# Bound the asynchronous resets to one core period ahead of their synchronizers, and drop their hold checks.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Bound the handshakes between the core and ring clocks to one core period, and drop their hold checks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Time scan enable in the flow's mode at the shift clock, which is the only one that it changes under.
if {$sdc_mode eq "flow"} {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
  set_max_delay $ring_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
}
