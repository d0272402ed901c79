# Hand-off views read back in openroad: abstract, pins, obstructions and timing arcs

source [file join [file dirname [info script]] settings.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set handoff_cell $::env(HANDOFF_CELL)
set def_file $::env(HANDOFF_DEF)
set lanes $::env(LANES)
set corners $::env(HANDOFF_CORNERS)
set failures 0

proc result {passed text} {
  global failures
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The L as the final DEF states it
set def [open $def_file]
set outline {}
set def_units 0
while {[gets $def line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
  if {[regexp {^DIEAREA (.*);} $line -> points]} {
    set outline [regexp -all -inline {\-?\d+} $points]
    break
  }
}
# Pin shapes of the final DEF, by port: layer and rectangle
set def_pins {}
set pin_name ""
set pin_layer ""
set in_pins 0
while {[gets $def line] >= 0} {
  if {[regexp {^PINS } $line]} {
    set in_pins 1
    continue
  }
  if {!$in_pins} {
    continue
  }
  if {[regexp {^END PINS} $line]} {
    break
  }
  if {[regexp {^\s+- (\S+) \+ NET} $line -> name]} {
    set pin_name $name
    set pin_layer ""
  } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer a b c d]} {
    set pin_layer [list $layer $a $b $c $d]
  } elseif {[regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient] && $pin_layer ne ""} {
    if {$orient ne "N"} {
      puts "FAIL pin $pin_name of $def_file is placed $orient, which this check does not read"
      exit 1
    }
    lassign $pin_layer layer a b c d
    dict lappend def_pins $pin_name [list $layer [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]]
  }
}
close $def
if {[dict size $def_pins] == 0} {
  puts "FAIL no pins read from $def_file"
  exit 1
}
set width [tcl::mathfunc::max 0 {*}[lmap {x y} $outline {set x}]]
set height [tcl::mathfunc::max 0 {*}[lmap {x y} $outline {set y}]]
set inner_corners [lmap {x y} $outline {
  if {$x <= 0 || $x >= $width || $y <= 0 || $y >= $height} continue
  list $x $y
}]
if {$def_units == 0 || [llength $outline] != 12 || [llength $inner_corners] != 1} {
  puts "FAIL no L-shaped DIEAREA in $def_file"
  exit 1
}
lassign [lindex $inner_corners 0] notch_x notch_y
set notch [list $notch_x $notch_y $width $height]

# Abstract, over the copy of the technology LEF that has an OVERLAP layer
read_lef $work_dir/technology.lef
read_lef $handoff_dir/$handoff_cell.lef
set master [[ord::get_db] findMaster $handoff_cell]
if {$master eq "NULL"} {
  puts "FAIL no macro $handoff_cell in $handoff_dir/$handoff_cell.lef"
  exit 1
}
set lef_units [[ord::get_db_tech] getDbUnitsPerMicron]
if {$lef_units != $def_units} {
  puts "FAIL the abstract counts $lef_units units a micron and the DEF $def_units"
  exit 1
}
result [expr {[$master getWidth] == $width && [$master getHeight] == $height}] \
  "abstract size [expr {[$master getWidth] / double($lef_units)}] x [expr {[$master getHeight] / double($lef_units)}] um, the bounding box of the L"

# Pins by side of the L, each with the interface that the floorplan puts there
set reach [expr {$lef_units / 2}]
set sides {west 0 south 0 notch 0}
set misplaced {}
set signal_pins {}
set power_pins {}
set pin_access {}
set notch_at_edge 0
set notch_short {}
set notch_unlike {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend power_pins $name
    continue
  }
  lappend signal_pins $name
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lassign [box_rect $box] x0 y0 x1 y1
      set layer [[$box getTechLayer] getName]
      if {$x0 <= $reach} {
        set side west
        set access [list 0 $y0 $x1 $y1]
      } elseif {$y0 <= $reach} {
        set side south
        set access [list $x0 0 $x1 $y1]
      } elseif {abs($x1 - $notch_x) <= $reach && $y0 >= $notch_y} {
        set side notch
        set access [list $x0 $y0 $notch_x $y1]
        if {$x1 == $notch_x} {
          incr notch_at_edge
        } else {
          lappend notch_short $name
        }
      } elseif {abs($y1 - $notch_y) <= $reach && $x0 >= $notch_x} {
        set side notch
        set access [list $x0 $y0 $x1 $notch_y]
        if {$y1 == $notch_y} {
          incr notch_at_edge
        } else {
          lappend notch_short $name
        }
      } else {
        set side interior
        set access {}
      }
      if {$side eq "notch" && (![dict exists $def_pins $name] || [list $layer $x0 $y0 $x1 $y1] ni [dict get $def_pins $name])} {
        lappend notch_unlike $name
      }
      set expected [expr {[string match ro_* $name] ? "west" : ([string match dec_* $name] ? "notch" : "south")}]
      if {$side ne $expected} {
        lappend misplaced "$name ($side)"
      } else {
        dict incr sides $side
      }
      if {$access ne {}} {
        lappend pin_access [list $name $layer $access]
      }
    }
  }
}
# Expected counts: the decoder port grows with the lanes, readout and the south side do not
set decoder_pins [expr {1 + 7 + 64 * $lanes + 1 + 2}]
set readout_pins [expr {8 + 64 + 40 + 1}]
set south_pins [expr {2 + 2 + 3 + 16 + 32 + 32 + 2 + 1 + 12 + 12}]
result [expr {[llength $misplaced] == 0}] "every pin on the side of its interface[expr {[llength $misplaced] ? ": [lrange $misplaced 0 9]" : ""}]"
result [expr {[dict get $sides notch] == $decoder_pins && [dict get $sides west] == $readout_pins && [dict get $sides south] == $south_pins}] \
  "signal pins [llength $signal_pins]: [dict get $sides notch] decoder on the notch (expected $decoder_pins), [dict get $sides west] readout west ($readout_pins), [dict get $sides south] south ($south_pins)"
