# Global placement, timing-driven at the target clock

source [file join [file dirname [info script]] common.tcl]

open_stage $results_dir/5_scan_swap.odb

check_constrained
check_macros
check_supplies

# scan_en gets its own buffer tree once the chains are stitched, so the
# placer's repair must leave the net alone until then. Its unbuffered
# fanout would swamp the timing that drives placement, so its paths are
# cut for this stage only.
set_dont_touch [get_nets scan_en]
set_false_path -from [get_ports scan_en]

global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1

estimate_parasitics -placement
file mkdir $results_dir/reports
report_worst_slack -max > $results_dir/reports/place_timing.rpt
report_tns >> $results_dir/reports/place_timing.rpt
puts [exec cat $results_dir/reports/place_timing.rpt]

save_stage 6_place 1
