# ==============================================================================
# scan_chains.tcl : scan chains stitched by placed location
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 7_global_place

set block      [ord::get_db_block]
set chain_max  1000

# Each clock domain gets its own chains, so no chain needs a lockup latch.
# The partition's eight chains all run on clk. At the top, scan_in and
# scan_out 0 to 63 belong to the partitions, 64 to 71 to the hub on clk and
# 72 to the fabric registers on hclk.
set domains [dict get {
  ulrx_part {clk {0 1 2 3 4 5 6 7}}
  ulrx      {clk {64 65 66 67 68 69 70 71} hclk {72}}
} $level]

# ------------------------------------------------------------------------------
# Clock domain of each scan flop
# ------------------------------------------------------------------------------
# Traced from the flop's clock pin back through clock gates and buffers to a
# port, before the clock tree exists.
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

set flops_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    utl::error FLW 40 "scan flop [$inst getName] is clocked from '$port', which has no chains"
  }
  dict lappend flops_of $port $inst
}

# ------------------------------------------------------------------------------
# Order by location and clock net
# ------------------------------------------------------------------------------
# The domain's flops are cut into one vertical stripe per chain, of equal
# counts from west to east. A chain runs down the west half of its stripe
# and back up the east half, so that both of its ends lie near the ports on
# the north edge.
#
# Along that walk a chain then visits the flops of each clock net together,
# the nets in the order the walk first meets them. Links between flops
# behind different clock gates carried about nine tenths of the hold
# buffers that the tree stage inserted (run record scan_order_1).
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc by_x {a b} {
  return [expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}]
}

proc by_y {a b} {
  return [expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}]
}

proc ordered_chain {flops} {
  set flops [lsort -command by_x $flops]
  set half  [expr {[llength $flops] / 2}]
  set down  [lreverse [lsort -command by_y [lrange $flops 0 [expr {$half - 1}]]]]
  set up    [lsort -command by_y [lrange $flops $half end]]

  set groups [dict create]
  foreach flop [concat $down $up] {
    dict lappend groups [[$flop findITerm CLK] getNet] $flop
  }
  set order {}
  dict for {net members} $groups {
    lappend order {*}$members
  }
  return $order
}

# A chain must not end on a synchronizer's first stage, whose output would
# then reach scan_out unsynchronized, so such a flop moves one place up.
proc sync_safe {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $chain $index] getName]]} break
  }
  if {$index == $last} {
    return $chain
  }
  set keep [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $keep]]
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
# SDFH has QN alone, so every flop inverts the shifted data.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 41 "no port $name"
  }
  return $bterm
}

proc drive_output {bterm net} {
  set old [$bterm getNet]
  $bterm connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]]} {
    return
  }
  set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads]} {
    return
  }
  foreach iterm [$old getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $old
}

set report {}
dict for {clock ports} $domains {
  if {![dict exists $flops_of $clock]} {
    utl::error FLW 42 "no scan flops on $clock"
  }
  set flops [lsort -command by_x [dict get $flops_of $clock]]
  set count [llength $flops]
  set chains [llength $ports]
  if {$count > $chains * $chain_max} {
    utl::error FLW 43 "$count flops on $clock exceed $chains chains of $chain_max"
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first  [expr {$chain * $count / $chains}]
    set last   [expr {($chain + 1) * $count / $chains - 1}]
    set order  [sync_safe [ordered_chain [lrange $flops $first $last]]]
    set index  [lindex $ports $chain]

    set scan_in [port_net "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $net
    }
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$flop findITerm QN] getNet]
    }
    drive_output [port_net "scan_out\[$index\]"] $net
    lappend report [format "chain %2d on %-4s %4d flops" $index $clock [llength $order]]
  }
}

foreach line $report {
  utl::info FLW 44 $line
}

# Every scan flop must now take SI from a port or from another flop's QN
set loose 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    incr loose
  }
}
if {$loose} {
  utl::error FLW 45 "$loose scan flops are left out of every chain"
}

save_stage 8_scan_chains
