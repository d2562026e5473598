proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_timing: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path]} {
    puts "flat_timing: FAIL missing input $path"
    exit 1
  }
  return $path
}

# LEVEL VIEWS
# Run in openroad with FLAT_PREPARE set, this writes one level's netlist and parasitics from its
# database: extracted from a routed one (FLAT_EXTRACT=1), else estimated from placement. The kit's
# extraction rules have a single corner, so one SPEF serves both SS and FF.
if {[info exists ::env(FLAT_PREPARE)]} {
  set odb [need_file [need FLAT_PREPARE]]
  set netlist [need FLAT_NETLIST]
  set spef [need FLAT_SPEF]
  file delete -force $netlist $spef
  source flow/scripts/load.tcl
  source flow/scripts/post_route_cells.tcl
  foreach lef $block_lefs {
    need_file $lef
  }
  read_libraries
  read_db $odb
  read_constraints
  if {[info exists ::env(FLAT_EXTRACT)] && $::env(FLAT_EXTRACT)} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [need_file $platform_dir/rcx_patterns.rules]
    write_spef $spef
  } else {
    estimate_parasitics -placement -spef_file $spef
  }
  write_verilog $netlist
  if {![file isfile $spef] || ![file isfile $netlist]} {
    puts "flat_timing: FAIL no netlist or parasitics were written from $odb"
    exit 1
  }
  puts "flat_timing: wrote $netlist and $spef from $odb"
  exit 0
}

set mode [need MODE]
set corner [need CORNER]
set top_netlist [need_file [need TOP_NETLIST]]
set slice_netlist [need_file [need SLICE_NETLIST]]
set top_spef [need TOP_SPEF]
set slice_spef [need SLICE_SPEF]
set parasitics [need PARASITICS]
set sdc [need_file flow/constraints/rdc_top.$mode.sdc]
if {$corner ni {SS FF}} {
  puts "flat_timing: FAIL CORNER is $corner, not SS or FF"
  exit 1
}

# LIBRARIES
# Every threshold flavour is read, since the timing ECO brings in SLVT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach vt {L R SL} {
  foreach group {AO_VT_CORNER_nldm_211120.lib.gz INVBUF_VT_CORNER_nldm_220122.lib.gz
                 OA_VT_CORNER_nldm_211120.lib.gz SIMPLE_VT_CORNER_nldm_211120.lib.gz
                 SEQ_VT_CORNER_nldm_220123.lib} {
    lappend libraries $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list VT ${vt}VT CORNER $corner] $group]
  }
}
# The SRAM macros have a typical view only, read at both corners
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64} {
  lappend libraries $platform_dir/lib/NLDM/$macro.lib
}
foreach library $libraries {
  read_liberty [need_file $library]
}

# DESIGN
puts "read $slice_netlist"
read_verilog $slice_netlist
puts "read $top_netlist"
read_verilog $top_netlist
link_design rdc_top
set slices {}
for {set index 0} {$index < 8} {incr index} {
  set cell [get_cells -quiet u_slice$index]
  if {![llength $cell] || [get_property $cell ref_name] ne "rdc_slice"} {
    puts "flat_timing: FAIL u_slice$index is not an rdc_slice in $top_netlist"
    exit 1
  }
  lappend slices u_slice$index
}

# PARASITICS
need_file $top_spef
need_file $slice_spef
puts "read $top_spef"
read_spef $top_spef
foreach slice $slices {
  read_spef -path $slice $slice_spef
}
puts "read $slice_spef for [join $slices {, }]"
puts "parasitics: $parasitics"

# CONSTRAINTS
# The top's SDC times the flat design. Its derate on the slice's Liberty view matches nothing here,
# because the slice is read as gates.
puts "read $sdc"
read_sdc $sdc
# The slice's own SDC derates its SRAM macros by 10%, since they have a typical view only. The
# top's SDC does not name them, so the same derate is set here.
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# CROSS-BLOCK PATHS
set groups [list \
  "steer register to slice input" [concat [get_pins u_slice*/in_ls_*] [get_pins u_slice*/in_rf_*]] \
  "slice credit to west strip" [get_pins u_slice*/in_credit*] \
  "grant to slice" [get_pins u_slice*/grant*] \
  "slice ready to scheduler" [get_pins u_slice*/ready*] \
  "slice output to east port" [concat [get_pins u_slice*/out_valid] [get_pins u_slice*/out_flit*]] \
  "slice error to registers" [get_pins u_slice*/error] \
  "slice reset stage to slice" [get_pins u_slice*/rst_n]]

proc worst {through side} {
  set ends [find_timing_paths -through $through -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  set path_end [lindex $ends 0]
  return [list [get_property $path_end slack] [get_property [get_property $path_end startpoint] full_name] \
    [get_property [get_property $path_end endpoint] full_name]]
}

set failures 0
puts "\nrdc_top flat, mode $mode, corner $corner"
puts [format "%-30s %10s %10s  %s" "path group" "setup ps" "hold ps" "worst setup path"]
foreach {name through} $groups {
  if {![llength $through]} {
    puts "flat_timing: FAIL no pins for $name"
    incr failures
    continue
  }
  set setup [worst $through max]
  set hold [worst $through min]
  set setup_text [expr {$setup eq "" ? "unconstrained" : [format %.1f [lindex $setup 0]]}]
  set hold_text [expr {$hold eq "" ? "unconstrained" : [format %.1f [lindex $hold 0]]}]
  set route [expr {$setup eq "" ? "" : "[lindex $setup 1] -> [lindex $setup 2]"}]
  puts [format "%-30s %10s %10s  %s" $name $setup_text $hold_text $route]
  if {$setup eq "" || $hold eq "" || [lindex $setup 0] < 0 || [lindex $hold 0] < 0} {
    incr failures
  }
}

# WHOLE DESIGN
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
puts [format "\nsetup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps (%s, %s, %s)" \
  $setup_wns $setup_tns $hold_wns $hold_tns $mode $corner $parasitics]
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends]} {
    set path_end [lindex $ends 0]
    puts [format "worst %s path: %s -> %s" [expr {$side eq "max" ? "setup" : "hold"}] \
      [get_property [get_property $path_end startpoint] full_name] [get_property [get_property $path_end endpoint] full_name]]
  }
}

if {$failures} {
  puts "flat_timing: $failures cross-block groups fail or are unconstrained ($mode, $corner)"
  exit 1
}
puts "flat_timing: cross-block paths met ($mode, $corner)"
