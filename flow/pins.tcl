# Pins by interface: readout west, decoder on the notch, APB, clock, reset and scan south

source [file join [file dirname [info script]] common.tcl]

open_stage $results_dir/2_macros.odb

set outline [l_outline]
set width [dict get $outline width]
set height [dict get $outline height]
set notch_x [dict get $outline notch_x]
set notch_y [dict get $outline notch_y]
set pin_length 0.3
set pin_rows {}

proc layer_width {layer_name} {
  return [to_microns [[[ord::get_db_tech] findLayer $layer_name] getWidth]]
}

proc track_of {layer_name coordinate axis} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$axis eq "y"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set dbu [to_dbu $coordinate]
  return [to_microns [expr {$origin + $step * round(double($dbu - $origin) / $step)}]]
}

# Spread pins evenly from one end of a stretch of edge to the other. Each
# edge is "west", "south", "notch_vertical" or "notch_horizontal". The
# router takes everything beyond the notch's edges for an obstruction, so
# the pins there stand back from the edge by more than the end-of-line
# spacing.
proc spread_pins {names edge from to} {
  global pin_length pin_rows notch_x notch_y
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west {
        set layer $::west_pin_layer
        set x [expr {$pin_length / 2}]
        set y [track_of $layer $along y]
        set size [list $pin_length [layer_width $layer]]
      }
      south {
        set layer $::south_pin_layer
        set x [track_of $layer $along x]
        set y [expr {$pin_length / 2}]
        set size [list [layer_width $layer] $pin_length]
      }
      notch_vertical {
        set layer $::notch_vertical_pin_layer
        set x [expr {$notch_x - $::notch_pin_setback - $pin_length / 2}]
        set y [track_of $layer $along y]
        set size [list $pin_length [layer_width $layer]]
      }
      notch_horizontal {
        set layer $::notch_horizontal_pin_layer
        set x [track_of $layer $along x]
        set y [expr {$notch_y - $::notch_pin_setback - $pin_length / 2}]
        set size [list [layer_width $layer] $pin_length]
      }
    }
    if {[get_ports -quiet $name] eq ""} {
      fail "port $name not found"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    lappend pin_rows [list $edge $name $layer $x $y]
    incr index
  }
}

