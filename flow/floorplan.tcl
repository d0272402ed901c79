# Floorplan: the L outline sized from the synthesized area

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

# Bounding box W x H with W = 1.5 H, less a notch of W/3 x 0.4 H. The core
# is the L shrunk by the margin on every side, so its area is
# (W - 2m)(H - 2m) - (W/3)(0.4 H), solved here for H.
set core_target [expr {($logic_area + $macro_area) / $target_utilization}]
set notch_share [expr {$notch_width_fraction * $notch_height_fraction}]
set m $core_margin
set qa [expr {$aspect_ratio - $aspect_ratio * $notch_share}]
set qb [expr {-2.0 * $m * (1.0 + $aspect_ratio)}]
set qc [expr {4.0 * $m * $m - $core_target}]
set height [expr {(-$qb + sqrt($qb * $qb - 4.0 * $qa * $qc)) / (2.0 * $qa)}]

# Snap to two rows in y and to the site, M3 and M5 pitches in x
set y_step 0.54
set x_step 0.432
set height [expr {$y_step * ceil($height / $y_step)}]
set width [expr {$x_step * ceil($aspect_ratio * $height / $x_step)}]
set notch_x [expr {$x_step * round((1.0 - $notch_width_fraction) * $width / $x_step)}]
set notch_y [expr {$y_step * round((1.0 - $notch_height_fraction) * $height / $y_step)}]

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
