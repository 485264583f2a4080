# ==============================================================================
# flat_timing.tcl : one mode and corner of flat timing
# ==============================================================================

# Run by scripts/flat_timing.py, one sta session for each mode and corner,
# because a session with several corners mixes their clock latencies.
set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set result    $::env(FLAT_RESULT)
set top_v     $::env(FLAT_TOP_NETLIST)
set part_v    $::env(FLAT_PART_NETLIST)
set top_spef  $::env(FLAT_TOP_SPEF)
set part_spef $::env(FLAT_PART_SPEF)
set sdc_dir   $::env(FLAT_SDC_DIR)
set part_dir  $::env(FLAT_PART_SDC_DIR)

set instances {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}
set libdir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process   [dict get {slow SS fast FF} $corner]

set out [open $result w]

proc record {args} {
  puts $::out [join $args " "]
  flush $::out
}

proc need {path} {
  if {![file readable $path]} {
    record error "missing $path"
    error "missing $path"
  }
  return $path
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
suppress_msg 1212

# The fakeram views are typical only, and the SDC derates them twice as much
foreach vt {LVT RVT SLVT} {
  read_liberty [need $libdir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz]
  read_liberty [need $libdir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz]
  read_liberty [need $libdir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz]
  read_liberty [need $libdir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz]
  read_liberty [need $libdir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib]
}
read_liberty [need $libdir/fakeram_256x128.lib]
read_liberty [need $libdir/fakeram_256x64.lib]

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
# Every instance of the partition shares one module, so one netlist serves
# all eight
read_verilog [need $part_v]
read_verilog [need $top_v]
if {![link_design ulrx]} {
  record error "link of ulrx failed"
  error "link failed"
}

foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "ulrx_part"} {
    record error "$instance is not an instance of ulrx_part"
    error "missing $instance"
  }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# ASAP7 has one RC set, so both corners read the same files
if {$top_spef eq ""} {
  record parasitics none
} else {
  read_spef [need $top_spef]
  foreach instance $instances {
    read_spef -path $instance [need $part_spef]
  }
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    record error "report_parasitic_annotation gave no counts"
    error "unreadable annotation report"
  }

  # A driver whose net has no load has no parasitics in the SPEF, and no
  # path runs through it (178 repair buffers left without loads and the
  # unread ahb_htrans[0] in run top_route_4). Only loaded drivers count.
  set loaded   0
  set unloaded 0
  set section ""
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $name -> section]} continue
    if {$name eq "" || $section ne "unannotated"} continue
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      record error "unannotated driver $name not found"
      error "unreadable annotation report"
    }
    set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
    if {$loads} {
      incr loaded
    } else {
      incr unloaded
    }
  }
  if {$loaded + $unloaded != $unannotated} {
    record error "$unannotated unannotated drivers reported, [expr {$loaded + $unloaded}] listed"
    error "unreadable annotation report"
  }
  record parasitics $loaded $partial $unloaded
}

# ------------------------------------------------------------------------------
# Partition case analysis
# ------------------------------------------------------------------------------
# The partition's SDC for the mode holds internal pins, such as the registered
# BIST select at bist_sel_q_reg/QN, and each hold is applied to all eight
# instances. Its case analysis on ports is left to the top, which drives them.
# Any other form of set_case_analysis fails the session, because a hold that
# is skipped here leaves a held path timed as live.
set part_sdc  [need $part_dir/$mode.sdc]
set case_form {^set_case_analysis\s+(0|1|zero|one)\s+\[get_(pins|ports)\s+(\{[^{}]*\}|(?:[^\s{}\[\]\\]|\\.)+)\]$}
set held_pins {}
set faults    0

set file  [open $part_sdc]
set lines [split [read $file] "\n"]
close $file

# A braced list of patterns is unwrapped and a bare pattern has its escapes
# resolved, as Tcl reads them when the partition's flow sources the SDC.
set number 0
foreach line $lines {
  incr number
  set line [string trim $line]
  if {[string index $line 0] eq "#" || ![regexp {\mset_case_analysis\M} $line]} continue
  set where "[file tail $part_sdc] line $number"
  if {![regexp $case_form $line -> value kind word] || [catch {lrange [lindex $word 0] 0 end} patterns]} {
    record error "partition $where cannot be parsed"
    incr faults
    continue
  }
  if {$kind eq "ports"} continue
  if {$patterns eq ""} {
    record error "partition $where names no pin"
    incr faults
    continue
  }

  set value [string map {zero 0 one 1} $value]
  foreach pattern $patterns {
    set missing {}
    foreach instance $instances {
      set pins [get_pins -quiet $instance/$pattern]
      if {$pins eq ""} {
        lappend missing $instance
        continue
      }
      set_case_analysis $value $pins
      foreach pin $pins {
        lappend held_pins $pin $value
      }
    }
    if {$missing ne ""} {
      record error "$pattern of partition $where matches no pin in $missing"
      incr faults
    }
  }
}
record held_pins [expr {[llength $held_pins] / 2}]
if {$faults} {
  error "partition case analysis failed"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The top's SDC covers the paths through the partitions' ports. It is read
# after the partition's holds, so the mean clock arrival that it asks for
# sees them as the partition's sign-off does. The clocks are propagated
# before the SDC asks for that arrival.
set ::clock_tree_built 1
set sdc [need $sdc_dir/$mode.sdc]
if {[catch {read_sdc $sdc} message]} {
  record error "sdc: $message"
  error $message
}
set_propagated_clock [all_clocks]
record clocks [llength [all_clocks]] registers [llength [all_registers]]

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
record setup [worst_slack -max] [total_negative_slack -max]
record hold  [worst_slack -min] [total_negative_slack -min]

# ------------------------------------------------------------------------------
# Held partition inputs and pins
# ------------------------------------------------------------------------------
set held [dict get {
  func  {scan_en 0 test_mode 0}
  mbist {scan_en 0 test_mode 0}
  shift {scan_en 1 test_mode 1}
} $mode]
foreach instance $instances {
  dict for {port value} $held {
    foreach load [get_pins -quiet -of_objects [get_nets $instance/$port]] {
      if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} continue
      set logic [sta::pin_sim_logic_value $load]
      if {$logic ne $value} {
        record error "[get_full_name $load] on $instance/$port is $logic, not $value, in $mode"
        break
      }
    }
  }
}

# A held driver is checked at every leaf load of its net across both levels
foreach {pin value} $held_pins {
  set loads {}
  if {[$pin is_leaf] && [$pin is_load]} {
    lappend loads $pin
  } else {
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_leaf] && [$other is_load]} {
        lappend loads $other
      }
    }
    $connected finish
  }

  if {$loads eq ""} {
    record error "[get_full_name $pin] held by the partition SDC has no load"
    continue
  }
  foreach load $loads {
    set logic [sta::pin_sim_logic_value $load]
    if {$logic ne $value} {
      record error "[get_full_name $load] on [get_full_name $pin] is $logic, not $value, in $mode"
      break
    }
  }
}

# ------------------------------------------------------------------------------
# Worst paths for the log
# ------------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap input_pins} -digits 1
report_checks -path_delay min -fields {slew cap input_pins} -digits 1

# BIST select into the partitions
set select [get_pins -quiet u_part*/bist_sel]
if {$select ne ""} {
  report_checks -through $select -path_delay min_max -fields {slew cap} -digits 1
}

record done
close $out
