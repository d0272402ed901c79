# Trial of the notch pins at the edge of the L: the base's clock-tree
# database with every notch pin drawn out to the edge, routed with the
# floorplan's notch objects as they are or with one kind of them taken out.
# It shows which object keeps the pins from the edge before routing, and
# writes nothing back to the build.
#
# TRIAL_VARIANT: keep (all objects), no_blockages (the placement blockages
# over the notch removed), no_flush_obstructions (the per-layer obstructions
# whose edges lie on the L's edges removed, those of flow/floorplan.tcl 0.2 um
# inside kept) or no_obstructions (every per-layer obstruction that lies in
# the notch removed). TRIAL_DIR: folder for the DRC report.

source [file join [file dirname [info script]] common.tcl]

set variant $::env(TRIAL_VARIANT)
set trial_dir $::env(TRIAL_DIR)
if {$variant ni {keep no_blockages no_flush_obstructions no_obstructions}} {
  fail "TRIAL_VARIANT is $variant, not keep, no_blockages, no_flush_obstructions or no_obstructions"
}
file mkdir $trial_dir

set clock_tree_built 1
open_stage $results_dir/9_cts.odb 1 {ss ff}
set block [ord::get_db_block]
set notch [notch_box]
dict with notch {}

proc in_notch_box {box} {
  global nx ny wx hy
  return [expr {[$box xMin] >= $nx && [$box yMin] >= $ny && [$box xMax] <= $wx && [$box yMax] <= $hy}]
}

# Every notch pin drawn out to the edge, pin shapes only
set drawn [lindex [draw_notch_pins 0] 0]

set removed 0
if {$variant eq "no_blockages"} {
  foreach blockage [$block getBlockages] {
    if {[in_notch_box [$blockage getBBox]]} {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
  }
} elseif {$variant in {no_flush_obstructions no_obstructions}} {
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set flush [expr {[$box xMin] == $nx && [$box yMin] == $ny}]
    if {[in_notch_box $box] && ($flush || $variant eq "no_obstructions")} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
}

global_route
set drc_report $trial_dir/route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_signal_layer -verbose 0

# Violations at the notch pins: those whose box lies on or within 0.1 um of
# a notch edge, beside a pin
set total 0
set at_pins {}
set input [open $drc_report]
set type ""
while {[gets $input line] >= 0} {
  if {[regexp {violation type: (.*)$} $line -> type]} {
    incr total
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> a b c d]} {
    lassign [lmap v [list $a $b $c $d] {to_dbu $v}] x0 y0 x1 y1
    set near [to_dbu 0.1]
    if {($y0 >= $ny && abs($x1 - $nx) <= $near && abs($x0 - $nx) <= $near)
        || ($x0 >= $nx && abs($y1 - $ny) <= $near && abs($y0 - $ny) <= $near)} {
      dict incr at_pins [string trim $type]
    }
  }
}
close $input
set at_total 0
dict for {name count} $at_pins {
  incr at_total $count
}
puts [format "TRIAL %s: %d notch pins drawn to the edge, %d notch objects removed; %d violations at the notch pins (%s), %d in all" \
  $variant $drawn $removed $at_total [expr {$at_total ? [join [lmap {name count} $at_pins {string cat "$count $name"}] ", "] : "none"}] $total]
