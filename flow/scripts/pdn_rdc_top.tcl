set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# STANDARD CELL GRID
# Rails and M5 straps feed the strips and channels, and M8 and M9 carry power over the whole die
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_strap_width -spacing $pdn_strap_spacing \
  -pitch $pdn_strap_pitch -offset $pdn_strap_offset
# The slices' own M8 pairs, below, leave the die's pattern out over the slices. One pair of the
# die's pattern is centred between the rows. Without it pdngen fills the channel with a pair of its
# own, and it drops a slice strap that comes closer than about 2 um to a strap of another
# pattern.
set slice_master [[ord::get_db] findMaster rdc_slice]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set slice_rows {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $slice_master} {
    lappend slice_rows [expr {[[$inst getBBox] yMin] / double($dbu)}] [expr {[[$inst getBBox] yMax] / double($dbu)}]
  }
}
lassign [lsort -real -unique $slice_rows] south_low south_high north_low north_high
set core_low [expr {double([$core yMin]) / $dbu}]
set core_high [expr {double([$core yMax]) / $dbu}]

# pdngen keeps a strap only inside the core and the slice's halo, and drops one that ends right on
# their edge, so the outer straps stay 0.02 um inside
set room_low [expr {min($macro_halo, $south_low - $core_low) - 0.02}]
set room_high [expr {min($macro_halo, $core_high - $north_high) - 0.02}]
set overlap_low [expr {$pdn_slice_m8_width - $room_low}]
set overlap_high [expr {$pdn_slice_m8_width - $room_high}]
set channel_low [expr {$south_high + $room_high}]
set channel_high [expr {$north_low - $room_low}]
set pair_height [expr {2 * $pdn_m8_width + $pdn_upper_spacing}]
set m8_low [expr {($channel_low + $channel_high - $pair_height) / 2}]
set m8_offset [expr {fmod($m8_low + $pdn_m8_width / 2 - $core_low, $pdn_m8_pitch)}]
puts [format "Die M8 pair between the rows at %.3f um, %.3f um from the slice straps" \
  $m8_low [expr {$m8_low - $channel_low}]]
if {$m8_low - $channel_low < $pdn_strap_clearance} {
  error "the die's M8 pair between the rows is too wide for the centre channel"
}
add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width -spacing $pdn_upper_spacing \
  -pitch $pdn_m8_pitch -offset $m8_offset -extend_to_boundary -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $pdn_m9_width -spacing $pdn_upper_spacing \
  -pitch $pdn_m9_pitch -offset $pdn_m9_offset -extend_to_boundary -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Split cuts put a single V5 and V6 cut on every other M6 track. The global router then counts
# the tracks between the cuts as free, where the full arrays left it no M6 in the rows under the
# straps (build-s5t) and broke the V6 spacing rule. pdngen puts a 54 nm M6 patch on each
# cut, though, which is too close to the tracks beside it for the detailed router (r23). V7 lands
# on the M7 column of the stack and keeps its full array. The strips and channels carry the top's
# own cells only, so their stacks take a cut on every fourth track.
set split_cuts [list M6 $pdn_split_pitch]
add_pdn_connect -grid core -layers {M5 M8} -split_cuts [list M6 $pdn_core_split_pitch] -ongrid {M6 M7}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# Each slice gets its own M8 pairs, placed from its edges, so that both rows see the same pairs.
# A pair stands at each edge, where the slice's M5 pin straps end. The outer strap of an edge pair
# overlaps the slice only as far as the room outside requires, so that the other net's strap
# comes as close to the edge as the 1 um spacing allows. On the centre line, where sign-off draws
# part of each pin strap's current, a VDD strap is centred between two VSS straps. VDD gets the
# centred strap because its outer edge strap has the smaller overlap.
set width $pdn_slice_m8_width
set half_pairs [expr {($pdn_slice_pairs - 1) / 2}]
set centre [expr {$slice_height / 2}]
set gap_low [expr {$overlap_low + $pdn_upper_spacing / 2}]
set gap_high [expr {$slice_height - $overlap_high - $pdn_upper_spacing / 2}]
set gap_centre [expr {$centre + $width / 2 + $pdn_upper_spacing / 2}]
set pitch_low [expr {floor(($gap_centre - $gap_low) / $half_pairs * 500) / 500.0}]
set pitch_high [expr {floor(($gap_high - $gap_centre) / $half_pairs * 500) / 500.0}]
set strap_offset [expr {-$pdn_upper_spacing / 2 - $width / 2}]
puts [format "Slice M8 pairs: %d at %.3f and %.3f um, edge straps %.3f and %.3f um over the slice" \
  $pdn_slice_pairs $pitch_low $pitch_high $overlap_low $overlap_high]
define_pdn_grid -name slice -voltage_domains CORE -macro -orient {R0 MX} -grid_over_boundary \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -cells rdc_slice -starts_with POWER
add_pdn_stripe -grid slice -layer M8 -width $width -spacing $pdn_upper_spacing -pitch $pitch_low \
  -offset [expr {$gap_centre - $half_pairs * $pitch_low + $strap_offset}] \
  -number_of_straps [expr {$half_pairs + 1}] -starts_with POWER
add_pdn_stripe -grid slice -layer M8 -width $width -spacing $pdn_upper_spacing -pitch $pitch_high \
  -offset [expr {$gap_centre + $pitch_high + $strap_offset}] -number_of_straps $half_pairs -starts_with POWER
