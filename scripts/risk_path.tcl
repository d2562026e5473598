# Usage: LEVEL=rdc_slice LEVEL_DIR=dir RISK_DB=groute.odb [RISK_SPEF=final_SS.spef] openroad -exit scripts/risk_path.tcl
# Setup slack at SS of the loop from the pending-buffer and writeback entries through the match and
# the decision back into those entries, at the base period and at the ECO period

source flow/scripts/load.tcl
source flow/scripts/post_route_cells.tcl
source flow/scripts/corners.tcl
set ::clock_tree_built 1
load_corners $::env(RISK_DB) SS
set_clock_wire

# PARASITICS
# Extracted when a SPEF is given, else from the global route's guides or from placement
if {[info exists ::env(RISK_SPEF)]} {
  read_spef $::env(RISK_SPEF)
  set source "SPEF $::env(RISK_SPEF)"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set source "global route"
} else {
  estimate_parasitics -placement
  set source "placement"
}

# LOOP
# The entries feed the match registers, which the lookup captures, and the decision feeds the
# match registers back into the entries and their clock gates. Each half is one cycle. Synthesis
# names a submodule's output register after the net it drives, so the patterns follow the netlist.
set match_patterns {
  prb_set_match* prb_way_found* prb_way_getm* prb_way_socket* prb_any_free*
  *wb_evict_match* *wb_data_held* *wb_free_first* *wb_any_free*
}
set entry_patterns {
  u_pending_buffer.* prb_way\[* u_writeback_table.* *wb_key* *wb_valid* *copy_pending* *wb_data_ready*
}
set entries {}
set matches {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  set group ""
  foreach pattern $entry_patterns {
    if {[string match $pattern $name]} {
      set group entry
    }
  }
  foreach pattern $match_patterns {
    if {[string match $pattern $name]} {
      set group match
    }
  }
  if {$group eq "entry"} {
    lappend entries $cell
  } elseif {$group eq "match"} {
    lappend matches $cell
  }
}
set gates [get_pins -quiet {u_pending_buffer.*/ENA u_writeback_table.*/ENA}]
if {![llength $entries] || ![llength $matches] || ![llength $gates]} {
  error "no pending-buffer or writeback entries, match registers or gates in $::env(RISK_DB)"
}
puts "[llength $entries] entry registers, [llength $matches] match registers, [llength $gates] entry gates"
set halves [list match $entries $matches decision $matches [concat $entries $gates]]

# The ECO period differs only in the clock, so its slack on a path inside clk is this slack less
# the 50 ps difference. It is timed here with the clock redefined, as a check on that.
set report [open $level_dir/reports/risk_path.txt w]
foreach period {1136 1086} {
  create_clock -name clk -period $period [get_ports clk]
  set_propagated_clock [get_clocks clk]
  set_clock_uncertainty -setup 30 [get_clocks clk]
  set_clock_uncertainty -hold 8 [get_clocks clk]
  foreach {half launch capture} $halves {
    set path_file $level_dir/reports/risk_path_${half}_$period.txt
    report_checks -from $launch -to $capture -path_delay max -format full_clock_expanded > $path_file
    set handle [open $path_file]
    set text [read $handle]
    close $handle
    if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end] ||
        ![regexp {([-0-9.]+)\s+slack} $text -> slack]} {
      error "no timed path in the $half half at $period ps"
    }
    puts $report [format "period %d ps, %s (%s): slack %.1f ps, %s to %s" $period $half $source $slack $start $end]
  }
}
close $report
puts [exec cat $level_dir/reports/risk_path.txt]
