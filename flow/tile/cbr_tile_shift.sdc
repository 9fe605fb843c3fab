# cbr_tile constraints, scan shift mode

source /opt/signoff/sdc.tcl

# Clock, in ps as in the ASAP7 Liberty files
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
set_load 5 [all_outputs]

# Port budgets
# As in the functional mode, the top keeps 40% of the period on each side.
set outside [at_mean_arrival clk]

# Row slot interface
set row_inputs [get_ports {in_*}]
set_input_delay {*}$outside -max 2000 $row_inputs
set_input_delay {*}$outside -min 0 $row_inputs

# Straps
# The cfg_* straps are tied off at the top, differently for each instance,
# so no case analysis can hold them and no register launches them.
set strap_inputs [get_ports {cfg_*}]
# Bound the straps by one period in place of a port budget, because a tie
# settles once after power-up and never switches again
set_max_delay 5000 -ignore_clock_latency -from $strap_inputs
# Drop hold from the straps, because a tie never switches
set_false_path -hold -from $strap_inputs

# Reset and scan
# scan_en is left free, so that its paths to the scan flops and to the clock
# gates' test enables are timed against the same budget as every other input.
set control_inputs [get_ports {rst_n scan_en scan_in}]
set_input_delay {*}$outside -max 2000 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# Result interface and scan output
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
