# Registers on the clk ports' paths, by link, and their clock arrival against the mean of the top's
# registers, as sign-off judges port skew. Needs an arrival proc that gives a pin's rise arrival in ps.
# A clock gate whose enable comes from a port is not a register and stays out.
proc port_register_groups {} {
  set links {
    ls_in  {ls_in_valid ls_in_flit[*] ls_out_credit[*]}
    rf_in  {rf_in_valid rf_in_flit[*] rf_out_credit[*]}
    ls_out {ls_out_valid ls_out_flit[*] ls_in_credit[*]}
    rf_out {rf_out_valid rf_out_flit[*] rf_in_credit[*]}
  }
  set groups [dict create]
  set seen [dict create]
  dict for {link patterns} $links {
    set ports [get_ports $patterns]
    if {[string match *_in $link]} {
      set cells [get_fanout -from $ports -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $ports -startpoints_only -only_cells]
    }
    foreach cell $cells {
      set pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {[llength $pin] && ![string match ICG* [get_property $cell ref_name]]
          && ![dict exists $seen [get_full_name $pin]]} {
        dict set seen [get_full_name $pin] 1
        dict lappend groups $link [get_full_name $pin]
      }
    }
  }
  # The scan ports of the clk chains carry budgets in func mode too
  set scan_ports {scan_in {} scan_out {}}
  foreach kind {scan_in scan_out} {
    foreach port [get_ports ${kind}*] {
      if {[get_full_name $port] ne "${kind}\[187\]"} {
        dict lappend scan_ports $kind $port
      }
    }
  }
  set cells [concat [get_fanout -from [dict get $scan_ports scan_in] -endpoints_only -only_cells] \
    [get_fanin -to [dict get $scan_ports scan_out] -startpoints_only -only_cells]]
  foreach cell $cells {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $pin] && ![dict exists $seen [get_full_name $pin]]} {
      dict set seen [get_full_name $pin] 1
      dict lappend groups scan [get_full_name $pin]
    }
  }
  return $groups
}

# Lines for a report, and the worst offset from the mean with the count over the limit. A session
# with several corners names the one that arrival reads.
proc port_skew {limit {corner_name ""}} {
  set mean [mean_clock_arrival clk $corner_name]
  set lines [list [format "mean clock arrival at the top's registers %.1f ps" $mean]]
  set worst 0.0
  set worst_pin ""
  set over 0
  set total 0
  dict for {link pins} [port_register_groups] {
    set low 1e9
    set high -1e9
    set sum 0.0
    foreach pin $pins {
      set time [arrival $pin]
      set low [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
      set sum [expr {$sum + $time}]
      if {abs($time - $mean) > abs($worst)} {
        set worst [expr {$time - $mean}]
        set worst_pin $pin
      }
      if {abs($time - $mean) > $limit} {
        incr over
      }
    }
    incr total [llength $pins]
    lappend lines [format "%-8s %4d port registers, clock arrival %.1f to %.1f ps (mean %.1f), offset %+.1f to %+.1f ps" \
      $link [llength $pins] $low $high [expr {$sum / [llength $pins]}] [expr {$low - $mean}] [expr {$high - $mean}]]
  }
  lappend lines [format "port skew %.1f ps at %s (at most %.1f), %d of %d port registers over" \
    [expr {abs($worst)}] $worst_pin $limit $over $total]
  return [list [expr {abs($worst)}] $over $lines]
}
