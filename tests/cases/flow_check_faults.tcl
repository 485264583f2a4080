# ==============================================================================
# flow_check_faults.tcl : each flow check must stop a faulty database
# ==============================================================================

source [file join $::env(PROJECT_DIR) flow scripts setup.tcl]

load_stage 9_repair

proc expect_error {label body} {
  if {[catch {uplevel 1 $body} message]} {
    puts "caught $label: [lindex [split $message \n] 0]"
  } else {
    puts "MISSED $label"
    exit 1
  }
}

# A constraint that matches nothing
set faulty $build/../flow/selftest/unmatched.sdc
file mkdir [file dirname $faulty]
set out [open $faulty w]
puts $out "create_clock -name clk -period 1000 \[get_ports clk\]"
puts $out "set_input_delay -clock clk 700 \[get_ports tile_vaild\]"
close $out
expect_error "unmatched constraint" { read_constraints $faulty }

# An unconstrained endpoint, with the clock but no port delays
expect_error "unconstrained endpoint" { check_unconstrained }

# A macro pushed off the die
set macro [lindex [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] 0]
$macro setPlacementStatus PLACED
$macro setLocation -20000 0
$macro setPlacementStatus FIRM
expect_error "illegal macro" { check_macros }

# A supply pin left open
set cell [lindex [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? [continue] : $inst}}] 0]
foreach iterm [$cell getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} { $iterm disconnect }
}
expect_error "unconnected supply" { check_supplies }

puts "flow checks: every fault caught"
