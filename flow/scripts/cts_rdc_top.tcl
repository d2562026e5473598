source flow/scripts/load.tcl
source flow/scripts/corners.tcl
# Both corners are loaded so that hold is repaired at FF as well. Repaired at SS alone, the link
# inputs kept +7.5 ps after the tree and missed by 22.3 ps at FF on the global route (build-top8b).
load_corners placed.odb $timing_corners
set slow_corner [lindex $timing_corners 0]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $level_dir/reports
set_wire_rc -clock -layer $cts_wire_layer

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# SLICE INSERTION DELAY
# The slice's Liberty view gives the latency from its clk pin to its registers as the clock tree
# paths of that pin. A view written before the slice has a tree gives zero for the early path, and
# its late path is only the unbuffered clock net, so the planned figure stands in until then.
proc clock_tree_path {lib_file kind} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\x7b\s*values\("([0-9.]+)"\)}
  if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
    error "$lib_file has no ${kind}_clock_tree_path on clk"
  }
  return $value
}
set slice_lib [lindex $block_libs 0]
set slice_early [clock_tree_path $slice_lib min]
set slice_late [clock_tree_path $slice_lib max]
if {$slice_early > 0} {
  set slice_insertion [expr {($slice_early + $slice_late) / 2}]
  set insertion_source "the slice view ($slice_early to $slice_late ps)"
} else {
  set slice_insertion $cts_slice_insertion_planned
  set insertion_source "the planned figure, because the slice view has no tree (early 0, late $slice_late ps)"
}
puts [format "Slice insertion delay %.1f ps from %s" $slice_insertion $insertion_source]

# SLICE ARRAY
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rdc_slice"} {
    lappend slices $inst
  }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
set south_top [[[lindex $slices 0] getBBox] yMax]
set north_bottom [[[lindex $slices 4] getBBox] yMin]
set centre_y [expr {($south_top + $north_bottom) / 2}]
set core_box [$block getCoreArea]
set core [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]
source flow/scripts/legalize_rdc_top.tcl

# The channel west of each column, or the west strip for column 0
set halo [um $macro_halo]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  set slice_west [[[lindex $slices $column] getBBox] xMin]
  if {$column == 0} {
    lappend column_x [expr {$slice_west - $halo - [um $cts_strip_inset]}]
  } else {
    set previous_east [[[lindex $slices [expr {$column - 1}]] getBBox] xMax]
    lappend column_x [expr {($previous_east + $slice_west) / 2}]
  }
}
set middle_channel_x [expr {([[[lindex $slices 1] getBBox] xMax] + [[[lindex $slices 2] getBBox] xMin]) / 2}]

# Both strip spines stand at the same distance from the middle channel, the west one at the centre of
# its strip, so that the two strips are fed by mirrored runs
set west_box [dict get $fence_boxes west_strip]
set east_box [dict get $fence_boxes east_strip]
set strip_reach [expr {$middle_channel_x - ([lindex $west_box 0] + [lindex $west_box 2]) / 2}]
set spine_x [dict create west [expr {$middle_channel_x - $strip_reach}] \
  east [expr {$middle_channel_x + $strip_reach}]]
if {[dict get $spine_x east] <= [lindex $east_box 0] || [dict get $spine_x east] >= [lindex $east_box 2]} {
  error "the east spine at [dict get $spine_x east] falls outside the east strip, which no longer mirrors the west one"
}

# TRUNK BUFFERS
set clock_net [[$block findBTerm clk] getNet]
set buffer_master [[ord::get_db] findMaster $cts_trunk_buffer]
set trunk_count 0
proc add_buffer {name x y input_net} {
  global block buffer_master trunk_count
  set inst [odb::dbInst_create $block $buffer_master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  incr trunk_count
  return $output
}

# A straight run to (x, y) in even stages of at most cts_trunk_stage, the last buffer at the end.
# Runs of equal length get equal stages, which keeps mirrored branches equal whatever layers the
# router gives them.
proc add_run {name from_x from_y to_x to_y input_net} {
  global cts_trunk_stage
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {max(1, int(ceil($length / double([um $cts_trunk_stage]))))}]
  set net $input_net
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$from_x + ($to_x - $from_x) * $step / double($count)}]
    set y [expr {$from_y + ($to_y - $from_y) * $step / double($count)}]
    set net [add_buffer [expr {$step == $count ? $name : "${name}_$step"}] $x $y $net]
  }
  return $net
}

# Sinks on the port net: slices, and the rest by where they stand
set slice_pins {}
set other_sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "rdc_slice"} {
    dict set slice_pins [$inst getName] $iterm
  } else {
    lappend other_sinks $iterm
  }
}
if {[dict size $slice_pins] != 8} {
  error "the clock port reaches [dict size $slice_pins] slices, expected 8"
}

