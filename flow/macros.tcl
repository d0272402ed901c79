# Macros: edge maps in two rows, weight banks under the notch

source [file join [file dirname [info script]] common.tcl]

open_stage $results_dir/1_floorplan.odb

set outline [l_outline]
set width [dict get $outline width]
set notch_x [dict get $outline notch_x]
set notch_y [dict get $outline notch_y]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$width - $core_margin}]
set core_y1 [expr {[dict get $outline height] - $core_margin}]

# Macros by master and lane
set maps [macros_by_lane fakeram_256x64]
set banks [macros_by_lane fakeregfile_128x64]
if {[dict size $maps] + [dict size $banks] != [llength [find_macros]]} {
  fail "macros of another master in the netlist"
}
set lanes [dict size $maps]
if {$lanes < 7 || $lanes > 10 || [dict size $banks] != $lanes} {
  fail "found $lanes maps and [dict size $banks] banks, expected one of each for 7 to 10 lanes"
}
# With an odd lane count the extra map goes to the south row, which runs
# on past the notch to the banks and so has more room
set north_count [expr {$lanes / 2}]
set bank_columns [expr {($lanes + 1) / 2}]

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [to_microns [$master getWidth]] [to_microns [$master getHeight]]]
}
lassign [macro_size [dict get $maps 0]] map_w map_h
lassign [macro_size [dict get $banks 0]] bank_w bank_h

# Crossbar column, as wide as its share of the logic needs at its own
# density over the full height of the core
set logic [logic_area]
set crossbar_area [expr {$crossbar_area_share * ([dict get $logic cells] + [dict get $logic scan])}]
set crossbar_width [expr {$crossbar_area / ($crossbar_density * ($core_y1 - $core_y0))}]
set crossbar_x [expr {$core_x0 + $crossbar_width}]

# Every macro has its pins on the west edge, so each one gets the pin
# channel on its west side and the keep-out on its east side.
set map_pitch [expr {$map_w + $pin_channel + $macro_halo}]
set bank_pitch [expr {$bank_w + $pin_channel + $macro_halo}]

# Positions: lower-left corner, orientation
set positions {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane < $north_count} {
    set x [expr {$crossbar_x + $pin_channel + $lane * $map_pitch}]
    dict set positions [dict get $maps $lane] [list $x [expr {$core_y1 - $map_h}] R0]
  } else {
    set x [expr {$crossbar_x + $pin_channel + ($lane - $north_count) * $map_pitch}]
    dict set positions [dict get $maps $lane] [list $x $core_y0 MX]
  }
}

# Banks: the first lanes in the lower row, the later ones in the row just
# under the horizontal inner edge, both rows ending at the east edge.
set bank_top [expr {$notch_y - $core_margin - $bank_register_strip}]
set upper_y [expr {$bank_top - $bank_h}]
set lower_y [expr {$upper_y - 2 * $macro_halo - $bank_h}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane < $north_count} {
    set column [expr {$lane + $bank_columns - $north_count}]
    set y $lower_y
  } else {
    set column [expr {$lane - $north_count + $bank_columns - ($lanes - $north_count)}]
    set y $upper_y
  }
  set x [expr {$core_x1 - $bank_w - ($bank_columns - 1 - $column) * $bank_pitch}]
  dict set positions [dict get $banks $lane] [list $x $y MX]
}

# Fit check before anything is placed
set shortfalls {}
set north_end [expr {$crossbar_x + $pin_channel + $north_count * $map_pitch - $pin_channel}]
if {$north_end > $notch_x - $core_margin} {
  lappend shortfalls [format "north map row ends at %.2f, past the vertical inner edge at %.2f" \
                        $north_end [expr {$notch_x - $core_margin}]]
}
set south_end [expr {$crossbar_x + $pin_channel + ($lanes - $north_count) * $map_pitch - $pin_channel}]
set bank_west [expr {$core_x1 - $bank_w - ($bank_columns - 1) * $bank_pitch}]
if {$south_end > $bank_west - $pin_channel && $lower_y < $core_y0 + $map_h + $macro_halo} {
  lappend shortfalls [format "south map row ends at %.2f, inside the banks' pin channel from %.2f" \
                        $south_end [expr {$bank_west - $pin_channel}]]
}
if {$bank_west - $pin_channel < $notch_x - $core_margin} {
  lappend shortfalls [format "bank block starts at %.2f, west of the notch at %.2f" $bank_west $notch_x]
}
if {$lower_y - $macro_halo < $core_y0} {
  lappend shortfalls [format "lower bank row starts at %.2f, under the core" $lower_y]
}
set middle_band [expr {$core_y1 - $core_y0 - 2 * ($map_h + $macro_halo)}]
if {$middle_band < $map_h / 2} {
  lappend shortfalls [format "middle band between the map rows is only %.2f um high" $middle_band]
}
set fit [list \
  [format "fit: %d lanes, maps %.2f x %.2f um, banks %.2f x %.2f um" $lanes $map_w $map_h $bank_w $bank_h] \
  [format "fit: crossbar column %.2f um wide for %.0f um2 at density %.2f" \
     $crossbar_width $crossbar_area $crossbar_density] \
  [format "fit: north map row from %.2f to %.2f um with its keep-out, vertical inner edge at %.2f um, %.2f um spare" \
     $crossbar_x $north_end [expr {$notch_x - $core_margin}] [expr {$notch_x - $core_margin - $north_end}]] \
  [format "fit: south map row to %.2f um, bank pin channel from %.2f um" $south_end [expr {$bank_west - $pin_channel}]] \
  [format "fit: bank rows from %.2f to %.2f um, register strip %.2f um, middle band %.2f um" \
     $lower_y [expr {$upper_y + $bank_h}] $bank_register_strip $middle_band]]
puts [join $fit "\n"]
if {[llength $shortfalls] > 0} {
  foreach line $shortfalls {
    puts "  $line"
  }
  fail "macros do not fit the floorplan"
}

dict for {inst place} $positions {
  lassign $place x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
check_macros

# The router would drop M5 vias straight onto the macros' M4 pins, whose
# enclosures then touch the supply rails inside the macro. A thin M5
# blockage over each pin column makes every pin leave westward on M4.
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [find_macros] {
  set box [$inst getBBox]
  odb::dbObstruction_create [ord::get_db_block] $m5 \
    [expr {[$box xMin] - [to_dbu $pin_access_gap]}] [$box yMin] \
    [expr {[$box xMin] + [to_dbu $pin_access_depth]}] [$box yMax]
}

# Rows stop at the keep-out around every macro, and taps go in
tapcell -distance 20 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set report [open $results_dir/reports/macros.rpt w]
puts $report [join $fit "\n"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [find_macros]] {
  puts $report [format "%-50s %-20s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
                  {*}[lrange [box_of $inst] 0 1] [$inst getOrient]]
}
close $report

save_stage 2_macros
