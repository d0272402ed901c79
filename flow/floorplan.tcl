# Floorplan: the fixed L outline

source [file join [file dirname [info script]] common.tcl]

set_thread_count $thread_count
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
if {![file exists $netlist_file]} {
  fail "netlist $netlist_file not found"
}
read_verilog $netlist_file
link_design $design
read_checked_sdc $sdc_file
check_constrained

# Area after scan insertion
set macro_area 0.0
foreach inst [find_macros] {
  set macro_area [expr {$macro_area + [master_area [$inst getMaster]]}]
}
set logic [logic_area]
set cell_area [dict get $logic cells]
set scan_area [dict get $logic scan]
set flop_count [dict get $logic flops]
set logic_area [expr {$cell_area + $scan_area}]

# Fixed L outline from the settings, on the site and M3/M5 pitches in x and
# two rows in y
set width $die_width
set height $die_height
set m $core_margin
set y_step 0.54
set x_step 0.432
foreach {value step} [list $width $x_step $notch_x $x_step $height $y_step $notch_y $y_step] {
  if {abs($value / $step - round($value / $step)) > 1e-6} {
    fail "outline value $value is off the $step um grid"
  }
}

set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core [list $m $m [expr {$width - $m}] $m [expr {$width - $m}] [expr {$notch_y - $m}] \
               [expr {$notch_x - $m}] [expr {$notch_y - $m}] [expr {$notch_x - $m}] [expr {$height - $m}] \
               $m [expr {$height - $m}]]
initialize_floorplan -site $site_name -die_area $die -core_area $core
source $tracks_script

# Notch: no cells, no grid and no routing. The routing blockage stands
# back from the inner edges by a little more than the widest spacing rule,
# so that pins on those edges keep their clearance.
set block [ord::get_db_block]
set notch_gap 0.2
set notch_box [list [to_dbu [expr {$notch_x + $notch_gap}]] [to_dbu [expr {$notch_y + $notch_gap}]] \
                    [to_dbu $width] [to_dbu $height]]
odb::dbBlockage_create $block {*}[list [to_dbu $notch_x] [to_dbu $notch_y] [to_dbu $width] [to_dbu $height]]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}

# Floorplan figures
set core_w [expr {$width - 2 * $m}]
set core_h [expr {$height - 2 * $m}]
set notch_w [expr {$width - $notch_x}]
set notch_h [expr {$height - $notch_y}]
set core_l [expr {$core_w * $core_h - $notch_w * $notch_h}]
set utilization [expr {100.0 * ($logic_area + $macro_area) / $core_l}]
file mkdir $results_dir/reports
set report [open $results_dir/reports/floorplan.rpt w]
puts $report [format "die bounding box      %8.3f x %8.3f um" $width $height]
puts $report [format "notch                 %8.3f x %8.3f um, corner at (%.3f, %.3f)" $notch_w $notch_h $notch_x $notch_y]
puts $report [format "die area (L)          %10.1f um2" [expr {$width * $height - $notch_w * $notch_h}]]
puts $report [format "core area (L)         %10.1f um2" $core_l]
puts $report [format "standard cells        %10.1f um2 (synthesis)" $cell_area]
puts $report [format "scan additions        %10.1f um2 (%d flops)" $scan_area $flop_count]
puts $report [format "macros                %10.1f um2" $macro_area]
puts $report [format "utilization on the L  %10.1f %%" $utilization]
close $report
puts [exec cat $results_dir/reports/floorplan.rpt]

save_stage 1_floorplan