# Root at the pin, then down the middle channel to the hub in the centre channel
set root_y [expr {[$core_box yMax] - [um 3.0]}]
set root_net [add_buffer clock_trunk_root $middle_channel_x $root_y $clock_net]
set hub_net [add_run clock_trunk_hub $middle_channel_x $root_y $middle_channel_x $centre_y $root_net]

# SLICE H-TREE
set west_half_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set east_half_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]
set centre_x [expr {($west_half_x + $east_half_x) / 2}]
set centre_net [add_run clock_trunk_centre $middle_channel_x $centre_y $centre_x $centre_y $hub_net]
set half_nets [list \
  [add_run clock_trunk_west $centre_x $centre_y $west_half_x $centre_y $centre_net] \
  [add_run clock_trunk_east $centre_x $centre_y $east_half_x $centre_y $centre_net]]
set column_nets {}
for {set column 0} {$column < 4} {incr column} {
  set half_x [expr {$column < 2 ? $west_half_x : $east_half_x}]
  lappend column_nets [add_run clock_trunk_column$column $half_x $centre_y [lindex $column_x $column] \
    $centre_y [lindex $half_nets [expr {$column / 2}]]]
}

# Slice taps beside each slice's clk pin, one buffer per slice
set slice_taps {}
for {set index 0} {$index < 8} {incr index} {
  set slice [lindex $slices $index]
  set pin [dict get $slice_pins [$slice getName]]
  set pin_box [$pin getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set column [expr {$index % 4}]
  set tap_net [add_buffer clock_tap_slice$index [lindex $column_x $column] $pin_y \
    [lindex $column_nets $column]]
  $pin disconnect
  $pin connect $tap_net
  lappend slice_taps clock_tap_slice$index
}

# STRIP SPINES
# Each strip gets a mirrored run from the hub along the centre channel, then a spine north and south
# with two leaf taps on each arm, an eighth of the core's height either side of the arm's end. Every
# register and clock gate of a strip hangs on the leaf tap nearest to it, so the port registers that
# line each strip's edge get taps of equal depth over its whole height. A leaf tap drives its clock
# gates directly and its ungated registers through a register tap, which stands in for the gate, so
# that each group can be padded on its own.
set core_height [expr {[$core_box yMax] - [$core_box yMin]}]
set leaf_taps {}
foreach side {west east} {
  set x [dict get $spine_x $side]
  set strip_net [add_run clock_trunk_${side}_strip $middle_channel_x $centre_y $x $centre_y $hub_net]
  foreach {arm sign} {south -1 north 1} {
    set arm_y [expr {$centre_y + $sign * $core_height / 4}]
    set arm_net [add_run clock_spine_${side}_$arm $x $centre_y $x $arm_y $strip_net]
    foreach {position offset} {inner -1 outer 1} {
      set tap_y [expr {$arm_y + $sign * $offset * $core_height / 8}]
      set name clock_tap_${side}_${arm}_$position
      add_buffer $name $x $tap_y $arm_net
      lappend leaf_taps [list $name $side $x $tap_y]
    }
  }
}

# Registers outside both strips (the reset synchronizer and the slice reset stages) stand along the
# centre channel and hang on a tap at the nearest column's trunk buffer. One tap at the hub for all
# of them left the tree builder a branch 600 um wide, whose nearest register was 36 ps early at SS
# and 88 ps at FF (build-clk/p2).
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $column_x $column]
  add_buffer clock_tap_middle_$column $x $centre_y [lindex $column_nets $column]
  lappend leaf_taps [list clock_tap_middle_$column middle $x $centre_y]
}

proc nearest_tap {x y} {
  global leaf_taps west_box east_box dbu
  set side middle
  foreach {name box} [list west $west_box east $east_box] {
    lassign $box x_low y_low x_high y_high
    if {$x >= $x_low - 2 * $dbu && $x <= $x_high + 2 * $dbu} {
      set side $name
    }
  }
  set best ""
  foreach tap $leaf_taps {
    lassign $tap name tap_side tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$tap_side eq $side && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $name]
    }
  }
  return [lindex $best 1]
}

# The registers of a placement cluster hang on the tap nearest their mean location. Split between the
# east strip's two inner taps, the arbiter's launch and capture registers shared the tree only down
# to the strip's run, and the derates on the rest cost its worst path 44 ps on the global route
# (build-grid7/p1w), against 16 ps on one tap (build-top8).
# A tap group of the settings is kept on one tap in the same way, without a placement cluster, so
# that its launching registers and the clock gates that capture from them share the tree down to
# that tap.
proc tap_group_of {name} {
  global cts_tap_groups
  foreach {group patterns} $cts_tap_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return [cluster_of $name]
}

