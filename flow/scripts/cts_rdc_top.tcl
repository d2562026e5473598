source flow/scripts/load.tcl
load_stage placed.odb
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
set east_strip_x [expr {[[[lindex $slices 3] getBBox] xMax] + $halo + [um $cts_strip_inset]}]
set middle_channel_x [expr {([[[lindex $slices 1] getBBox] xMax] + [[[lindex $slices 2] getBBox] xMin]) / 2}]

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

# Sinks on the port net, by side of the middle channel
set slice_pins {}
set west_sinks {}
set east_sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "rdc_slice"} {
    dict set slice_pins [$inst getName] $iterm
  } elseif {[lindex [$inst getLocation] 0] < $middle_channel_x} {
    lappend west_sinks $iterm
  } else {
    lappend east_sinks $iterm
  }
}
if {[dict size $slice_pins] != 8} {
  error "the clock port reaches [dict size $slice_pins] slices, expected 8"
}

# Root at the pin, centre of the H-tree in the centre channel, then halves and columns
set root_net [add_buffer clock_trunk_root $middle_channel_x [expr {[$core_box yMax] - [um 3.0]}] \
  $clock_net]
set west_half_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set east_half_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]
set centre_x [expr {($west_half_x + $east_half_x) / 2}]
set centre_net [add_buffer clock_trunk_centre $centre_x $centre_y $root_net]
set half_nets [list [add_buffer clock_trunk_west $west_half_x $centre_y $centre_net] \
  [add_buffer clock_trunk_east $east_half_x $centre_y $centre_net]]
set column_nets {}
for {set column 0} {$column < 4} {incr column} {
  set half_net [lindex $half_nets [expr {$column / 2}]]
  lappend column_nets [add_buffer clock_trunk_column$column [lindex $column_x $column] $centre_y \
    $half_net]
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

# Strip taps. The east strip is one column pitch beyond column 3, so its tap gets a repeater to
# stay within one stage of the others.
set west_tap_net [add_buffer clock_tap_west [expr {[lindex $column_x 0] - [um 3.0]}] $centre_y \
  [lindex $column_nets 0]]
set east_repeater_x [expr {([lindex $column_x 3] + $east_strip_x) / 2}]
set east_repeater_net [add_buffer clock_trunk_east_strip $east_repeater_x $centre_y \
  [lindex $column_nets 3]]
set east_tap_net [add_buffer clock_tap_east $east_strip_x $centre_y $east_repeater_net]
foreach {tap_net sinks} [list $west_tap_net $west_sinks $east_tap_net $east_sinks] {
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap_net
  }
}
puts "Trunk: $trunk_count buffers, [llength $west_sinks] west and [llength $east_sinks] east sinks"
gather_free_cells
detailed_placement
estimate_parasitics -placement

# STRIP LEAF TREES
# Only the strip taps and the gated clocks below them get a tree, so that the trunk above stays
# as built. A gated net left out of the list gets no tree at all.
set register_clock_net [[$block findBTerm reg_clk] getNet]
set leaf_nets [list [$west_tap_net getName] [$east_tap_net getName] [$register_clock_net getName]]
foreach tap_net [list $west_tap_net $east_tap_net $register_clock_net] {
  foreach iterm [$tap_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
}
clock_tree_synthesis -clk_nets [join $leaf_nets " "] -root_buf $cts_leaf_root_buffer \
  -buf_list $cts_leaf_buffers -sink_clustering_enable
gather_free_cells
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE
# Each strip's registers should see the clock when the slices' registers do, that is at the slice
# pin plus the slice's insertion delay. A view without a tree gives neither figure, because its clk
# pin carries the whole unbuffered clock net (874 fF in the placed slice's view), so the strips are
# then balanced to each other only and the offset to the slices is reported. A group that is early
# gets pad buffers ahead of its tap, about one per pad delay of its lag, and the slices count as
# one group.
proc arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $times clk]} {
    error "no clk arrival at $pin"
  }
  return [expr {1e12 * [lindex [dict get $times clk] 1]}]
}

