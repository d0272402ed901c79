# Clock arrivals of one mode at one corner, read as sign-off reads the routed block: this corner
# alone, the mode's own constraints with the arrival helper, and the extraction before and after
# them. For each clock it writes the register that the helper picks as the budgets' reference and
# the early and late arrival of every register clock pin, so that the SDC view can name one pin
# that stands for the helper's pick at every corner.

source [file join [file dirname [info script]] handoff_session.tcl]

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out_file $::env(HANDOFF_ARRIVALS)

read_corner_liberty $corner
read_mode_session $mode
report_worst_slack -max -digits 2

set output [open $out_file.new w]
puts $output "# $mode at $corner: clock, register clock pin, early and late rising arrival (ps); 'pick' marks the helper's reference"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    continue
  }
  set pick [lindex $words $at+1]
  set count 0
  foreach pin [concat [list $pick] [all_registers -rise_clock $name -edge_triggered -clock_pins]] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e6 || abs($late) > 1e6} {
      continue
    }
    set kind [expr {$count == 0 ? "pick" : "sink"}]
    if {$kind eq "pick" && $pin ne $pick} {
      stop "no arrival at the helper's reference pin of $name"
    }
    puts $output [format "%s %s {%s} %.4f %.4f" $kind $name [get_full_name $pin] $early $late]
    incr count
  }
  if {$count < 2} {
    stop "no register arrivals of $name"
  }
}
close $output
file rename -force $out_file.new $out_file
puts "Arrivals: $out_file"