set cluster_sums [dict create]
foreach iterm $other_sinks {
  set inst [$iterm getInst]
  set cluster [tap_group_of [$inst getName]]
  if {$cluster ne ""} {
    lassign [$inst getLocation] x y
    dict lappend cluster_sums $cluster [list $x $y]
  }
}
set cluster_taps [dict create]
dict for {cluster locations} $cluster_sums {
  set x [expr {[tcl::mathop::+ {*}[lmap location $locations {lindex $location 0}]] / double([llength $locations])}]
  set y [expr {[tcl::mathop::+ {*}[lmap location $locations {lindex $location 1}]] / double([llength $locations])}]
  dict set cluster_taps $cluster [nearest_tap $x $y]
  puts [format "Cluster %s: %d registers on %s" $cluster [llength $locations] [dict get $cluster_taps $cluster]]
}

# Index of the early register pattern that a name matches, or -1
proc early_index {name} {
  global cts_early_registers
  set index 0
  foreach {pattern offset} $cts_early_registers {
    if {[string match $pattern $name]} {
      return $index
    }
    incr index
  }
  return -1
}

set tap_registers [dict create]
set tap_gates [dict create]
set tap_early [dict create]
foreach iterm $other_sinks {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set cluster [tap_group_of [$inst getName]]
  set tap [expr {$cluster ne "" ? [dict get $cluster_taps $cluster] : [nearest_tap $x $y]}]
  set early [early_index [$inst getName]]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict lappend tap_gates $tap $iterm
  } elseif {$early >= 0} {
    dict lappend tap_early $tap [list $early $iterm]
  } else {
    dict lappend tap_registers $tap $iterm
  }
}
set tree_roots {}
set register_taps {}
set early_offsets [dict create]
set used_taps {}
foreach tap $leaf_taps {
  lassign $tap name side x y
  set tap_net [[[$block findInst $name] findITerm Y] getNet]
  if {[dict exists $tap_gates $name]} {
    foreach iterm [dict get $tap_gates $name] {
      $iterm disconnect
      $iterm connect $tap_net
    }
  }
  if {[dict exists $tap_registers $name]} {
    set register_net [add_buffer ${name}_registers $x $y $tap_net]
    foreach iterm [dict get $tap_registers $name] {
      $iterm disconnect
      $iterm connect $register_net
    }
    lappend tree_roots $register_net
    lappend register_taps ${name}_registers
  }
  # Early registers get a register tap of their own, so that the balance can give it fewer pads
  if {[dict exists $tap_early $name]} {
    set early_nets [dict create]
    foreach entry [dict get $tap_early $name] {
      lassign $entry index iterm
      if {![dict exists $early_nets $index]} {
        dict set early_nets $index [add_buffer ${name}_early_$index $x $y $tap_net]
        lappend tree_roots [dict get $early_nets $index]
        lappend register_taps ${name}_early_$index
        dict set early_offsets ${name}_early_$index [lindex $cts_early_registers [expr {2 * $index + 1}]]
      }
      $iterm disconnect
      $iterm connect [dict get $early_nets $index]
      puts [format "Early register %s on %s_early_%d" [[$iterm getInst] getName] $name $index]
    }
  }
  if {![dict exists $tap_gates $name] && ![dict exists $tap_registers $name] && ![dict exists $tap_early $name]} {
    set inst [$block findInst $name]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $tap_net
    incr trunk_count -1
    continue
  }
  lappend used_taps $tap
  puts [format "Leaf tap %-28s %3d clock gates, %4d registers" $name \
    [expr {[dict exists $tap_gates $name] ? [llength [dict get $tap_gates $name]] : 0}] \
    [expr {[dict exists $tap_registers $name] ? [llength [dict get $tap_registers $name]] : 0}]]
}
set leaf_taps $used_taps
puts "Trunk: $trunk_count buffers"
gather_free_cells
detailed_placement
estimate_parasitics -placement

