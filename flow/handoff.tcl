# Timing view of one corner in functional mode, from the routed block and its extraction

source [file join [file dirname [info script]] common.tcl]

set corner $::env(HANDOFF_CORNER)
set view_sdc $::env(HANDOFF_SDC)
set handoff_dir $::env(HANDOFF_DIR)
set handoff_cell $::env(HANDOFF_CELL)
file mkdir $handoff_dir

# Only this corner's Liberty is loaded, so that no other corner can
# reach the view
set corner_libs [lmap lib $slow_libs {string map [list _SS_ _${corner}_] $lib}]
foreach lib $corner_libs {
  if {![file exists $lib]} {
    fail "no $corner Liberty $lib"
  }
}
set_thread_count $thread_count
foreach lib [concat $corner_libs $macro_libs] {
  read_liberty $lib
}
read_db $results_dir/final/$design.odb

# The view's constraints are the functional mode's without set_driving_cell.
# At the top the real drivers replace the ones assumed for the block alone,
# and the arcs from the ports, the clock's included, must not count them.
set clock_tree_built 1
read_checked_sdc $view_sdc
set_propagated_clock [all_clocks]
source $rc_script
read_spef $results_dir/final/$design.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set lib_file $handoff_dir/${handoff_cell}_$corner.lib
write_timing_model -library_name ${handoff_cell}_$corner -cell_name $handoff_cell $lib_file.new
file rename -force $lib_file.new $lib_file
puts "Timing view: $lib_file"
