set level $::env(LEVEL)
set design $::env(CHECK_DESIGN)
source flow/settings/common.tcl
source flow/settings/$level.tcl

set failures 0
proc fail {rule message} {
  global failures
  puts "FAIL $rule: $message"
  incr failures
}
proc pass {rule message} {
  puts "PASS $rule: $message"
}

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lef $block_lefs {
  if {![file exists $lef]} {
    error "block abstract $lef is missing"
  }
  read_lef $lef
}
if {[file extension $design] eq ".def"} {
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

# The first entry of the limits file that names the layer
proc limit_layer {key} {
  global level
  set handle [open signoff/$level.limits.toml]
  set text [read $handle]
  close $handle
  if {![regexp "\n$key = \"(\[^\"\]+)\"" $text -> layer]} {
    error "signoff/$level.limits.toml has no routing $key"
  }
  return $layer
}

# UTILIZATION
# Standard cells and macros over the core, taps and fill aside. Placement adds scan and repair
# area to what synthesis gave, so the placed figure may lie up to the tolerance above the target.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$floorplan_utilization > 0} {
  set low [expr {$floorplan_utilization - $utilization_tolerance_below}]
  set high [expr {$floorplan_utilization + $utilization_tolerance_above}]
  set figure [format "%.1f%% (target %.0f%%, allowed %.1f%% to %.1f%%)" [expr {100 * $utilization}] \
    [expr {100 * $floorplan_utilization}] [expr {100 * $low}] [expr {100 * $high}]]
  if {$utilization < $low || $utilization > $high} {
    fail utilization $figure
  } else {
    pass utilization $figure
  }
} else {
  pass utilization [format "%.1f%%, set by the macros at this level" [expr {100 * $utilization}]]
}
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
if {max($width / $height, $height / $width) > $floorplan_max_aspect} {
  fail aspect [format "core %.1f x %.1f um is over %.2f" $width $height $floorplan_max_aspect]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set grid [expr {round([$tech getManufacturingGrid])}]
set halo_dbu [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macros "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail macros "$name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "$name lies outside the core"
  }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    fail macros "$name is off the manufacturing grid"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fail keepouts "$name has no halo"
  } elseif {[$halo xMin] < $halo_dbu || [$halo yMin] < $halo_dbu || [$halo xMax] < $halo_dbu || [$halo yMax] < $halo_dbu} {
    fail keepouts "$name has a halo under $macro_halo um"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail macros "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# No row may enter a macro's keep-out
foreach row [$block getRows] {
  set r [$row getBBox]
  foreach inst $macros {
    set b [$inst getBBox]
    if {[$r xMin] < [$b xMax] + $halo_dbu && [$b xMin] - $halo_dbu < [$r xMax] &&
        [$r yMin] < [$b yMax] + $halo_dbu && [$b yMin] - $halo_dbu < [$r yMax]} {
      fail keepouts "row [$row getName] enters the keep-out of [$inst getName]"
      break
    }
  }
}
pass macros "[llength $macros] macros checked"

# PINS
proc edge_of {box} {
  global die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  set rule ""
  foreach entry $pin_sides {
    lassign $entry rule_direction pattern sides
    if {($rule_direction eq "*" || $rule_direction eq $direction) && [string match $pattern $name]} {
      set rule $entry
      break
    }
  }
  if {$rule eq ""} {
    fail pins "$name matches no side rule"
    continue
  }
  set sides [lindex $rule 2]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail pins "$name is not placed"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set edge [edge_of $box]
      if {$edge ni $sides} {
        fail pins "$name is on the $edge edge, expected [join $sides { or }]"
      }
      if {[llength $pin_layers] && $layer ni $pin_layers} {
        fail pins "$name is on $layer, expected [join $pin_layers { or }]"
      }
      if {$pin_window < 1.0 && $edge in {west east}} {
        # The window is the share of the edge nearest the top's centre channel, north in R0
        set window_low [expr {[$die yMax] - $pin_window * [$die dy]}]
        if {[$box yMin] < $window_low} {
          fail pins "$name at y [um [$box yMin]] is outside the pin window above [um $window_low]"
        }
      }
    }
  }
  incr pin_count
}
pass pins "$pin_count ports checked"

# ROUTING LAYERS
set limit [limit_layer top_layer]
set limit_level [[$tech findLayer $limit] getRoutingLevel]
if {[[$tech findLayer $route_top_layer] getRoutingLevel] > $limit_level} {
  fail layers "the flow routes up to $route_top_layer, over the limit $limit"
}
if {[$block getMaxRoutingLayer] > $limit_level} {
  fail layers "the design allows routing up to level [$block getMaxRoutingLayer], over $limit"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
        fail layers "[$bterm getName] is on [[$box getTechLayer] getName], over $limit"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [odb::dbWire_getShapes $wire] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit_level} {
      fail layers "net [$net getName] is routed on [$layer getName], over $limit"
      break
    }
  }
}
pass layers "signals up to $limit"

# SCAN CHAINS
# Each chain is traced from its scan_in port through SI and QN to its scan_out port
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Scan inputs, scan outputs and the nets reached from a net through buffers, which port
# buffering and electrical repair may have put into a chain
proc reach {net} {
  set inputs {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend inputs $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return [list $inputs $ports]
}

set chain_ports {}
foreach {clock_name port_range} $scan_chains {
  lassign $port_range first last
  for {set port $first} {$port <= $last} {incr port} {
    lappend chain_ports $port $clock_name
  }
}
set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}
foreach {port clock_name} $chain_ports {
  set start [$block findBTerm scan_in\[$port\]]
  set end [$block findBTerm scan_out\[$port\]]
  if {$start eq "NULL" || $end eq "NULL"} {
    fail scan "no port pair scan_in\[$port\] and scan_out\[$port\]"
    continue
  }
  set net [$start getNet]
  set length 0
  set domains {}
  set last_flop ""
  set ports {}
  while {$net ne "NULL" && $length <= $scan_max_length + 1} {
    lassign [reach $net] inputs ports
    if {[llength $inputs] > 1} {
      fail scan "chain $port forks after [expr {$last_flop eq "" ? "its port" : [$last_flop getName]}]"
      break
    }
    if {![llength $inputs]} {
      break
    }
    set flop [lindex $inputs 0]
    incr length
    dict set domains [clock_source [$flop findITerm CLK]] 1
    set last_flop $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {$length == 0} {
    continue
  }
  incr stitched $length
  if {"scan_out\[$port\]" ni $ports} {
    fail scan "chain $port does not reach scan_out\[$port\]"
  }
  if {$length > $scan_max_length} {
    fail scan "chain $port holds over $scan_max_length flops"
  }
  if {[dict keys $domains] ne [list $clock_name]} {
    fail scan "chain $port is clocked from [join [dict keys $domains] {, }], expected $clock_name only"
  }
  if {[regexp $scan_sync_first_stage [$last_flop getName]]} {
    fail scan "chain $port ends on the synchronizer stage [$last_flop getName]"
  }
}
if {$stitched != $scan_flops} {
  fail scan "$stitched of $scan_flops scan flops are on chains"
} else {
  pass scan "$scan_flops scan flops on [expr {[llength $chain_ports] / 2}] chain ports"
}

if {$failures} {
  puts "check_floorplan: $failures failures in $design"
  exit 1
}
puts "check_floorplan: $design passes"
