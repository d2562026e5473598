source flow/scripts/load.tcl

# The ECO's database from its DEF with the routed nets spliced in
foreach lef [split [string trim [exec cat $::env(HELD_LEFS)]] "\n"] {
  read_lef $lef
}
read_def $::env(HELD_SPLICED)
# A later round routes held nets again, so the database keeps the guides that the route read
read_guides $::env(HELD_GUIDES)
write_db $::env(HELD_ODB)
