# Decoder partition constraints

source /opt/signoff/sdc.tcl

# Core clock
set clock_period [expr {$sdc_mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% because their views are typical only, and their setup checks too; an early derate on
# their checks would shorten the hold that they need.
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Hold scan shift off in functional mode and on in shift mode, so each mode times only its own paths. The flow's
# own mode leaves it free, so that hold repair covers the shift paths as well.
if {$sdc_mode ne "flow"} {
  set_case_analysis [expr {$sdc_mode eq "func" ? 0 : 1}] [get_ports scan_en]
}

# Port drivers and loads
set data_inputs [all_inputs -no_clocks]
set data_outputs [all_outputs]
if {![info exists ::sdc_no_driver]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat [get_ports clk] $data_inputs]
}
set_load 4 $data_outputs

# Registered ports on both sides: half the period each way
set outside [at_mean_arrival clk]
set port_budget [expr {$clock_period / 2}]
set_input_delay {*}$outside -max $port_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $port_budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Time scan enable in the flow's mode at the shift clock, which is the only one that it changes under.
if {$sdc_mode eq "flow"} {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}