# The VSS strap below the centred VDD is a pattern of its own, and pdngen drops a strap that comes
# closer than about 2 um to one of another pattern (kept at 2.08 and 2.2, dropped at 2.0)
add_pdn_stripe -grid slice -layer M8 -width $width -spacing $pdn_upper_spacing -pitch $pitch_low \
  -offset [expr {$centre - $width - $pdn_strap_clearance}] -number_of_straps 1 -nets VSS
add_pdn_connect -grid slice -layers {M5 M8} -split_cuts $split_cuts -ongrid {M6 M7}
add_pdn_connect -grid slice -layers {M8 M9} -cut_pitch 0.114

# The grid is built here rather than by the stage's own pdngen, since the bump pins below must
# come after it: drawn first, they kept pdngen from putting V8 under them. The reset leaves the
# stage's call nothing to build.
pdngen
pdngen -reset

# THINNED CUTS
# Each cut's M6 patch blocks its own track and the two beside it, so with a cut on every other M6
# track no signal passes under a strap. pdngen takes one cut pitch for a whole grid, so the V5 and
# V6 cuts of the centre line's straps, and of the pdn_centre_thin_pairs pairs on either side, are
# thinned here to one on every fourth track, with the M6 patch that pdngen draws apart from each cut.
set m6_grid [$block findTrackGrid [$tech findLayer M6]]
lassign [$m6_grid getGridPatternY 0] m6_origin - m6_pitch
set split_step [expr {round($pdn_split_pitch * $dbu / $m6_pitch)}]
set keep_every [expr {round($pdn_centre_split_pitch * $dbu / $m6_pitch)}]
set half_band [expr {round((1.5 * $width + $pdn_strap_clearance + $pdn_upper_spacing
  + $pdn_centre_thin_pairs * max($pitch_low, $pitch_high)) * $dbu)}]
set bands {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $slice_master} {
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend bands [list [$box xMin] [$box xMax] [expr {$middle - $half_band}] [expr {$middle + $half_band}]]
  }
}
set thinned 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ni {M5 M6}} {
          continue
        }
      } elseif {[[$box getTechLayer] getName] ne "M6" || [$box getDY] > $m6_pitch
          || [$box getDX] > 2 * $m6_pitch} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set track [expr {round(double($y - $m6_origin) / $m6_pitch)}]
      if {$track % $keep_every < $split_step} {
        continue
      }
      foreach band $bands {
        lassign $band x_low x_high y_low y_high
        if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
          odb::dbSBox_destroy $box
          incr thinned
          break
        }
      }
    }
  }
}
puts "Thinned cuts: $thinned V5 and V6 cuts and M6 patches removed"

# BUMP PINS
# Power enters at flip-chip bumps, VDD and VSS on interleaved square arrays. Each bump's pin is
# the part of its net's M9 straps under the pad, so sign-off feeds the grid there only.
# The straps are those that pdngen draws from the settings above, VDD first in each pitch.
set pin_layer [$tech findLayer M9]
foreach {net_name sig_type} {VDD POWER VSS GROUND} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no supply net $net_name"
  }
  $net setSpecial
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType $sig_type
  $bterm setIoType INOUT
  $bterm setSpecial
}
set pitch [expr {round($pdn_bump_pitch * $dbu)}]
set half_pad [expr {round($pdn_bump_pad * $dbu / 2)}]
set columns [expr {int([$die dx] / $pitch)}]
set rows [expr {int([$die dy] / $pitch)}]
set array_x [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $pitch) / 2}]
set array_y [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $pitch) / 2}]
set strap_width [expr {round($pdn_m9_width * $dbu)}]
set strap_pitch [expr {round($pdn_m9_pitch * $dbu)}]
set strap_start [expr {[$core xMin] + round(($pdn_m9_offset - $pdn_m9_width / 2) * $dbu)}]
set net_step [expr {round(($pdn_m9_width + $pdn_upper_spacing) * $dbu)}]
set bump_count 0
foreach {net_name shift} {VDD 0 VSS 1} {
  set bterm [$block findBTerm $net_name]
  set first [expr {$strap_start + $shift * $net_step}]
  for {set row -1} {$row <= $rows} {incr row} {
    for {set column -1} {$column <= $columns} {incr column} {
      set x [expr {$array_x + $column * $pitch + $shift * $pitch / 2}]
      set y [expr {$array_y + $row * $pitch + $shift * $pitch / 2}]
      if {$x - $half_pad < [$die xMin] || $x + $half_pad > [$die xMax]
          || $y - $half_pad < [$die yMin] || $y + $half_pad > [$die yMax]} {
        continue
      }
      set pin ""
      set low [expr {$first + max(0, ($x - $half_pad - $first + $strap_pitch - 1) / $strap_pitch) * $strap_pitch}]
      for {set strap $low} {$strap + $strap_width <= $x + $half_pad} {incr strap $strap_pitch} {
        if {$pin eq ""} {
          set pin [odb::dbBPin_create $bterm]
          $pin setPlacementStatus FIRM
          incr bump_count
        }
        odb::dbBox_create $pin $pin_layer $strap [expr {$y - $half_pad}] [expr {$strap + $strap_width}] \
          [expr {$y + $half_pad}]
      }
    }
  }
}
puts "Bump pins: $bump_count at $pdn_bump_pitch um on each net"
