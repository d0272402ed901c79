# Routes a sample of the notch pins through the abstract to the edges of a small top, in openroad

source [file join [file dirname [info script]] settings.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set handoff_cell $::env(HANDOFF_CELL)
set sample_step 16

read_lef $work_dir/technology.lef
read_lef [lindex $cell_lefs 0]
read_lef $handoff_dir/$handoff_cell.lef
set master [[ord::get_db] findMaster $handoff_cell]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# The notch corner is where the obstructions on M1 leave off
set notch_x $width
set notch_y $height
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] eq "M1"} {
    if {[$box xMax] < $width} {
      set notch_x [$box xMax]
    }
    if {[$box yMax] < $height} {
      set notch_y [$box yMax]
    }
  }
}
if {$notch_x == $width || $notch_y == $height} {
  puts "FAIL no notch in the obstructions of $handoff_cell"
  exit 1
}

# Every sample_step-th pin on each inner edge of the notch
set vertical_edge {}
set horizontal_edge {}
set reach [expr {$units / 2}]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  if {abs([$box xMax] - $notch_x) <= $reach && [$box yMin] >= $notch_y} {
    lappend vertical_edge [list [$box yMin] [$mterm getName] [$mterm getIoType]]
  } elseif {abs([$box yMax] - $notch_y) <= $reach && [$box xMin] >= $notch_x} {
    lappend horizontal_edge [list [$box xMin] [$mterm getName] [$mterm getIoType]]
  }
}
set samples {}
foreach edge {vertical_edge horizontal_edge} {
  set index 0
  foreach pin [lsort -integer -index 0 [set $edge]] {
    if {$index % $sample_step == 0} {
      lappend samples [list $edge {*}$pin]
    }
    incr index
  }
}

# Top netlist: a port for each sampled pin, wired through the buses of the block
set buses {}
foreach sample $samples {
  set name [lindex $sample 2]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict set buses $bus 1
  }
}
foreach mterm [$master getMTerms] {
  if {[regexp {^(\w+)\[(\d+)\]$} [$mterm getName] -> bus bit] && [dict exists $buses $bus]} {
    dict set buses $bus [expr {max([dict get $buses $bus], $bit + 1)}]
  }
}
set body {}
set ports {}
set connections {}
dict for {bus bits} $buses {
  lappend body "  wire \[[expr {$bits - 1}]:0\] $bus;"
  lappend connections ".$bus\($bus\)"
}
foreach sample $samples {
  lassign $sample edge position name direction
  set port sample_[llength $ports]
  lappend ports $port
  set wire $name
  if {![regexp {^\w+\[\d+\]$} $name]} {
    set wire ${port}_wire
    lappend body "  wire $wire;"
    lappend connections ".$name\($wire\)"
  }
  if {$direction eq "OUTPUT"} {
    lappend body "  output $port;" "  assign $port = $wire;"
  } else {
    lappend body "  input $port;" "  assign $wire = $port;"
  }
}
set netlist_file $work_dir/handoff_route_top.v
set netlist [open $netlist_file w]
puts $netlist "module handoff_route_top ([join $ports {, }]);"
puts $netlist [join $body "\n"]
puts $netlist "  $handoff_cell u_block ([join $connections {, }]);"
puts $netlist "endmodule"
close $netlist

# The top is the block's bounding box, so the notch is its own north-east
# corner. Ports of the vertical edge's pins stand on the east edge and
# those of the horizontal edge's on the north edge, across the notch.
read_verilog $netlist_file
link_design handoff_route_top
set die [list 0 0 [expr {double($width) / $units}] [expr {double($height) / $units}]]
initialize_floorplan -die_area $die -core_area $die -site $site_name
source $tracks_script
place_macro -macro_name u_block -location {0 0} -orientation R0
set pin_length 0.3
set east_count [llength [lsearch -all -index 0 $samples vertical_edge]]
set north_count [llength [lsearch -all -index 0 $samples horizontal_edge]]
set east_step [expr {($height - $notch_y) / double($units) / ($east_count + 1)}]
set north_step [expr {($width - $notch_x) / double($units) / ($north_count + 1)}]
set east_index 0
set north_index 0
set index 0
foreach sample $samples {
  if {[lindex $sample 0] eq "vertical_edge"} {
    incr east_index
    set location [list [expr {double($width) / $units - $pin_length / 2}] [expr {double($notch_y) / $units + $east_index * $east_step}]]
    place_pin -pin_name sample_$index -layer M4 -location $location -pin_size [list $pin_length 0.024]
  } else {
    incr north_index
    set location [list [expr {double($notch_x) / $units + $north_index * $north_step}] [expr {double($height) / $units - $pin_length / 2}]]
    place_pin -pin_name sample_$index -layer M5 -location $location -pin_size [list 0.024 $pin_length]
  }
  incr index
}

set_thread_count $::env(THREADS)
set_routing_layers -signal $signal_layers
global_route
set drc_report $work_dir/handoff_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 0
set violations [regexp -all -line {^\s*violation type} [exec cat $drc_report]]
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
# Each wire must land on its pin's metal as the layout has it. An abstract
# pin drawn further out than that metal lets the router stop short of it,
# and the merged layout is then open.
set layout_pins {}
set pin_file [open $work_dir/notch_pins.txt]
while {[gets $pin_file line] >= 0} {
  lassign $line name layer x0 y0 x1 y1
  dict set layout_pins $name [list $layer [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]]
}
close $pin_file

proc shape_boxes {shape} {
  if {![$shape isVia]} {
    return [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
  }
  set via [$shape getTechVia]
  set outline [$via getBBox]
  set dx [expr {[$shape xMin] - [$outline xMin]}]
  set dy [expr {[$shape yMin] - [$outline yMin]}]
  return [lmap box [$via getBoxes] {
    list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
      [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
  }]
}

set block_inst [[ord::get_db_block] findInst u_block]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set short_of_metal {}
foreach sample $samples {
  set name [lindex $sample 2]
  if {![dict exists $layout_pins $name]} {
    lappend short_of_metal $name
    continue
  }
  lassign [dict get $layout_pins $name] pin_layer pin_rect
  lassign $pin_rect px0 py0 px1 py1
  set wire [[[$block_inst findITerm $name] getNet] getWire]
  set on_metal 0
  if {$wire ne "NULL"} {
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        foreach box [shape_boxes [$path_shape cget -shape]] {
          lassign $box layer x0 y0 x1 y1
          if {$layer eq $pin_layer && $x0 < $px1 && $px0 < $x1 && $y0 < $py1 && $py0 < $y1} {
            set on_metal 1
          }
        }
      }
    }
  }
  if {!$on_metal} {
    lappend short_of_metal $name
  }
}
set landed [expr {[llength $samples] - [llength $short_of_metal]}]
puts "[expr {$landed == [llength $samples] ? "PASS" : "FAIL"}] $landed of [llength $samples] wires land on the layout's own pin metal[expr {[llength $short_of_metal] ? ", not [lrange $short_of_metal 0 9]" : ""}]"

set passed [expr {$violations == 0 && $unrouted == 0 && $landed == [llength $samples]}]
puts "[expr {$violations == 0 && $unrouted == 0 ? "PASS" : "FAIL"}] $north_count pins of the horizontal notch edge and $east_count of the vertical one routed across the notch, $unrouted unrouted, $violations DRC violations"
exit [expr {!$passed}]
