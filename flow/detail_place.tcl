# Repair and detailed placement, with the placement report at SS

source [file join [file dirname [info script]] common.tcl]

open_stage $results_dir/7_scan_stitch.odb

# A buffer on every input port, since several inputs would otherwise
# drive gates of the reset and valid logic straight from the pin
buffer_ports -inputs -buffer_cell $port_buffer

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
improve_placement
check_legal "after detailed placement"

check_macros
check_supplies
check_constrained
save_stage 8_detail_place 1
write_verilog -remove_cells [list $tap_master] $results_dir/8_detail_place.v

# Placement report
estimate_parasitics -placement
set report_file $results_dir/reports/detail_place.rpt
set utilization [l_utilization]
set report [open $report_file w]
puts $report [format "core area of the L      %10.1f um2" [dict get $utilization core]]
puts $report [format "standard cells and taps %10.1f um2" [dict get $utilization cells]]
puts $report [format "macros                  %10.1f um2" [dict get $utilization macros]]
puts $report [format "utilization on the L    %10.1f %%" [dict get $utilization percent]]
close $report
report_worst_slack -max -digits 1 >> $report_file
report_tns -max -digits 1 >> $report_file
report_worst_slack -min -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 3 -format end -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

# Congestion estimate from a global route, which is not kept
with_output_to_variable route_log { global_route -allow_congestion -verbose }
puts -nonewline $route_log
set report [open $report_file a]
puts $report "Global route estimate"
foreach line [split $route_log "\n"] {
  if {[regexp {GRT-(9038|9011|0018)|^Total } $line]} {
    puts $report $line
  }
}
close $report
puts [exec head -12 $report_file]