# Every notch pin reaches the edge of the L, as the DEF draws it
result [expr {$notch_at_edge == $decoder_pins && [llength $notch_short] == 0}] \
  "$notch_at_edge of $decoder_pins notch pins reach the edge of the L[expr {[llength $notch_short] ? ", [llength $notch_short] stop short of it, such as [lrange $notch_short 0 4]" : ""}]"
result [expr {[dict get $sides notch] > 0 && [llength $notch_unlike] == 0}] \
  "[expr {[dict get $sides notch] - [llength $notch_unlike]}] of [dict get $sides notch] notch pin shapes the same as the final DEF's[expr {[llength $notch_unlike] ? ", not [lrange $notch_unlike 0 4]" : ""}]"
result [expr {"clk" in $signal_pins && "pclk" in $signal_pins}] "clock pins clk and pclk in the abstract"
result [expr {[lsort $power_pins] eq {VDD VSS}}] "supply pins: [lsort $power_pins]"

# Obstructions: none in the notch, none over a pin's way out to its edge,
# and the layers without pins covered over the whole L
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [box_rect $box]
}
set in_notch 0
dict for {layer rects} $obstructions {
  foreach rect $rects {
    if {[overlap $rect $notch]} {
      incr in_notch
    }
  }
}
result [expr {$in_notch == 0 && [dict size $obstructions] > 0}] \
  "[dict size $obstructions] obstructed layers ([join [dict keys $obstructions]]), $in_notch obstructions in the notch"

set blocked {}
foreach entry $pin_access {
  lassign $entry name layer access
  if {![dict exists $obstructions $layer]} {
    continue
  }
  foreach rect [dict get $obstructions $layer] {
    if {[overlap $rect $access]} {
      lappend blocked $name
      break
    }
  }
}
result [expr {[llength $blocked] == 0}] "[llength $pin_access] pins open to their edge, [llength $blocked] blocked[expr {[llength $blocked] ? ": [lrange $blocked 0 9]" : ""}]"

set l_area [expr {double($width) * $notch_y + double($notch_x) * ($height - $notch_y)}]
set pin_layers [lsort -unique [lmap entry $pin_access {lindex $entry 1}]]
set uncovered {}
dict for {layer rects} $obstructions {
  if {$layer in $pin_layers} {
    continue
  }
  set area 0.0
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
  }
  if {abs($area - $l_area) > 1.0} {
    lappend uncovered $layer
  }
}
set outline_layers [lmap layer [dict keys $obstructions] {
  if {[[[ord::get_db_tech] findLayer $layer] getType] ne "OVERLAP"} continue
  set layer
}]
result [expr {[llength $outline_layers] == 1 && [lindex $outline_layers 0] ni $uncovered}] \
  "outline on the OVERLAP layer[expr {[llength $outline_layers] ? " [lindex $outline_layers 0]" : ""}], covering exactly the L"
result [expr {[llength $uncovered] == 0}] "layers without pins blocked over exactly the L[expr {[llength $uncovered] ? ", except [join $uncovered]" : ""}]"

# Timing views, one corner each
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $handoff_dir/${handoff_cell}_$corner.lib
}

# Which clock each port is timed against in functional mode. scan_en is
# held low there, so it has no arc, and the scan ports may meet either clock.
proc port_clock {name} {
  if {[regexp {^(ro_|dec_|rst_n$)} $name]} {
    return clk
  }
  if {[string match p* $name] && $name ne "pclk"} {
    return pclk
  }
  return any
}

