# Worst setup and hold slack at each port of one mode and corner, under the mode's own constraints or its hand-off view

source [file join [file dirname [info script]] handoff_session.tcl]

set source $::env(HANDOFF_SLACK_SOURCE)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set table_file $::env(HANDOFF_TABLE)

read_corner_liberty $corner

if {$source eq "view"} {
  # The hand-off folder alone: netlist, this mode's view and the extraction.
  # A view that raises an error or a warning does not load.
  set handoff_dir [file normalize $::env(HANDOFF_DIR)]
  set handoff_cell $::env(HANDOFF_CELL)
  set view_file $handoff_dir/${handoff_cell}_$mode.sdc
  if {![file exists $view_file]} {
    stop "no view $view_file"
  }
  set input [open $view_file]
  set outside [regexp -all -inline -line {^\s*(?:source|include|read_\w+)\s.*$} [read $input]]
  close $input
  if {[llength $outside] > 0} {
    stop "view $view_file reads other files: [lindex $outside 0]"
  }
  read_verilog $handoff_dir/$handoff_cell.v
  link_design $handoff_cell
  sta::redirect_string_begin
  set status [catch {read_sdc $view_file} message]
  set log [sta::redirect_string_end]
  if {$status} {
    stop "view $view_file does not load: $message"
  }
  puts -nonewline $log
  set warnings [regexp -all -inline -line {^.*(?:[Ww]arning|[Ee]rror).*$} $log]
  if {[llength $warnings] > 0} {
    stop "view $view_file does not load cleanly: [lindex $warnings 0]"
  }
  read_spef $handoff_dir/$handoff_cell.spef
} elseif {$source eq "mode"} {
  # The routed layout as sign-off reads it
  read_mode_session $mode
} elseif {$source eq "layout"} {
  # The routed layout under the plain port constraints
  read_layout
  plain_port_constraints
  read_spef $::results_dir/final/$::design.spef
} elseif {$source eq "liberty"} {
  # The Liberty view of this corner alone under the same constraints
  read_liberty_view [file normalize $::env(HANDOFF_DIR)] $::env(HANDOFF_CELL) $corner [file dirname [file normalize $table_file]]
  plain_port_constraints
} else {
  stop "HANDOFF_SLACK_SOURCE is $source, not view, mode, layout or liberty"
}

# Slacks are read from the timer's graph, which these reports bring up to date
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

set table [open $table_file.new w]
set described [dict get {view "hand-off view" mode "mode's own constraints" layout "plain port constraints on the layout" liberty "plain port constraints on the Liberty view"} $source]
puts $table "# $mode at $corner under the $described: port, setup slack, hold slack (ps)"
set count 0
set held {}
set clocks {}
foreach port [get_ports *] {
  if {[get_property $port direction] ni {input output}} {
    continue
  }
  set pin [sta::get_port_pin $port]
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    lappend held [get_full_name $port]
    continue
  }
  if {[sta::is_clock_src $pin]} {
    lappend clocks [get_full_name $port]
    continue
  }
  puts $table [format "%-20s %s %s" [get_full_name $port] [get_property $pin slack_max] [get_property $pin slack_min]]
  incr count
}
puts $table "# held by case analysis: [lsort $held]"
puts $table "# clock sources: [lsort $clocks]"
close $table
file rename -force $table_file.new $table_file
puts "Slack table: $table_file, $count ports"
