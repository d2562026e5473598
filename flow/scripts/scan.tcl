source flow/scripts/load.tcl
load_stage pdn.odb

# SCAN FLOP SWAP
# Each plain flop becomes its scan twin in place, with the same name and nets. SE goes to scan_en,
# and SI stays open until the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
  error "scan_en drives nothing"
}

set swapped 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} [$master getName] -> base vt]} {
    continue
  }
  if {![dict exists $scan_twins $base]} {
    if {[regexp {^(DFF|DHL|DLL)} $base]} {
      lappend unknown [$inst getName]
    }
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $base]_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}
if {[llength $unknown]} {
  error "[llength $unknown] registers have no scan twin, such as [lrange $unknown 0 4]"
}
puts "Swapped $swapped flops for scan flops"
global_connect

set report [open $level_dir/reports/scan.txt w]
puts $report "scan flops $swapped"
close $report

save_stage scan.odb
