source eco/load.tcl
eco_load $::env(ECO_INPUT)

# ROUTE INPUTS
# The whole repaired block, its guides and the LEFs that it was read with, SLVT among them, for
# flow/scripts/eco_full_route.tcl
set base $level_dir/full_held
write_def $base.def
write_guides $base.guide
set handle [open $base.lefs w]
puts $handle [join [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs] "\n"]
close $handle
