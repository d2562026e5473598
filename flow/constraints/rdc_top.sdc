# CORE CLOCK
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# REGISTER PORT CLOCK
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# MODE
# scan_en selects the mode: low in func, high in shift
set_case_analysis $scan_enable [get_ports scan_en]

# PORT DRIVE AND LOAD
# The top's timing views are written without drivers, because write_timing_model folds the clock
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
# The slice takes these common 5% too. Its views are written for SS, TT and FF from its own cells'
# Liberty, and none of its port arcs passes an SRAM, whose typical-only view takes 10% inside the
# slice: on b15e's final slice, scripts/slice_port_srams.tcl finds no path from an input to a macro
# pin, from a macro pin to an output, or from an input to an output (r42).

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# LOCAL-SOCKET LINK
set_input_delay {*}$core_side -max 440 [get_ports {ls_in_valid ls_in_flit[*] ls_out_credit[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {ls_in_valid ls_in_flit[*] ls_out_credit[*]}]
set_output_delay {*}$core_side -max 450 [get_ports {ls_out_valid ls_out_flit[*] ls_in_credit[*]}]
set_output_delay {*}$core_side -min 0 [get_ports {ls_out_valid ls_out_flit[*] ls_in_credit[*]}]

# REMOTE-FABRIC LINK
set_input_delay {*}$core_side -max 500 [get_ports {rf_in_valid rf_in_flit[*] rf_out_credit[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {rf_in_valid rf_in_flit[*] rf_out_credit[*]}]
set_output_delay {*}$core_side -max 540 [get_ports {rf_out_valid rf_out_flit[*] rf_in_credit[*]}]
set_output_delay {*}$core_side -min 0 [get_ports {rf_out_valid rf_out_flit[*] rf_in_credit[*]}]

# REGISTER PORT
# A fifth of the 10 ns register clock on each side
set_input_delay {*}$register_side -max 2000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_side -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_side -max 2000 [get_ports {reg_ack reg_rdata[*] reg_error}]
set_output_delay {*}$register_side -min 0 [get_ports {reg_ack reg_rdata[*] reg_error}]

# SCAN
# A fifth of the mode's period. Chain 187 belongs to reg_clk and all others to clk.
set scan_budget [expr {0.2 * $core_period}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 187} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_side -max $scan_budget [get_ports [concat $core_scan_in scan_en]]
set_input_delay {*}$core_side -min 0 [get_ports [concat $core_scan_in scan_en]]
set_output_delay {*}$core_side -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_side -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register_side -max 2000 [get_ports {scan_in[187]}]
set_input_delay {*}$register_side -min 0 [get_ports {scan_in[187]}]
set_output_delay {*}$register_side -max 2000 [get_ports {scan_out[187]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[187]}]

# ASYNCHRONOUS RESETS
# rst_n and reg_rst_n are asynchronous at the pins and enter two-flop synchronizers, so their paths
# keep only a datapath bound of one core period and no hold check
set_max_delay 1136 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CLOCK CROSSINGS
# clk and reg_clk are asynchronous. Requests, acknowledges and in-reset flags cross through
# synchronizers, and the words beside them are held until the handshake completes, so each crossing
# keeps a datapath bound of one core period and has no hold check.
set_max_delay 1136 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1136 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
