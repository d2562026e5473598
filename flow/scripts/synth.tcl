yosys -import

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
source flow/settings/common.tcl
source flow/settings/$level.tcl

# DESIGN FILES
set json [open $::env(DESIGN_JSON)]
set design [read $json]
close $json
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_list]} {
  error "no \"files\" list in $::env(DESIGN_JSON)"
}
set rtl_files [regexp -all -inline {[^\s",]+} $file_list]

# LIBRARIES
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ELABORATION
# Macros and the hardened slice are read as black boxes, so their simulation models in the file list are ignored.
set slang_args [list --top $synth_top -D SYNTHESIS --ignore-assertions --keep-hierarchy]
foreach name [concat $macro_names [dict keys $synth_blackboxes]] {
  lappend slang_args --blackboxed-module $name
}
foreach {name value} $synth_parameters {
  lappend slang_args -G $name=$value
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $synth_top
# A hardened block keeps its default parameters, which the netlist must not carry
dict for {name parameters} $synth_blackboxes {
  if {[llength [tee -q -s result.string select -list t:$name]] == 0} {
    error "black box $name is not instantiated"
  }
  foreach parameter $parameters {
    setparam -unset $parameter t:$name
  }
}

# GENERIC SYNTHESIS
synth -top $synth_top -flatten -noabc
chformal -remove
delete t:\$print
opt -purge

# Flops keep the register names, which equivalence checking matches on
splitnets
yosys rename -wire t:*DFF*

# FLOP MAPPING
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# LOGIC MAPPING
setundef -zero
set constraints [open $level_dir/abc.constr w]
puts $constraints "set_driving_cell $buffer_cell"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -script flow/scripts/abc.script {*}$liberty_args {*}$dont_use_args \
  -constr $level_dir/abc.constr -D $synth_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y

# CHECKS AND REPORTS
tee -o $level_dir/reports/synth_check.txt check -mapped -assert
set stat_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $level_dir/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $level_dir/synth.tmp.v