foreach corner $corners {
  set cell [lindex [get_lib_cells -quiet ${handoff_cell}_$corner/$handoff_cell] 0]
  if {$cell eq ""} {
    result 0 "$corner view has no cell $handoff_cell"
    continue
  }
  set bit_pins {}
  foreach port [get_lib_pins ${handoff_cell}_$corner/$handoff_cell/*] {
    if {![$port is_bus]} {
      dict set bit_pins [get_name $port] [get_property $port direction]
    }
  }
  result [expr {[lsort [dict keys $bit_pins]] eq [lsort $signal_pins]}] \
    "$corner view: [dict size $bit_pins] pins, the same names as the abstract's"
  set clocks_marked [lmap name {clk pclk} {
    set port [lindex [get_lib_pins -quiet ${handoff_cell}_$corner/$handoff_cell/$name] 0]
    expr {$port ne "" && [get_property $port is_clock]}
  }]
  result [expr {$clocks_marked eq {1 1}}] "$corner view: clk and pclk are clock pins"

  set arcs {}
  set arc_count 0
  foreach arc_set [$cell timing_arc_sets] {
    incr arc_count
    # Clock tree latency arcs have no from pin
    if {[$arc_set from] eq "NULL"} {
      continue
    }
    set from [[$arc_set from] name]
    set to [[$arc_set to] name]
    set role [$arc_set role]
    switch $role {
      setup - hold {
        dict lappend arcs $to [list $role $from]
      }
      "Reg Clk to Q" {
        dict lappend arcs $to [list output $from]
      }
    }
  }
  set missing {}
  set wrong_clock {}
  set timed 0
  dict for {name direction} $bit_pins {
    if {$name in {clk pclk scan_en}} {
      continue
    }
    set wanted [expr {$direction eq "output" ? "output" : "setup"}]
    set clocks [lsort -unique [lmap arc [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}] {
      if {[lindex $arc 0] ne $wanted} continue
      lindex $arc 1
    }]]
    if {[llength $clocks] == 0} {
      lappend missing $name
      continue
    }
    incr timed
    set expected [port_clock $name]
    if {$expected ne "any" && $clocks ne [list $expected]} {
      lappend wrong_clock "$name ($clocks)"
    }
  }
  set scan_en_arcs [expr {[dict exists $arcs scan_en] ? [llength [dict get $arcs scan_en]] : 0}]
  result [expr {[llength $missing] == 0}] \
    "$corner view: $arc_count arc sets, $timed ports with arcs, scan_en with $scan_en_arcs[expr {[llength $missing] ? ", none for [lrange $missing 0 9]" : ""}]"
  result [expr {[llength $wrong_clock] == 0}] \
    "$corner view: every port timed against its own clock[expr {[llength $wrong_clock] ? ", not [lrange $wrong_clock 0 9]" : ""}]"
}

# Clock-to-output of dec_rdata through each view. A small top holds the
# block with the clock and the read data at its ports and the decoder's
# load of 4 fF. The clock is propagated, because the timer takes the
# block's own tree latency off these arcs when the clock is ideal.
set data_width [llength [lsearch -all -glob $signal_pins {dec_rdata\[*\]}]]
set probe_file $work_dir/handoff_probe.v
set probe [open $probe_file w]
puts $probe "module handoff_probe (clk, dec_rdata);"
puts $probe "  input clk;"
puts $probe "  output \[[expr {$data_width - 1}]:0\] dec_rdata;"
puts $probe "  $handoff_cell u_block (.clk(clk), .dec_rdata(dec_rdata));"
puts $probe "endmodule"
close $probe
read_verilog $probe_file
link_design handoff_probe
create_clock -name clk -period 888 [get_ports clk]
set_propagated_clock [all_clocks]
set_load 4 [get_ports dec_rdata*]
set_output_delay 0 -clock clk [get_ports dec_rdata*]

set late {}
foreach corner $corners {
  set found {}
  foreach delay_type {max min} {
    # The report runs in a scope of its own, so the loop's values go in as text
    with_output_to_variable text \
      "report_checks -corner $corner -path_delay $delay_type -to \[get_ports {dec_rdata*}\] -format full -digits 1"
    set time ""
    regexp {([-0-9.]+)\s+data arrival time} $text -> time
    dict set found $delay_type $time
  }
  dict set late $corner [dict get $found max]
  puts "clock to dec_rdata, $corner view: [dict get $found max] ps latest, [dict get $found min] ps earliest"
}
set times [dict values $late]
set ordered [expr {"" ni $times && [lsort -real -decreasing $times] eq $times && [llength [lsort -unique $times]] == [llength $times]}]
result $ordered "clock to dec_rdata falls from [lindex $corners 0] to [lindex $corners end]: [join $times { ps, }] ps"

puts "handoff_check: $failures failed"
exit [expr {$failures > 0}]