# STRIP LEAF TREES
# Only the register taps and the gated clocks get a tree, so that the trunk and the spines stay as
# built. A gated net left out of the list gets no tree at all.
set register_clock_net [[$block findBTerm reg_clk] getNet]
lappend tree_roots $register_clock_net
set tree_nets [lmap net $tree_roots {$net getName}]
foreach tap $leaf_taps {
  foreach iterm [[[[$block findInst [lindex $tap 0]] findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
}
foreach iterm [$register_clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $cts_leaf_root_buffer \
  -buf_list $cts_leaf_buffers -sink_clustering_enable
gather_free_cells
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE
# Every group of registers should see the clock when the slices' registers do, at the slice pin plus
# the slice's insertion delay. The groups are the slices, the registers that each leaf tap clocks
# without a gate, and the registers behind each clock gate, whose trees differ in depth by up to
# 70 ps (build-s5t). An early group gets pad buffers ahead of its gate or register tap, about one per
# pad delay of its lag, and the slices get theirs ahead of every slice tap. A view without a tree
# gives neither the slices' insertion delay nor a usable pin arrival, so the strips are then balanced
# among themselves and the offset to the slices is reported.
proc arrival {pin} {
  global slow_corner
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $times clk $slow_corner]} {
    error "no clk arrival at $pin"
  }
  return [expr {1e12 * [dict get $times clk $slow_corner]}]
}

# Register clock pins and clock gates below a net, through the tree's buffers
proc clock_loads {net} {
  set registers {}
  set gates {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend gates $inst
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers "[$inst getName]/CLK"
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return [list $registers $gates]
}

proc mean_of {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The tree builder copies a register tap whose registers lie far apart (clone_1_clock_tap_middle_registers
# for the slice reset stages, build-clk/try1), and a copy shares the tap's input, so it counts and
# is padded with the tap
proc tap_copies {name} {
  global block
  set copies [list [$block findInst $name]]
  foreach inst [$block getInsts] {
    if {[string match "clone_*_$name" [$inst getName]]} {
      lappend copies $inst
    }
  }
  return $copies
}

# Group name, mean arrival, register count and the instance that its pads go ahead of
proc group_arrivals {} {
  global block slices slice_insertion leaf_taps register_taps
  sta::worst_slack -max
  set groups {}
  set total 0.0
  foreach slice $slices {
    set total [expr {$total + [arrival [$slice getName]/clk]}]
  }
  lappend groups [list slices [expr {$total / 8 + $slice_insertion}] 8 slices]
  foreach name $register_taps {
    set registers {}
    foreach copy [tap_copies $name] {
      lappend registers {*}[lindex [clock_loads [[$copy findITerm Y] getNet]] 0]
    }
    lappend groups [list $name [mean_of $registers] [llength $registers] $name]
  }
  foreach tap $leaf_taps {
    set gates [lindex [clock_loads [[[$block findInst [lindex $tap 0]] findITerm Y] getNet]] 1]
    foreach gate $gates {
      set gated [lindex [clock_loads [[$gate findITerm GCLK] getNet]] 0]
      if {[llength $gated]} {
        lappend groups [list [$gate getName] [mean_of $gated] [llength $gated] [$gate getName]]
      }
    }
  }
  return $groups
}

# One pad buffer ahead of the clock input of an instance and of its copies
proc pad_ahead {inst_name} {
  global block cts_pad_buffer pad_count
  set target [$block findInst $inst_name]
  set inputs {}
  foreach copy [tap_copies $inst_name] {
    lappend inputs [$copy findITerm [expr {[$copy findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
  }
  set net [[lindex $inputs 0] getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cts_pad_buffer] clock_pad_$pad_count]
  lassign [$target getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $block clock_pad_${pad_count}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  foreach input $inputs {
    $input disconnect
    $input connect $output
  }
  incr pad_count
}

proc print_groups {groups label} {
  foreach group [lsort -real -index 1 $groups] {
    lassign $group name time count
    puts [format "  %-6s %-48s %5d registers %7.1f ps" $label $name $count $time]
  }
}

# ps by which a group of the settings' cts_late_groups is clocked after the balance target, 0 for others
proc late_offset {name} {
  global cts_late_groups
  if {![info exists cts_late_groups]} {
    return 0.0
  }
  foreach {pattern offset} $cts_late_groups {
    if {[string match $pattern $name]} {
      return $offset
    }
  }
  return 0.0
}

# The target is the latest group as built. Chasing the latest group of each round moved the target
# up by 20 ps in four rounds and left the slices a pad short (build-clk/try1). A long lag is taken
# four fifths at a time, because a pad in a chain adds more than one alone: 22 pads for 551 ps put
# the slice reset stages 68 ps past the target (build-clk/try2).
set pad_count 0
set with_slices [expr {$slice_early > 0}]
set before [group_arrivals]
set groups $before
set latest ""
for {set round 0} {$round < $cts_pad_rounds} {incr round} {
  set counted {}
  foreach group $groups {
    if {$with_slices || [lindex $group 0] ne "slices"} {
      lappend counted $group
    }
  }
  if {$latest eq ""} {
    set latest [tcl::mathfunc::max {*}[lmap group $counted {lindex $group 1}]]
  }
  set padded 0
  foreach group $counted {
    lassign $group name time count target
    set offset [expr {[dict exists $early_offsets $name] ? [dict get $early_offsets $name] : 0.0}]
    set offset [expr {$offset - [late_offset $name]}]
    set pads [expr {round(($latest - $offset - $time) / $cts_pad_delay)}]
    if {$pads > 4} {
      set pads [expr {int(0.8 * $pads)}]
    }
    set pads [expr {max(0, $pads)}]
    set places [expr {$name eq "slices" ? $slice_taps : [list $target]}]
    for {set pad 0} {$pad < $pads} {incr pad} {
      foreach place $places {
        pad_ahead $place
      }
    }
    incr padded $pads
  }
  if {!$padded} {
    break
  }
  gather_free_cells
  detailed_placement
  estimate_parasitics -placement
  set groups [group_arrivals]
}
set after $groups
puts [format "Balance: %d pad buffers in %d rounds to %.1f ps, slices %s" $pad_count $round $latest \
  [expr {$with_slices ? "balanced" : "reported only"}]]
print_groups $before before
print_groups $after after

# PORT REGISTER PADS
# The group pads balance a gate's mean only. The tree builder can hang a register on a buffer one
# level above the leaves (push_flit[383] under the rf_in port gate, 55 ps ahead of the mean in
# build-top8), so an early port register gets pads ahead of its own clock pin.
source flow/scripts/port_skew.tcl
sta::worst_slack -max
set mean [mean_clock_arrival clk $slow_corner]
set port_pads 0
set padded_registers {}
dict for {link pins} [port_register_groups] {
  foreach pin $pins {
    set lag [expr {$mean - [arrival $pin]}]
    if {$lag <= $cts_port_register_lag} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
    set pads [expr {max(1, round($lag / $cts_pad_delay))}]
    for {set pad 0} {$pad < $pads} {incr pad} {
      pad_ahead [$inst getName]
    }
    incr port_pads $pads
    lappend padded_registers [list $pin $lag $pads]
  }
}
if {$port_pads} {
  gather_free_cells
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack -max
}
puts [format "Port register pads: %d on %d registers" $port_pads [llength $padded_registers]]
foreach entry $padded_registers {
  lassign $entry pin lag pads
  puts [format "  %s %.1f ps early, %d pads, now %+.1f ps from the mean" $pin $lag $pads [expr {[arrival $pin] - $mean}]]
}

# TIMING REPAIR
# Port budgets count from the mean clock arrival once the tree is built, so the constraints are
# read again first
set ::clock_tree_built 1
read_sdc flow/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_db $level_dir/cts_tree.odb
report_checks -path_delay max -group_path_count 20 -format end > $reports/cts_tree_setup.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $reports/cts_tree_paths.txt
timing_summary stdout "Tree built,"
repair_timing -setup -repair_tns $cts_repair_tns -skip_last_gasp
set_wire_rc -signal -layer $cts_hold_wire_layer
estimate_parasitics -placement
timing_summary stdout "Signal wires on $cts_hold_wire_layer,"
repair_timing -hold -hold_margin $cts_hold_margin
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
gather_free_cells
detailed_placement -max_displacement $place_max_displacement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_clock_latency -clock clk > $reports/cts_latency.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/cts_hold.txt

# Port registers against the mean, and the link outputs against their budgets
set summary [open $reports/cts.txt w]
timing_summary $summary "after the tree, func, propagated,"
set mean [mean_clock_arrival clk $slow_corner]
puts $summary [format "mean clock arrival at the top's registers %.1f ps" $mean]
puts $summary [format "slice insertion delay %.1f ps from %s" $slice_insertion $insertion_source]
foreach group [lsort -real -index 1 $after] {
  lassign $group name time count
  puts $summary [format "balance %-48s %5d registers %7.1f ps" $name $count $time]
}
source flow/scripts/port_skew.tcl
set skew_limit [expr {$cts_port_skew_share * [get_property [get_clocks clk] period]}]
lassign [port_skew $skew_limit $slow_corner] skew over lines
foreach line $lines {
  puts $summary $line
}
foreach {link budget} {rf_out 540 ls_out 450} {
  set ports [get_ports ${link}_*]
  set worst 1e9
  foreach port $ports {
    set slack [get_property $port slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  puts $summary [format "%s: worst output slack %.1f ps against %d ps" $link $worst $budget]
  report_checks -path_delay max -to $ports -group_path_count 3 > $reports/cts_${link}.txt
}
close $summary

save_stage cts.odb
