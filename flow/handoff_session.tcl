# Pieces shared by the hand-off timing sessions (flow/handoff_arrivals.tcl,
# flow/handoff_slack.tcl): a failure line, one corner's Liberty, and the
# routed block read as sign-off reads it for one mode.

source [file join [file dirname [info script]] settings.tcl]

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# The cells' Liberty of one corner and the macros'
proc read_corner_liberty {corner} {
  foreach lib [concat [lmap lib $::slow_libs {string map [list _SS_ _${corner}_] $lib}] $::macro_libs] {
    if {![file exists $lib]} {
      stop "no $corner Liberty $lib"
    }
    read_liberty $lib
  }
}

# The final layout with the mode's own constraints and the clock arrival
# helper. The extraction is read before and after the constraints, because
# the helper's arrival query keeps the nets' reduced models from before the
# loads.
proc read_mode_session {mode} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  read_def $::results_dir/final/$::design.def
  read_spef $::results_dir/final/$::design.spef
  set ::clock_tree_built 1
  uplevel #0 [list source [file join $::mode_sdc_dir $mode.sdc]]
  set_propagated_clock [all_clocks]
  read_spef $::results_dir/final/$::design.spef
}
