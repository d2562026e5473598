source flow/scripts/load.tcl
source flow/scripts/eco_route.tcl
set reports $level_dir/reports
set prefix $::env(HELD_PREFIX)

# The ECO's database, read from the DEF that it wrote before its route, with the LEFs that it read
foreach lef [split [string trim [exec cat $::env(HELD_LEFS)]] "\n"] {
  read_lef $lef
}
read_def $::env(HELD_DEF)
set block [ord::get_db_block]
# DEF carries no routing layer range, and with none the router may take layers above the level's
# top layer (M6 on b12s's full route, r38), so it is set as in every other stage
set_routing
set tech [[ord::get_db] getTech]

# HELD NETS
# Every routed net that the ECO did not touch becomes a special net with its wires as special wires.
# The router then takes them as fixed shapes and leaves them out of its windows, which keeps its
# memory to that of the touched nets.
proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} {
    error "eco_held: no net $name"
  }
  return $net
}

# Touched nets that kept their wires, as in a later pass over the nets of the markers, lose them
foreach name [split [string trim [exec cat $::env(HELD_TOUCHED)]] "\n"] {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set handle [open $::env(HELD_SHAPES)]
set current ""
set held {}
while {[gets $handle line] >= 0} {
  set fields [split $line " "]
  set name [lindex $fields 0]
  if {$name ne $current} {
    set current $name
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set swire [odb::dbSWire_create $net ROUTED]
    lappend held $net
  }
  if {[lindex $fields 1] eq "R"} {
    lassign [lrange $fields 2 end] layer_name x0 y0 x1 y1
    odb::dbSBox_create $swire [$tech findLayer $layer_name] $x0 $y0 $x1 $y1 NONE
  } else {
    lassign [lrange $fields 2 end] via_name x y
    set via [$tech findVia $via_name]
    if {$via eq "NULL"} {
      set via [$block findVia $via_name]
    }
    if {$via eq "NULL"} {
      error "eco_held: no via $via_name"
    }
    odb::dbSBox_create $swire $via $x $y NONE
  }
}
close $handle
foreach net $held {
  $net setSpecial
}
puts "eco_held: [llength $held] nets held as special nets"

read_guides $::env(HELD_GUIDES)

# BATCH
# The router's memory grows with every window that has a net to route, so a large change is routed
# in batches of HELD_BATCH nets from west to east. Touched nets that are not yet routed and not in
# this batch are set aside as special nets without wires.
set waiting {}
foreach name [split [string trim [exec cat $::env(HELD_TOUCHED)]] "\n"] {
  set net [find_net $name]
  if {[$net getWire] eq "NULL" && ![$net isSpecial]} {
    lappend waiting [list [[$net getTermBBox] xCenter] $net]
  }
}
set waiting [lsort -integer -index 0 $waiting]
set batch [lrange $waiting 0 [expr {$::env(HELD_BATCH) - 1}]]
foreach entry [lrange $waiting $::env(HELD_BATCH) end] {
  set net [lindex $entry 1]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  $net setSpecial
}
puts "eco_held: [llength $batch] nets routed in this batch, [expr {[llength $waiting] - [llength $batch]}] left"
set handle [open $::env(HELD_ROUTED).nets w]
foreach entry $batch {
  puts $handle [[lindex $entry 1] getName]
}
close $handle

# ROUTE
# Guides are read before the batch is chosen, so that the nets set aside lose theirs
lassign [eco_detailed_route $prefix $::env(HELD_ITERATIONS) $eco_route_attempts] attempts blocked
if {[llength $blocked]} {
  puts "eco_held: nets rerouted after DRT-1231: [join $blocked]"
}
write_def $::env(HELD_ROUTED)
