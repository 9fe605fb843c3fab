# cbr_top scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock
set period 5000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM has only a typical view, so its delays carry a wider derate at
# every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Port drivers and loads
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
set outside [at_mean_arrival clk]
set budget [expr {0.4 * $period}]

# Every port gets 40% of the shift period
# scan_en is left free, so that its paths to the scan flops, the tiles and the
# clock gates' test enables are timed against this budget, in shift and in
# capture.
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
