set core_period 1136
set scan_enable 0
source flow/constraints/rdc_top.sdc
