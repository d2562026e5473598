# Usage: LEVEL=rdc_top LEVEL_DIR=dir FLAG_ODB=file.odb PARASITICS=placement|global_route
#   FLAG_CELLS="pattern ..." [FLAG_GATES="pattern ..."] openroad -exit scripts/flag_slack.tcl
# Clock arrival and setup and hold slack on both sides of single registers, at SS and FF

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flag_slack: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

# INPUTS
set odb [need FLAG_ODB]
set parasitics [need PARASITICS]
set patterns [need FLAG_CELLS]
set gate_patterns [expr {[info exists ::env(FLAG_GATES)] ? $::env(FLAG_GATES) : ""}]
if {![file isfile $odb]} {
  puts "flag_slack: FAIL missing input $odb"
  exit 1
}
if {$parasitics ni {placement global_route}} {
  puts "flag_slack: FAIL PARASITICS is $parasitics, not placement or global_route"
  exit 1
}

set ::clock_tree_built 1
source flow/scripts/load.tcl
source flow/scripts/corners.tcl
load_corners [file tail $odb] {SS FF}
set_propagated_clock [all_clocks]
if {$parasitics eq "placement"} {
  set_wire_rc -clock -layer $cts_wire_layer
  estimate_parasitics -placement
} else {
  if {![grt::have_routes]} {
    puts "flag_slack: FAIL $odb holds no global route"
    exit 1
  }
  estimate_parasitics -global_routing
}

# Rising clock arrival at a pin in one corner, late side, in ps
proc arrival {pin corner_name} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [expr {1e12 * [dict get [dict get $times clk] $corner_name]}]
}

proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return [list "" "" ""]
  }
  set path [lindex $paths 0]
  return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]]]
}

# REGISTERS
# Inputs are also timed from every other register, since the flags launch into one another
set flags [get_cells $patterns]
set flag_names [lmap cell $flags {get_full_name $cell}]
set others {}
foreach cell [all_registers -cells] {
  if {[get_full_name $cell] ni $flag_names} {
    lappend others $cell
  }
}
puts "flag_slack: $odb, parasitics $parasitics"
puts [format "flag_slack: %-44s %8s %8s %8s %8s %8s %8s %8s  %s" register "clk SS" "in SS" "in other" "out SS" \
  "hold SS" "hold FF" "hold in" "worst setup endpoint, worst input start, FF hold endpoint"]
foreach pattern $patterns {
  foreach cell [get_cells $pattern] {
    set name [get_full_name $cell]
    set clock_pin $name/CLK
    set data_pins [get_pins -quiet $name/D]
    lassign [worst -path_delay max -to $data_pins -corner SS] in - from
    lassign [worst -path_delay max -from $cell -corner SS] out end
    set in_others [lindex [worst -path_delay max -from $others -to $data_pins -corner SS] 0]
    set hold_ss [lindex [worst -path_delay min -from $cell -corner SS] 0]
    lassign [worst -path_delay min -from $cell -corner FF] hold_ff hold_end
    set hold_in [lindex [worst -path_delay min -to $data_pins] 0]
    puts [format "flag_slack: %-44s %8.1f %8s %8s %8s %8s %8s %8s  %s" $name [arrival $clock_pin SS] $in $in_others \
      $out $hold_ss $hold_ff $hold_in "$end, $from, $hold_end"]
  }
}

# CLOCK GATES
set block [ord::get_db_block]
# Register clock pins below a net, with the buffer levels above each and the spread of their places
proc clock_pins {net} {
  global ::levels ::y_span
  set found {}
  set ::levels {}
  set ::y_span {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net depth
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found "[$inst getName]/CLK"
        lappend ::levels $depth
        lappend ::y_span [expr {[lindex [$inst getLocation] 1] / 1000.0}]
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets [list $output [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# The gate's own clock pin against the mean of the registers behind it
foreach pattern $gate_patterns {
  foreach cell [get_cells $pattern] {
    set name [get_full_name $cell]
    set times {}
    foreach pin [clock_pins [[[sta::sta_to_db_inst $cell] findITerm GCLK] getNet]] {
      lappend times [arrival $pin SS]
    }
    set enable [lindex [worst -path_delay max -to [get_pins $name/ENA] -corner SS] 0]
    puts [format "flag_slack: gate %-40s clock %.1f ps, %d registers %.1f to %.1f ps (mean %.1f), enable slack %s" \
      $name [arrival $name/CLK SS] [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $enable]
    puts [format "flag_slack: gate %-40s %d to %d buffer levels, registers from y = %.1f to %.1f um" $name \
      [tcl::mathfunc::min {*}$::levels] [tcl::mathfunc::max {*}$::levels] [tcl::mathfunc::min {*}$::y_span] \
      [tcl::mathfunc::max {*}$::y_span]]
  }
}
