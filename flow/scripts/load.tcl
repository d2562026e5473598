set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
source flow/settings/common.tcl
source flow/settings/$level.tcl

proc read_libraries {} {
  global tech_lef cell_lefs macro_lefs cell_libs macro_libs block_lefs block_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
  }
  foreach lib [concat $cell_libs $macro_libs $block_libs] {
    read_liberty $lib
  }
}

proc read_constraints {} {
  global platform_dir dont_use_cells level
  read_sdc flow/constraints/$level.func.sdc
  source $platform_dir/setRC.tcl
  foreach pattern $dont_use_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

proc load_stage {input} {
  global level_dir
  read_libraries
  read_db $level_dir/$input
  read_constraints
  set_routing
}

proc set_routing {} {
  global route_top_layer
  set_routing_layers -signal M2-$route_top_layer -clock M2-$route_top_layer
  set_global_routing_layer_adjustment M2-$route_top_layer 0.25
}

proc save_stage {output} {
  global level_dir
  write_db $level_dir/$output.tmp.odb
  file rename -force $level_dir/$output.tmp.odb $level_dir/$output
}
