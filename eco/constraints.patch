--- a/rdc_slice.func.sdc
+++ b/rdc_slice.func.sdc
@@ -1,3 +1,3 @@
-set core_period 1136
+set core_period 1086
 set scan_enable 0
 source flow/constraints/rdc_slice.sdc
--- a/rdc_top.func.sdc
+++ b/rdc_top.func.sdc
@@ -1,3 +1,3 @@
-set core_period 1136
+set core_period 1086
 set scan_enable 0
-source flow/constraints/rdc_top.sdc
+source [file join [file dirname [info script]] rdc_top.sdc]
--- a/rdc_top.shift.sdc
+++ b/rdc_top.shift.sdc
@@ -1,3 +1,3 @@
 set core_period 10000
 set scan_enable 1
-source flow/constraints/rdc_top.sdc
+source [file join [file dirname [info script]] rdc_top.sdc]
--- a/rdc_top.sdc
+++ b/rdc_top.sdc
@@ -77,14 +77,14 @@
 # ASYNCHRONOUS RESETS
 # rst_n and reg_rst_n are asynchronous at the pins and enter two-flop synchronizers, so their paths
 # keep only a datapath bound of one core period and no hold check
-set_max_delay 1136 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
+set_max_delay 1086 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
 set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
 
 # CLOCK CROSSINGS
 # clk and reg_clk are asynchronous. Requests, acknowledges and in-reset flags cross through
 # synchronizers, and the words beside them are held until the handshake completes, so each crossing
 # keeps a datapath bound of one core period and has no hold check.
-set_max_delay 1136 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
+set_max_delay 1086 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
 set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
-set_max_delay 1136 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
+set_max_delay 1086 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
 set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