proc bits {name high low} {
  set names {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Readout, west edge: lane g beside crossbar tile g, lane 0 at the north.
# ro_close sits between lanes 3 and 4, at mid-height.
set core_y0 $core_margin
set core_y1 [expr {$height - $core_margin}]
set tile_height [expr {($core_y1 - $core_y0) / 8.0}]
for {set lane 0} {$lane < 8} {incr lane} {
  set top [expr {$core_y1 - $lane * $tile_height}]
  set names [concat [list "ro_valid\[$lane\]"] \
                    [bits ro_llr [expr {8 * $lane + 7}] [expr {8 * $lane}]] \
                    [bits ro_index [expr {5 * $lane + 4}] [expr {5 * $lane}]]]
  spread_pins [lreverse $names] west [expr {$top - 0.9 * $tile_height}] [expr {$top - 0.1 * $tile_height}]
}
spread_pins {ro_close} west [expr {$core_y0 + 4 * $tile_height - 0.5}] [expr {$core_y0 + 4 * $tile_height + 0.5}]

# APB and scan, south edge, in the crossbar column west of the map row.
# The column ends at the pin channel of the westernmost map.
set apb [concat [bits paddr 15 0] {psel penable pwrite presetn pclk pready pslverr} \
                [bits pwdata 31 0] [bits prdata 31 0]]
set scan [concat {scan_en} [bits scan_in 11 0] [bits scan_out 11 0]]
set map_west [tcl::mathfunc::min {*}[lmap inst [dict values [macros_by_lane fakeram_256x64]] {lindex [box_of $inst] 0}]]
set crossbar_x [expr {$map_west - $pin_channel}]
set apb_end [expr {$pin_corner_clearance + 0.75 * ($crossbar_x - $pin_corner_clearance)}]
spread_pins $apb south $pin_corner_clearance $apb_end
spread_pins $scan south $apb_end $crossbar_x

# Core clock and reset, south edge, at the middle of the die. Where the
# middle lies under a south-row macro, they move to the nearest stretch of
# edge clear of every macro's keep-out and pin channel, so that the port
# buffer and the reset synchronizer sit in open rows rather than among the
# macro's pin wires and hold buffers.
set clock_pins_at [expr {$width / 2}]
set south_spans {}
foreach inst [find_macros] {
  lassign [box_of $inst] x0 y0 x1 y1
  if {$y0 < $core_margin + 1.0} {
    lappend south_spans [list [expr {$x0 - $pin_channel}] [expr {$x1 + $macro_halo}] $x0 $x1]
  }
}
set under_macro 0
foreach span $south_spans {
  if {$clock_pins_at > [lindex $span 2] && $clock_pins_at < [lindex $span 3]} {
    set under_macro 1
  }
}
if {$under_macro} {
  set best {}
  foreach span $south_spans {
    foreach candidate [list [expr {[lindex $span 0] - 2.0}] [expr {[lindex $span 1] + 2.0}]] {
      set clear 1
      foreach other $south_spans {
        if {$candidate + 1.0 > [lindex $other 0] && $candidate - 1.0 < [lindex $other 1]} {
          set clear 0
        }
      }
      if {$clear && ($best eq "" || abs($candidate - $clock_pins_at) < abs($best - $clock_pins_at))} {
        set best $candidate
      }
    }
  }
  if {$best eq ""} {
    fail "no stretch of the south edge clear of the macros for clk and rst_n"
  }
  puts [format "Pins: the middle of the south edge (%.3f um) lies under a macro, so clk and rst_n go to %.3f um" \
          $clock_pins_at $best]
  set clock_pins_at $best
}
spread_pins {rst_n clk} south [expr {$clock_pins_at - 1.0}] [expr {$clock_pins_at + 1.0}]

# Decoder, vertical inner edge: read address at the corner, then the read
# data of the lanes in the north map row, lowest lane nearest the corner.
set banks [macros_by_lane fakeregfile_128x64]
set lanes [dict size $banks]
set north_count [expr {$lanes / 2}]
set vertical {dec_ren}
lappend vertical {*}[lreverse [bits dec_raddr 6 0]]
for {set lane 0} {$lane < $north_count} {incr lane} {
  lappend vertical {*}[lreverse [bits dec_rdata [expr {64 * $lane + 63}] [expr {64 * $lane}]]]
}
spread_pins $vertical notch_vertical [expr {$notch_y + $pin_corner_clearance}] \
  [expr {$height - $pin_corner_clearance}]

# Decoder, horizontal inner edge: round status at the corner, then each
# remaining lane's read data right above its bank.
spread_pins {dec_round_done dec_round_slot[0] dec_round_slot[1]} notch_horizontal \
  [expr {$notch_x + $pin_corner_clearance}] [expr {$notch_x + $pin_corner_clearance + 3.0}]
for {set lane $north_count} {$lane < $lanes} {incr lane} {
  lassign [box_of [dict get $banks $lane]] x0 y0 x1 y1
  set from [expr {max($x0 - $pin_channel, $notch_x + $pin_corner_clearance + 4.0)}]
  set to [expr {min($x1 + $macro_halo, $width - $pin_corner_clearance)}]
  spread_pins [lreverse [bits dec_rdata [expr {64 * $lane + 63}] [expr {64 * $lane}]]] notch_horizontal $from $to
}

# Every port placed exactly once
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  fail "[llength $unplaced] port(s) without a pin, such as [lindex $unplaced 0]"
}

set report [open $results_dir/reports/pins.rpt w]
puts $report "# edge name layer x y"
foreach row $pin_rows {
  puts $report [format "%-17s %-20s %-3s %9.3f %9.3f" {*}$row]
}
close $report
puts "Pins: [llength $pin_rows] placed"

save_stage 3_pins
