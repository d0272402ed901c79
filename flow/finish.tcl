# Fill, checks and the final views: DEF, netlist, database, extracted timing

source [file join [file dirname [info script]] common.tcl]

set clock_tree_built 1
open_stage $results_dir/10_route.odb 1 {ss ff}

# Plain fillers close every row. Decap cells have M1 shapes of their own,
# which could break spacing to wires that are already routed.
filler_placement $filler_masters
global_connect

# Checks
check_legal "after fill"
file mkdir $results_dir/reports
set drc_report $results_dir/reports/final_drc.rpt
drt::check_drc -output_file $drc_report
set violations [regexp -all -line {^\s*violation type} [exec cat $drc_report]]
check_macros
check_supplies
check_constrained

# Final views. The database and the DEF are written before extraction,
# which drops the router's patches from the database.
set final_dir $results_dir/final
file mkdir $final_dir
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells [concat $filler_masters [list $tap_master]] $final_dir/$design.v
save_stage 11_finish

# Timing on extracted parasitics, read for each corner
extract_parasitics -ext_model_file $rcx_rules
write_spef $final_dir/$design.spef
foreach corner {ss ff} {
  read_spef -corner $corner $final_dir/$design.spef
}

# Signal wire length
set wire_length 0.0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set wire_length [expr {$wire_length + [to_microns [$wire getLength]]}]
  }
}

# Setup slack at SS of the two stages that the planned ECOs change: the
# first boxplus stage behind the gathered registers, and the quantizer
proc stage_slack {patterns} {
  set pins [get_pins -quiet $patterns]
  if {[llength $pins] == 0} {
    fail "no pins match $patterns"
  }
  return [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
}
set boxplus_inputs [lmap name {sum difference a_held b_low} {string cat "gen_lane*.u_edge_lane.u_measured.$name*/D"}]
set gathered_slack [stage_slack $boxplus_inputs]
set quantizer_slack [stage_slack {gen_lane*.u_edge_lane.u_quantizer.weight*/D}]

report_stage final [list "router DRC violations: $violations" [format "signal wire length: %.0f um" $wire_length] \
  [format "slack into boxplus behind the gathered registers: %.1f ps" $gathered_slack] \
  [format "slack into the quantizer registers: %.1f ps" $quantizer_slack]]
set report_file $results_dir/reports/final.rpt
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 5 -format end -digits 1 -corner ff >> $report_file
report_checks -path_delay max -group_path_count 2 -fields {slew capacitance fanout} -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_clock_skew -digits 1 >> $report_file
if {$violations > 0} {
  fail "$violations DRC violations in the final layout, listed in $drc_report"
}
