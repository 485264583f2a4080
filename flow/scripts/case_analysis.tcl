# ==============================================================================
# case_analysis.tcl : lifting the SDC's case analysis for repair
# ==============================================================================

# repair_design leaves alone a net that case analysis holds, whatever its
# load. The functional SDC holds the scan enable, the test mode and, in the
# partition, the registered BIST select, which all switch in use or in the
# test modes, so their trees are repaired with its case analysis lifted.
proc case_analysis_objects {} {
  global project level
  set in [open $project/flow/$level/constraints/func.sdc]
  set text [read $in]
  close $in
  set held {}
  foreach {line value objects} [regexp -all -inline -line {^set_case_analysis\s+(\S+)\s+(.+)$} $text] {
    lappend held $value [uplevel #0 [list subst $objects]]
  }
  return $held
}

proc lift_case_analysis {} {
  foreach {value objects} [case_analysis_objects] {
    unset_case_analysis $objects
  }
}

proc restore_case_analysis {} {
  foreach {value objects} [case_analysis_objects] {
    set_case_analysis $value $objects
  }
}
