# CORE CLOCK
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# scan_en selects the mode: low in func, high in shift
set_case_analysis $scan_enable [get_ports scan_en]

# PORT DRIVE AND LOAD
# The slice's timing views are written without drivers, because write_timing_model folds the clock
# port's driver into every arc
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so they take 10%
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# WEST INPUTS
# Every input leaves a top register and crosses up to 750 um of channel wire, about 700 ps at SS
# with repeaters, so the slice keeps 1136 - 700 ps for its own input path. Outputs, grants and
# ready pulses take the same split on their way east.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set slice_inputs [get_ports {rst_n node_id[*] slice_id[*] in_ls_* in_rf_* grant[*] scan_en scan_in[*]}]
set_input_delay {*}$outside -max 700 $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs

# EAST OUTPUTS
set slice_outputs [get_ports {out_valid out_flit[*] ready[*] in_credit[*] error scan_out[*]}]
set_output_delay {*}$outside -max 700 $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs
