# ==============================================================================
# view_checks.tcl : derated input checks and input slew limit
# ==============================================================================

# ------------------------------------------------------------------------------
# Derated input checks
# ------------------------------------------------------------------------------
# write_timing_model leaves the SDC's 5 % derates out of its setup and hold
# values. The hold value of rst_n read 152.2 ps, where the derated paths
# need 162.4 ps, and flat timing found the top's -10.9 ps at u_part4/rst_n
# to be -20.9 ps (run top_route_5). Each input's checks are measured again
# with the derates, from an input delay of zero and without uncertainty,
# and the larger value goes into the view. The procedure changes the
# session's constraints, so it comes after write_timing_model.
proc derate_input_checks {view} {
  set_clock_uncertainty -setup 0 [get_clocks clk]
  set_clock_uncertainty -hold  0 [get_clocks clk]
  set_input_delay 0 -clock clk [all_inputs -no_clocks]
  set period [get_property [get_clocks clk] period]

  array set measured {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {check delay} {setup_rising max hold_rising min} {
        set ends [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1]
        if {[llength $ends] == 0} continue
        set slack [get_property [lindex $ends 0] slack]
        if {$check eq "setup_rising"} {
          set measured($name,$check,$edge) [expr {$period - $slack}]
        } else {
          set measured($name,$check,$edge) [expr {-$slack}]
        }
      }
    }
  }

  if {[array size measured] == 0} {
    utl::error FLW 78 "no input of the partition has a setup or hold path"
  }

  set in [open $view]
  set lines [split [read $in] "\n"]
  close $in
  set pin       ""
  set check     ""
  set edge      ""
  set raised    0
  set largest   0.0
  set rewritten {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set check ""
    } elseif {[regexp {timing_type : (\w+);} $line -> check]} {
    } elseif {[regexp {(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    } elseif {[regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head model tail] &&
              [info exists measured($pin,$check,$edge)]} {
      set value $measured($pin,$check,$edge)
      if {$value > $model} {
        set largest [expr {max($largest, $value - $model)}]
        set line [format "%s%.5f%s" $head $value $tail]
        incr raised
      }
    }
    lappend rewritten $line
  }
  set out [open $view w]
  puts -nonewline $out [join $rewritten "\n"]
  close $out
  utl::info FLW 77 "$raised input checks raised for the derates, at most by [format %.1f $largest] ps"
}

# ------------------------------------------------------------------------------
# Input slew limit
# ------------------------------------------------------------------------------
# The view's setup and hold values are scalars, taken at the slew of the
# BUFx4 that the partition's SDC puts on every input. The top must keep that
# slew: after routing it left 1,036 ps on u_part4/coef_addr[1], which this
# view read as +82.2 ps of setup and flat timing as -86.8 ps (run
# top_route_5). Every input but the clock gets a limit of 80 ps, which costs
# the partition's input buffer about 10 ps at SS over the view.
proc limit_input_slew {view} {
  set input_slew_limit 80
  set in [open $view]
  set text [read $in]
  close $in
  set limited [regsub -all {(pin\("(?!clk")[^"]+"\) \{\n(\s+)direction : input;\n)} $text \
    "\\1\\2max_transition : $input_slew_limit;\n" text]
  if {$limited == 0} {
    utl::error FLW 75 "no input pin of $view took a slew limit"
  }
  set out [open $view w]
  puts -nonewline $out $text
  close $out
  utl::info FLW 76 "$limited input pins limited to $input_slew_limit ps"
}
