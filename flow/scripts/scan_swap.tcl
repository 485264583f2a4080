# ==============================================================================
# scan_swap.tcl : scan flops in place of plain flops
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 1_floorplan

# Synthesis maps every register to DFFHQN, whose scan twin SDFH has the same
# QN output and adds SE and SI. Each flop is replaced by a new instance of
# the same name, since odb swaps masters only between equal pin lists. SE
# goes to scan_en at once. SI is tied to the flop's own QN until the chains
# are stitched after global placement, so that no scan input floats.
set block    [ord::get_db_block]
set scan_en  [[$block findBTerm scan_en] getNet]
set swapped  0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [$master getName] -> suffix]} continue
  set scan_master [[ord::get_db] findMaster SDFH$suffix]
  if {$scan_master eq "NULL"} {
    utl::error FLW 30 "no scan flop SDFH$suffix for [$inst getName]"
  }

  set name   [$inst getName]
  set nets   {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_qn]
    dict set nets QN $net
  }

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_en
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain} {
  utl::error FLW 31 "$plain flops without a scan twin are left"
}
utl::info FLW 32 "$swapped flops swapped to SDFH"

save_stage 2_scan
