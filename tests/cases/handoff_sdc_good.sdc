current_design rdc_slice
create_clock -name clk -period 1136.000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_case_analysis 0 [get_ports {scan_en}]
set_load -pin_load 5.000 [get_ports {out_valid}]
set_timing_derate -early 0.950
set_input_delay 700.000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {job_target[4]$_DFFE_PP_/CLK}] [get_ports {in_ls_valid}]
set_output_delay 700.000 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_valid}]
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {in_ls_valid}]\
           [get_ports {scan_en}]] 1136.000
set_false_path -hold\
    -from [list [get_ports {in_ls_valid}]\
           [get_ports {scan_en}]]
