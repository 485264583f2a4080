# ==============================================================================
# setup.tcl : libraries, stage loading and flow checks
# ==============================================================================

set level    $::env(LEVEL)
set project  $::env(PROJECT_DIR)
set build    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$project/build/$level"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir   $platform/lib/NLDM

# ------------------------------------------------------------------------------
# Physical libraries
# ------------------------------------------------------------------------------
proc read_physical {} {
  global platform build level
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram_256x64.lef
  if {$level eq "ulrx"} {
    set routed $build/../ulrx_part/views/ulrx_part.lef
    read_lef [expr {[file exists $routed] ? $routed : "$build/../ulrx_part/abstract/ulrx_part.lef"}]
  }
}

# ------------------------------------------------------------------------------
# Timing libraries
# ------------------------------------------------------------------------------
# Placement works at the slow corner alone. From the clock tree on, the slow
# and fast corners are loaded together, so that hold is repaired at FF.
proc corner_libraries {corner} {
  global libdir build level
  set tag [dict get {slow SS fast FF typical TT} $corner]
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach family {AO OA SIMPLE} {
      lappend libs $libdir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_211120.lib.gz
    }
    lappend libs $libdir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    lappend libs $libdir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }

  # The fakeram macros have a typical view only
  foreach macro {fakeram_256x128 fakeram_256x64} {
    lappend libs [macro_view $macro $corner]
  }

  if {$level eq "ulrx"} {
    lappend libs [partition_view $corner]
  }
  return $libs
}

# OpenSTA keeps one library of each name and skips a second reading, which
# left the fast corner without the macros' arcs and gave the top the slow
# partition view at FF. Corners other than the slow one read a copy of the
# view under a library name of their own.
proc corner_copy {view name corner} {
  global build
  if {$corner eq "slow"} {
    return $view
  }
  set copy $build/libs/${name}_$corner.lib
  file mkdir $build/libs
  set in [open $view]
  set text [read $in]
  close $in
  regsub {library\s*\(\s*\w+\s*\)} $text "library(${name}_$corner)" text
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  return $copy
}

proc macro_view {macro corner} {
  global libdir
  return [corner_copy $libdir/$macro.lib $macro $corner]
}

# The top's stages through the test-mode repair read the abstract's models,
# so that the top is placed and clocked while the partition is routed.
# Make sets PARTITION_VIEWS to routed from global routing on. The choice is
# fixed by stage, not by which files exist, so that a run gives the same
# top whichever level finishes first.
proc partition_view {corner} {
  global build
  if {[info exists ::env(PARTITION_VIEWS)] && $::env(PARTITION_VIEWS) eq "routed"} {
    set view $build/../ulrx_part/views/ulrx_part_$corner.lib
  } else {
    set view $build/../ulrx_part/abstract/ulrx_part_$corner.lib
  }
  if {![file exists $view]} {
    utl::error FLW 79 "partition timing view $view is missing"
  }
  return [corner_copy $view ulrx_part $corner]
}

proc read_timing {} {
  global platform
  source $platform/liberty_suppressions.tcl
  foreach lib [corner_libraries slow] {
    read_liberty $lib
  }
}

proc read_timing_corners {} {
  global platform
  source $platform/liberty_suppressions.tcl
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# ------------------------------------------------------------------------------
# Stage databases
# ------------------------------------------------------------------------------
proc load_stage {stage} {
  global build
  read_db $build/$stage.odb
  read_timing
}

proc load_stage_corners {stage} {
  global build
  read_db $build/$stage.odb
  read_timing_corners
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
}

# Repair may use every Vt, and the Vt check holds the SLVT share
proc restrict_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
}

proc set_wire_parasitics {} {
  global platform
  source $platform/setRC.tcl
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# A name that matches nothing is only a warning in OpenSTA. The functional SDC
# is read with its messages captured, and any such warning stops the flow.
proc read_constraints {{sdc ""}} {
  global project level
  if {$sdc eq ""} {
    set sdc $project/flow/$level/constraints/func.sdc
  }
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^\[WARNING STA-\d+\].*} $messages]
  if {[llength $misses]} {
    utl::error FLW 1 "[llength $misses] warnings while reading $sdc: [join $misses {; }]"
  }
}

# ------------------------------------------------------------------------------
# Flow checks
# ------------------------------------------------------------------------------
proc check_unconstrained {} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops
  set report [string trim [utl::teeStringEnd]]
  if {$report ne ""} {
    utl::error FLW 2 "check_setup is not clean"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set bad   {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend bad "$name is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend bad "$name is outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend bad "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend bad "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  if {[llength $bad]} {
    utl::error FLW 3 "illegal macros: [join $bad {; }]"
  }
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    utl::error FLW 4 "[llength $open] supply pins unconnected, first [lindex $open 0]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}
