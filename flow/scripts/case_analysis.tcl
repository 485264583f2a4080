# ==============================================================================
# case_analysis.tcl : lifting the SDC's case analysis for repair
# ==============================================================================

# repair_design leaves alone a net that case analysis holds. The functional
# SDC holds the scan enable, the test mode and the BIST selects, which
# switch in the test modes, so their trees are repaired with its case
# analysis lifted. Held at the top, the partitions' BIST select stayed on
# one INVx1 with 149.5 fF of wire (1.907 ns at SS in run top_signoff_1).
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
