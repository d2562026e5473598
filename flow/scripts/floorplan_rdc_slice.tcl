set site_width 0.054
set row_height 0.27

# MACROS BY MASTER
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set data_macros [macros_of fakeram_256x128]
set lookup_macros [macros_of fakeram7_128x64]
set buffer_macros [macros_of fakeregfile_64x64]
if {[llength $data_macros] != 8 || [llength $lookup_macros] != 5 || [llength $buffer_macros] != 1} {
  error "expected 8 + 5 + 1 macros, found [llength $data_macros] + [llength $lookup_macros] + [llength $buffer_macros]"
}

# OUTLINE
# The data row of four facing pairs sets the width, and the area at the target utilization sets the height.
set data_master [[lindex $data_macros 0] getMaster]
set data_width [expr {double([$data_master getWidth]) / $dbu}]
set data_height [expr {double([$data_master getHeight]) / $dbu}]
set pair_width [expr {2 * $data_width + $data_channel}]
set core_width [expr {ceil(4 * $pair_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
if {$core_height / $core_width > $floorplan_max_aspect || $core_width / $core_height > $floorplan_max_aspect} {
  error [format "core %.1f x %.1f um is over the aspect limit" $core_width $core_height]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# DATA ROW
# The pin edges of each pair face the channel between them
lassign $data_pair_orient left_orient right_orient
set data_y [expr {$core_margin + $data_row_offset}]
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$core_margin + $pair * $pair_width}]
  place_macro -macro_name [[lindex $data_macros [expr {2 * $pair}]] getName] \
    -location [list $x $data_y] -orientation $left_orient -exact
  place_macro -macro_name [[lindex $data_macros [expr {2 * $pair + 1}]] getName] \
    -location [list [expr {$x + $data_width + $data_channel}] $data_y] -orientation $right_orient -exact
}

# SECOND ROW
# Two macros sit back to back over each junction between pairs, with their pins turned outward,
# so that the column above every pin channel stays open.
set second_y [expr {ceil(($data_y + $data_height + $second_row_gap) / $row_height) * $row_height}]
set second_row [concat $lookup_macros $buffer_macros]
for {set junction 1} {$junction < 4} {incr junction} {
  set x [expr {$core_margin + $junction * $pair_width}]
  set left [lindex $second_row [expr {2 * ($junction - 1)}]]
  set right [lindex $second_row [expr {2 * ($junction - 1) + 1}]]
  set left_width [expr {double([[$left getMaster] getWidth]) / $dbu}]
  place_macro -macro_name [$left getName] -location [list [expr {$x - $left_width}] $second_y] \
    -orientation R0 -exact
  place_macro -macro_name [$right getName] -location [list $x $second_y] -orientation MY -exact
}

# KEEP-OUTS
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat $data_macros $second_row] {
  odb::dbBox_create $inst $halo $halo $halo $halo
  $inst setPlacementStatus FIRM
}

# PIN CHANNELS
# Soft blockages keep global placement out of the data pin channels and the columns above them,
# which the pin wiring needs, while repair and legalization may still use them.
set channel_top [expr {$second_y + double([[[lindex $second_row 0] getMaster] getHeight]) / $dbu}]
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$core_margin + $pair * $pair_width + $data_width + $macro_halo}]
  create_blockage -soft -region [list $x $data_y [expr {$x + $data_channel - 2 * $macro_halo}] $channel_top]
}

# PINS
# Inputs on the west edge and outputs on the east edge, in the north part of each edge, which faces
# the top's centre channel. The outer data macros stand flush with the side edges, so no pin may
# lie beside them.
set pin_low [expr {max($die_height * (1.0 - $pin_window), $data_y + $data_height + $macro_halo + 1.0)}]
set pin_high $die_height
set_io_pin_constraint -direction INPUT -region left:$pin_low-$pin_high
set_io_pin_constraint -direction OUTPUT -region right:$pin_low-$pin_high
place_pins -hor_layers $pin_layers -ver_layers {M3 M5} -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks
