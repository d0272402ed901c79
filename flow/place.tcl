# Global placement, timing-driven at the target clock

source [file join [file dirname [info script]] common.tcl]

open_stage $results_dir/$place_start.odb

check_constrained
check_macros
check_supplies

# scan_en gets its own buffer tree once the chains are stitched, so the
# placer's repair must leave the net alone until then. Its unbuffered
# fanout would swamp the timing that drives placement, so its paths are
# cut for this stage only.
set_dont_touch [get_nets scan_en]
set_false_path -from [get_ports scan_en]

# Each SRAM's clock gate goes beside the clock pin that it drives and is
# held there through global placement. Left to the placer, the map gates
# landed up to 45 um from their pins, which sit at the far end of each
# map, and the slow gated wire made those SRAMs the latest clock sinks.
set block [ord::get_db_block]
set gate_gap 0.2
set held_gates {}
set used_rows {}
foreach iterm [macro_clock_iterms] {
  set gate [sram_clock_gate $iterm]

  # West of the keep-out, in the free row nearest the pin's height
  set macro [$iterm getInst]
  set pin_box [$iterm getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set east [expr {[[$macro getBBox] xMin] - [to_dbu [expr {$macro_halo + $gate_gap}]]}]
  set west [expr {$east - [[$gate getMaster] getWidth]}]
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$west >= [$box xMin] && $east <= [$box xMax] && $row ni $used_rows} {
      lappend candidates [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}] $row]
    }
  }
  if {[llength $candidates] == 0} {
    fail "no row beside the clock pin of [$macro getName]"
  }
  set row [lindex [lsort -integer -index 0 $candidates] 0 1]
  set box [$row getBBox]
  set step [[$row getSite] getWidth]
  $gate setOrient [$row getOrient]
  $gate setLocation [expr {[$box xMin] + $step * (($west - [$box xMin]) / $step)}] [$box yMin]
  $gate setPlacementStatus FIRM
  lappend held_gates $gate
  lappend used_rows $row
}

global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1
foreach gate $held_gates {
  $gate setPlacementStatus PLACED
}

estimate_parasitics -placement
file mkdir $results_dir/reports
report_worst_slack -max > $results_dir/reports/place_timing.rpt
report_tns >> $results_dir/reports/place_timing.rpt
puts [exec cat $results_dir/reports/place_timing.rpt]

save_stage 6_place 1
