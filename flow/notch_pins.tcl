# Notch pins drawn out to the edges of the L on the routed and filled block,
# then the final views: database, DEF, netlist and extracted timing.
#
# The pins stage places the decoder pins on the notch edges 0.1 um inside
# the L (notch_pin_setback), because initialize_floorplan covers the notch,
# given as part of a polygon die, with an obstruction on every layer whose
# edges lie exactly on the L's edges. A pin drawn to the edge touches that
# obstruction: the router then reported a short and an end-of-line spacing
# violation at each of the 651 pins. Here, after detailed routing and fill,
# each notch pin gets its last 0.1 um of metal: its pin shape reaches the
# edge, and a special wire of its net covers the whole pin shape, so that
# the drawn metal reaches the edge as well. On the two pin layers the
# floorplan's obstruction is cut back from the pinned edge to the one that
# flow/floorplan.tcl puts 0.2 um into the notch, so that a later router (an
# ECO's) sees no conflict at the pins and still finds the notch closed.
# Only metal changes: cells, placement and the router's wires stay as they
# are, which sign-off's frozen check holds against this stage's start.

source [file join [file dirname [info script]] common.tcl]

set clock_tree_built 1
open_stage $results_dir/11_fill.odb 1 {ss ff}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set notch [notch_box]
dict with notch {}
set gap [to_dbu 0.2]

# The floorplan's obstruction over the notch on each pin layer, replaced by
# a strip along the edge that has no pins on that layer
set pin_layers [list $notch_vertical_pin_layer vertical $notch_horizontal_pin_layer horizontal]
foreach {layer_name pinned_edge} $pin_layers {
  set layer [$tech findLayer $layer_name]
  set flush {}
  set inner 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} {
      continue
    }
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$rect eq [list $nx $ny $wx $hy]} {
      lappend flush $obstruction
    } elseif {$rect eq [list [expr {$nx + $gap}] [expr {$ny + $gap}] $wx $hy]} {
      incr inner
    }
  }
  if {[llength $flush] != 1 || $inner != 1} {
    fail "$layer_name: [llength $flush] obstruction(s) flush with the notch and $inner 0.2 um inside it, not one of each"
  }
  odb::dbObstruction_destroy [lindex $flush 0]
  if {$pinned_edge eq "vertical"} {
    odb::dbObstruction_create $block $layer $nx $ny $wx [expr {$ny + $gap}]
  } else {
    odb::dbObstruction_create $block $layer $nx $ny [expr {$nx + $gap}] $hy
  }
}

# Each notch pin, drawn from its place to the edge, with its metal
lassign [draw_notch_pins 1] drawn decoder_ports stray
if {[llength $stray] > 0} {
  fail "[llength $stray] decoder pin(s) not where the pins stage puts them, such as [lindex $stray 0]"
}
if {$drawn != $decoder_ports} {
  fail "$drawn notch pins drawn to the edge, of $decoder_ports decoder ports"
}
puts "Notch pins: $drawn drawn to the edge of the L"

# Checks
set drc_report $results_dir/reports/notch_pins_drc.rpt
set violations [final_checks $drc_report]

# Final views, and timing on their extraction
write_final_views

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

report_stage final [list "notch pins drawn to the edge: $drawn" "router DRC violations: $violations" [format "signal wire length: %.0f um" $wire_length] \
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
