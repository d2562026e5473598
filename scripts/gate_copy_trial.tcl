# Usage: LEVEL=rdc_top LEVEL_DIR=dir GATE_ODB=cts.odb GATES="pattern ..." [GATE_CELL=ICGx4_ASAP7_75t_L]
#   [GATE_DEPTH=leaf|branch] [GATE_OUTPUT=trial.odb] openroad -exit scripts/gate_copy_trial.tcl
# Trial on a clock tree database: each clock gate of the pattern becomes a buffer, and a copy of the
# gate takes the place of every leaf buffer below it (leaf) or of every buffer that drives leaf
# buffers (branch), so that the enable is checked further down the tree.
# Timed on placement estimates with signal wires on the hold repair's layer, before and after.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "gate_copy: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

set odb [need GATE_ODB]
set patterns [need GATES]
set copy_cell [expr {[info exists ::env(GATE_CELL)] ? $::env(GATE_CELL) : "ICGx4_ASAP7_75t_L"}]
set depth [expr {[info exists ::env(GATE_DEPTH)] ? $::env(GATE_DEPTH) : "leaf"}]
if {$depth ni {leaf branch}} {
  puts "gate_copy: FAIL GATE_DEPTH is $depth, not leaf or branch"
  exit 1
}
if {![file isfile $odb]} {
  puts "gate_copy: FAIL missing input $odb"
  exit 1
}

set ::clock_tree_built 1
source flow/scripts/load.tcl
source flow/scripts/corners.tcl
load_corners [file tail $odb] {SS FF}
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $cts_wire_layer
set_wire_rc -signal -layer $cts_hold_wire_layer
estimate_parasitics -placement

proc arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [expr {1e12 * [dict get $times clk SS]}]
}

# Leaf buffers (those that drive register clock pins) and the register pins below a net
proc leaves {net} {
  set found {}
  set registers {}
  set nets [list [list $net ""]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net driver
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend registers "[sta_name $inst]/CLK"
        if {$driver ne "" && $driver ni $found} {
          lappend found $driver
        }
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [list [[$inst findITerm Y] getNet] $inst]
      }
    }
  }
  return [list $found $registers]
}

proc worst_to {pins} {
  set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1 -corner SS]
  if {![llength $paths]} {
    return ""
  }
  set path [lindex $paths 0]
  return [format "%.1f ps from %s" [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

# The timer's name of a database instance, whose name escapes its brackets
proc sta_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc report {label groups} {
  puts [format "gate_copy: %s: SS setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps at SS, %.1f ps at FF" $label \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene SS] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] min]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]]
  dict for {name gates} $groups {
    set clocks [lmap gate $gates {arrival "[sta_name $gate]/CLK"}]
    set enables [get_pins [lmap gate $gates {string cat [sta_name $gate] /ENA}]]
    set registers {}
    foreach gate $gates {
      lappend registers {*}[lindex [leaves [[$gate findITerm GCLK] getNet]] 1]
    }
    set times [lmap pin $registers {arrival $pin}]
    puts [format "gate_copy: %s: %s, %d gates clocked at %.1f to %.1f ps, %d registers at %.1f to %.1f ps, enable %s" \
      $label $name [llength $gates] [tcl::mathfunc::min {*}$clocks] [tcl::mathfunc::max {*}$clocks] \
      [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [worst_to $enables]]
  }
}

# BEFORE
set groups [dict create]
foreach pattern $patterns {
  foreach cell [get_cells $pattern] {
    set inst [sta::sta_to_db_inst $cell]
    dict set groups [$inst getName] [list $inst]
  }
}
sta::worst_slack -max
report before $groups

# COPIES
set copy_master [[ord::get_db] findMaster $copy_cell]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set after [dict create]
dict for {name gate} $groups {
  set enable [[$gate findITerm ENA] getNet]
  set scan [[$gate findITerm SE] getNet]
  set clock_in [[$gate findITerm CLK] getNet]
  set clock_out [[$gate findITerm GCLK] getNet]
  lassign [leaves $clock_out] leaf_buffers
  if {$depth eq "branch"} {
    set drivers {}
    foreach leaf $leaf_buffers {
      set driver [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
      if {$driver eq $gate} {
        puts "gate_copy: FAIL [$leaf getName] hangs on the gate itself"
        exit 1
      }
      if {$driver ni $drivers} {
        lappend drivers $driver
      }
    }
    set leaf_buffers $drivers
  }
  set index 0
  foreach leaf $leaf_buffers {
    set copy [odb::dbInst_create $block $copy_master $name.copy_$index]
    lassign [$leaf getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set input [[$leaf findITerm A] getNet]
    set output [[$leaf findITerm Y] getNet]
    odb::dbInst_destroy $leaf
    [$copy findITerm CLK] connect $input
    [$copy findITerm GCLK] connect $output
    [$copy findITerm ENA] connect $enable
    [$copy findITerm SE] connect $scan
    dict lappend after $name $copy
    incr index
  }
  lassign [$gate getLocation] x y
  odb::dbInst_destroy $gate
  set buffer [odb::dbInst_create $block $buffer_master $name.root]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $clock_in
  [$buffer findITerm Y] connect $clock_out
  puts "gate_copy: $name replaced by $index copies of $copy_cell at its $depth buffers"
}
# The copies stand on their leaf buffers' places unlegalized, which the estimate allows for
global_connect
estimate_parasitics -placement
sta::worst_slack -max
report after $after

# The enable now reaches every copy, so its net is buffered as repair_design would buffer it
repair_design
estimate_parasitics -placement
sta::worst_slack -max
report "after repair_design" $after
if {[info exists ::env(GATE_OUTPUT)]} {
  write_db $::env(GATE_OUTPUT)
}
