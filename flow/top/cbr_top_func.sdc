# cbr_top functional mode

source /opt/signoff/sdc.tcl

# Core clock
set period 888.889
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

# Scan enable
# The flow leaves scan_en free, so that shift paths get hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Hold scan_en low, because the functional mode never shifts
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Time scan_en in the flow against the shift mode's budget
    # The shift mode gives scan_en 3.0 ns from the port to a scan enable and
    # 1.0 ns from the port to scan_out (40% of its 5.0 ns period at each
    # port). Three functional periods less the 400 ps input delay leave the
    # flow 2.27 ns to a scan enable, and two periods less both port delays
    # leave 0.98 ns to scan_out, so the flow builds scan_en's fan-out to a
    # tighter target than sign-off's. These multicycle paths stand only in
    # the flow: sign-off holds scan_en at 0 in this mode and times every
    # path from it without exception in the shift mode. Hold stays at the
    # launch edge, so that the flow repairs the hold that the shift mode
    # checks.
    set_multicycle_path -setup 3 -from [get_ports scan_en]
    set_multicycle_path -hold 2 -from [get_ports scan_en]
    set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_ports scan_out*]
    set_multicycle_path -hold 1 -from [get_ports scan_en] -to [get_ports scan_out*]
}

# Port drivers and loads
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# Input streams
set stream_inputs [get_ports {s_col_tdata* s_col_tvalid s_col_tlast s_col_tuser
                              s_his_tdata* s_his_tvalid s_his_tlast
                              s_ids_tdata* s_ids_tvalid s_ids_tlast}]
set stream_ready [get_ports {s_col_tready s_his_tready s_ids_tready}]
set_input_delay {*}$outside -max 400 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 400 $stream_ready
set_output_delay {*}$outside -min 0 $stream_ready

# Output stream
set result_outputs [get_ports {m_out_tdata* m_out_tvalid m_out_tlast}]
set_output_delay {*}$outside -max 355 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
set_input_delay {*}$outside -max 355 [get_ports m_out_tready]
set_input_delay {*}$outside -min 0 [get_ports m_out_tready]

# Reset and test ports
set test_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 400 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
