# Global route with repair, then detailed route on M2 to M7

source [file join [file dirname [info script]] common.tcl]

set clock_tree_built 1
open_stage $results_dir/9_cts.odb 1 {ss ff}
set_wire_rc -clock -layer $clock_wire_layer
file mkdir $results_dir/reports

# Global route. Overflow stops the stage here.
with_output_to_variable route_log {
  global_route -congestion_report_file $results_dir/reports/congestion.rpt -verbose
}
puts -nonewline $route_log

# Repair on the global routes, with the changed nets routed again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# The kit's LEF has no antenna rules and no diode, so this check finds
# nothing to repair. It stays so that a change of kit shows up here.
set antenna_violations [check_antennas]

check_legal "after repair at global route"
check_supplies 0
save_stage 10_global_route

set overflow_lines [regexp -all -inline -line {^(?:.*GRT-(?:9038|9011|0018).*|Total .*)$} $route_log]
report_stage global_route [concat $overflow_lines [list "antenna violations: $antenna_violations"]]
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $results_dir/reports/global_route.rpt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 -corner ff >> $results_dir/reports/global_route.rpt

# Detailed routing starts only when global routing left timing close to met
set setup_wns [worst_slack -max -corner ss]
if {$setup_wns < $route_gate_wns} {
  fail [format "setup WNS %.1f ps at global route, under %.1f ps: detailed routing not started" $setup_wns $route_gate_wns]
}

set drc_report $results_dir/reports/route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_signal_layer -verbose 1
set violations [expr {[file exists $drc_report] ? [regexp -all -line {^\s*violation type} [exec cat $drc_report]] : 0}]

check_supplies 0
save_stage 10_route 1
estimate_parasitics -global_routing
report_stage route [list "router DRC violations: $violations"]
if {$violations > 0} {
  fail "$violations DRC violations after detailed routing, listed in $drc_report"
}
