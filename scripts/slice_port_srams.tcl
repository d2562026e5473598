# Whether any port arc of the slice's timing view passes an SRAM macro: paths from an input to a
# macro input pin, from a macro output pin to an output, and from an input to an output, on the
# final database with its SS extraction. The three counts are printed with three controls that must
# find paths, so that an empty answer is not taken from a query that finds nothing. Run by hand:
#   LEVEL=rdc_slice LEVEL_DIR=build/rdc_slice openroad -no_init -exit scripts/slice_port_srams.tcl
# With PORT_SRAMS_NETLIST it reads that netlist instead (its bad case, tests/cases/slice_port_srams_bad.v,
# which it must fail).
set ::clock_tree_built 1
source flow/scripts/load.tcl
source flow/scripts/corners.tcl
if {[info exists ::env(PORT_SRAMS_NETLIST)]} {
  read_libraries
  read_verilog $::env(PORT_SRAMS_NETLIST)
  link_design [file rootname [file tail $::env(PORT_SRAMS_NETLIST)]]
  create_clock -name clk -period 1000 [get_ports clk]
  set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
  set_output_delay 0 -clock clk [all_outputs]
} else {
  load_corners final.odb SS
  read_spef -corner SS $level_dir/final_SS.spef
  set_propagated_clock [all_clocks]
}
set macros [get_cells -quiet {u_*.u_macro u_*/u_macro u_bad_macro}]
if {[llength $macros] == 0} {
  error "no SRAM macro found under u_*.u_macro"
}
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
proc count {args} {
  return [llength [find_timing_paths {*}$args -group_path_count 10]]
}
set through [list \
  "inputs to macro inputs" [count -from [all_inputs] -to $macro_inputs] \
  "macro outputs to outputs" [count -through $macro_outputs -to [all_outputs]] \
  "inputs to outputs" [count -from [all_inputs] -to [all_outputs]]]
set controls [list \
  "inputs to any end" [count -from [all_inputs]] \
  "macro outputs to any end" [count -through $macro_outputs] \
  "any start to outputs" [count -to [all_outputs]]]
puts [format "%d macros, %d input and %d output pins" [llength $macros] [llength $macro_inputs] \
  [llength $macro_outputs]]
set status 0
foreach {label paths} $controls {
  puts [format "control, paths from %-26s %d" $label $paths]
  if {$paths == 0} {
    puts "slice_port_srams: the control query found no path"
    set status 1
  }
}
foreach {label paths} $through {
  puts [format "paths from %-35s %d" $label $paths]
  if {$paths > 0} {
    set status 1
  }
}
puts [expr {$status ? "slice_port_srams: a port arc passes an SRAM, or a control failed" : "slice_port_srams: no port arc passes an SRAM"}]
exit $status
