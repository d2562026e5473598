# POST-ROUTE CELLS
# The stages up to the detailed route use the settings' Vt list alone. From the post-route repair on,
# a level may also use the Vt flavours in post_route_vts (its settings' ECO section): the repair may
# swap cells to them, and every later stage reads their LEF and Liberty, fills beside them and
# merges their layouts. Sourced after load.tcl; it changes nothing for a level without the setting.
proc use_post_route_cells {} {
  global post_route_vts vt_list cell_lefs cell_libs dont_use_cells platform_dir corner
  if {![info exists post_route_vts]} {
    return
  }
  foreach vt $post_route_vts {
    if {$vt in $vt_list} {
      continue
    }
    lappend vt_list $vt
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    foreach group {AO_VT_CORNER_nldm_211120.lib.gz INVBUF_VT_CORNER_nldm_220122.lib.gz
                   OA_VT_CORNER_nldm_211120.lib.gz SIMPLE_VT_CORNER_nldm_211120.lib.gz
                   SEQ_VT_CORNER_nldm_220123.lib} {
      set name [string map [list VT ${vt}VT CORNER $corner] $group]
      lappend cell_libs $platform_dir/lib/NLDM/asap7sc7p5t_$name
    }
    set dont_use_cells [lsearch -all -inline -not -exact $dont_use_cells *_$vt]
  }
}
use_post_route_cells

# A database from before the repair holds no cell library of those Vt flavours, and read_db drops
# the libraries that load_corners read ahead of it (ORD-2056 then marks their Liberty cells
# dont-use, and repair_design stopped in getBufferList). Such a database is read first, and the
# LEFs that it lacks after it, before the Liberty.
proc load_post_route {input corner_names} {
  global cell_lefs platform_dir level_dir
  source $platform_dir/liberty_suppressions.tcl
  read_db $level_dir/$input
  foreach lef $cell_lefs {
    if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
      read_lef -library $lef
    }
  }
  define_corners {*}$corner_names
  foreach corner_name $corner_names {
    foreach lib [corner_libraries $corner_name] {
      read_liberty -corner $corner_name $lib
    }
  }
  read_constraints
  set_routing
}
