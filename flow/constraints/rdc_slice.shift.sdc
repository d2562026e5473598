set core_period 10000
set scan_enable 1
source flow/constraints/rdc_slice.sdc
