source flow/scripts/load.tcl
load_stage placed.odb
set failures 0

# CONSTRAINED ENDPOINTS
tee -quiet -variable setup_text {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
if {[string trim $setup_text] ne ""} {
  puts $setup_text
  puts "FAIL constraints: check_setup is not clean"
  incr failures
}

# LEGAL PLACEMENT
if {[catch {check_placement -verbose} message]} {
  puts "FAIL placement: $message"
  incr failures
}

# SUPPLY PINS
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "FAIL grid: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr failures
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL grid: $net $message"
    incr failures
  }
}

if {$failures} {
  puts "ci checks: $failures failures"
  exit 1
}
puts "ci checks: clean"
