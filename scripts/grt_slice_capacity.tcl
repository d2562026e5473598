# Usage: SLICE_LEF=build/rdc_slice/views/rdc_slice.lef openroad -threads 2 -exit scripts/grt_slice_capacity.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set slice_lef $::env(SLICE_LEF)
set work [file normalize [expr {[info exists ::env(WORK)] ? $::env(WORK) : "build/grt_slice_capacity"}]]
file mkdir $work

# ONE SLICE FILLING THE DIE
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $slice_lef
set master [[ord::get_db] findMaster rdc_slice]
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
set netlist [open $work/slice.v w]
puts $netlist "module slice_only ();\n  wire link;\n  rdc_slice u_slice (.clk(link), .error(link));\nendmodule"
close $netlist
read_verilog $work/slice.v
link_design slice_only
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $width $height" -core_area "0 0 $width $height"
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set slice [$block findInst u_slice]
$slice setLocation 0 0
$slice setPlacementStatus FIRM
set_routing_layers -signal M2-M7

# RESOURCE PER TRACK AND ROUTING CELL
proc report_resource {label} {
  global block
  tee -variable route_log {global_route -verbose}
  set grid [$block getGCellGrid]
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  foreach layer {M5 M6 M7} {
    regexp -line "^$layer\\s+\\S+\\s+(\\d+)\\s+(\\d+)" $route_log -> original derated
    set tech_layer [[$block getTech] findLayer $layer]
    set tracks [$block findTrackGrid $tech_layer]
    if {[$tech_layer getDirection] eq "HORIZONTAL"} {
      set count [llength [$tracks getGridY]]
      set edges [expr {$columns - 1}]
    } else {
      set count [llength [$tracks getGridX]]
      set edges [expr {$rows - 1}]
    }
    puts [format "%-8s %s resource %7d, %4d tracks, %3d cell edges, %.2f per track and edge" $label $layer \
      $derated $count $edges [expr {double($derated) / $count / $edges}]]
  }
}
report_resource stock

# Marking every via but the M6 one as a default takes M6 out of the router's transition layers
set marks {}
foreach via [[$block getTech] getVias] {
  if {[[$via getBottomLayer] getName] ne "M6"} {
    lappend marks [odb::dbStringProperty_create $via OR_DEFAULT ""]
  }
}
report_resource marked
foreach mark $marks {
  odb::dbProperty_destroy $mark
}