# Mean over every few registers of one strip, which is close enough for a pad decision
proc strip_mean {side} {
  global cts_balance_sample middle_channel_x
  set total 0.0
  set count 0
  set index 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[incr index] % $cts_balance_sample} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {($side eq "west") == ([lindex [$inst getLocation] 0] < $middle_channel_x)} {
      set total [expr {$total + [arrival [get_full_name $pin]]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

proc group_arrivals {} {
  global slices slice_insertion
  sta::worst_slack -max
  set total 0.0
  foreach slice $slices {
    set total [expr {$total + [arrival [$slice getName]/clk]}]
  }
  return [dict create slices [expr {$total / 8 + $slice_insertion}] west [strip_mean west] \
    east [strip_mean east]]
}

proc pad_tap {tap_name} {
  global block cts_pad_buffer pad_count
  set tap [$block findInst $tap_name]
  set input [$tap findITerm A]
  set net [$input getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cts_pad_buffer] clock_pad_$pad_count]
  lassign [$tap getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $input disconnect
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $block clock_pad_${pad_count}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $input connect $output
  incr pad_count
}

set pad_count 0
set taps [dict create slices $slice_taps west clock_tap_west east clock_tap_east]
set balanced [expr {$slice_early > 0 ? {slices west east} : {west east}}]
set before [group_arrivals]
set arrivals $before
for {set round 0} {$round < $cts_pad_rounds} {incr round} {
  set latest [tcl::mathfunc::max {*}[lmap group $balanced {dict get $arrivals $group}]]
  set padded 0
  foreach group $balanced {
    set count [expr {round(($latest - [dict get $arrivals $group]) / $cts_pad_delay)}]
    for {set pad 0} {$pad < $count} {incr pad} {
      foreach tap [dict get $taps $group] {
        pad_tap $tap
      }
    }
    incr padded $count
  }
  if {!$padded} {
    break
  }
  gather_free_cells
  detailed_placement
  estimate_parasitics -placement
  set arrivals [group_arrivals]
}
set after $arrivals
puts "Balance: $pad_count pad buffers in $round rounds, groups balanced: $balanced"
dict for {group time} $before {
  puts [format "  %-6s %7.1f ps before, %7.1f ps after" $group $time [dict get $after $group]]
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
puts [format "Tree built: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] \
  [sta::total_negative_slack -max] [sta::worst_slack -min]]
repair_timing -setup -repair_tns $cts_repair_tns -skip_last_gasp
repair_timing -hold -hold_margin $cts_hold_margin
gather_free_cells
detailed_placement -max_displacement $place_max_displacement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_clock_latency -clock clk > $reports/cts_latency.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/cts_hold.txt

# East port registers and their output paths against the link budgets
set summary [open $reports/cts.txt w]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps (SS, func, propagated)" [sta::worst_slack -max] \
  [sta::total_negative_slack -max]]
puts $summary [format "hold WNS %.1f ps (SS, func, propagated)" [sta::worst_slack -min]]
set mean [mean_clock_arrival clk]
puts $summary [format "mean clock arrival at the top's registers %.1f ps" $mean]
puts $summary [format "slice insertion delay %.1f ps from %s" $slice_insertion $insertion_source]
dict for {group time} $after {
  puts $summary [format "balance %s %.1f ps" $group $time]
}
foreach {link budget} {rf_out 540 ls_out 450} {
  set ports [get_ports ${link}_*]
  set registers [get_fanin -to $ports -startpoints_only -only_cells]
  set low 1e9
  set high -1e9
  set total 0.0
  set count 0
  foreach cell $registers {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {![llength $pin]} {
      continue
    }
    set time [arrival [get_full_name $pin]]
    set low [expr {min($low, $time)}]
    set high [expr {max($high, $time)}]
    set total [expr {$total + $time}]
    incr count
  }
  set worst 1e9
  foreach port $ports {
    set slack [get_property $port slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  set line "%s: %d port registers, clock arrival %.1f to %.1f ps (mean %.1f),"
  append line " worst output slack %.1f ps against %d ps"
  puts $summary [format $line $link $count $low $high [expr {$total / max($count, 1)}] $worst $budget]
  report_checks -path_delay max -to $ports -group_path_count 3 > $reports/cts_${link}.txt
}
close $summary

save_stage cts.odb
