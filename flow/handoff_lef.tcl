# Abstract of the routed block, with obstructions over the L and the notch left free

source [file join [file dirname [info script]] common.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set handoff_cell $::env(HANDOFF_CELL)
file mkdir $handoff_dir $work_dir

set_thread_count $thread_count
read_db $results_dir/final/$design.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Pins from the abstract writer. With occupied layers blocked it covers the
# whole bounding box on every layer, notch and pins included, so its
# obstructions are replaced below.
set full_lef $work_dir/$design.full.lef
write_abstract_lef -bloat_occupied_layers $full_lef
set lef_file [open $full_lef]
set lef_lines [split [read $lef_file] "\n"]
close $lef_file

# The macro and its stream cell take the hand-off name
set lef_lines [lmap line $lef_lines {
  switch -exact -- $line \
    "MACRO $design" {string cat "MACRO $handoff_cell"} \
    "  FOREIGN $design 0 0 ;" {string cat "  FOREIGN $handoff_cell 0 0 ;"} \
    "END $design" {string cat "END $handoff_cell"} \
    default {set line}
}]
set obs_start [lsearch -exact $lef_lines "  OBS"]
if {$obs_start < 0 || [lsearch -exact $lef_lines "END $handoff_cell"] < $obs_start} {
  fail "no obstruction section in $full_lef"
}
set obs_end [expr {$obs_start + [lsearch -exact [lrange $lef_lines $obs_start end] "  END"]}]
set occupied_layers {}
foreach line [lrange $lef_lines $obs_start $obs_end] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
    lappend occupied_layers $layer_name
  }
}

# The L in database units
set outline [l_outline]
set width [to_dbu [dict get $outline width]]
set height [to_dbu [dict get $outline height]]
set notch_x [to_dbu [dict get $outline notch_x]]
set notch_y [to_dbu [dict get $outline notch_y]]
set l_rects [list [list 0 0 $width $notch_y] [list 0 $notch_y $notch_x $height]]
set notch [list $notch_x $notch_y $width $height]

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc intersection {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

proc inside {inner outer} {
  lassign $inner ix0 iy0 ix1 iy1
  lassign $outer ox0 oy0 ox1 oy1
  return [expr {$ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1}]
}

proc subtract {rects cut} {
  set result {}
  lassign $cut cx0 cy0 cx1 cy1
  foreach rect $rects {
    if {![overlap $rect $cut]} {
      lappend result $rect
      continue
    }
    lassign $rect x0 y0 x1 y1
    set pieces [list [list $x0 $y0 $cx0 $y1] [list $cx1 $y0 $x1 $y1] \
                     [list [expr {max($x0, $cx0)}] $y0 [expr {min($x1, $cx1)}] $cy0] \
                     [list [expr {max($x0, $cx0)}] $cy1 [expr {min($x1, $cx1)}] $y1]]
    foreach piece $pieces {
      lassign $piece px0 py0 px1 py1
      if {$px1 > $px0 && $py1 > $py0} {
        lappend result $piece
      }
    }
  }
  return $result
}

proc box_rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Pin access. Each signal pin is opened from its own shape out to the edge
# of the L that it faces, and along that edge by the spacing that the
# rules ask of a wide obstruction, so that a wire of pin width can reach
# it. Pins on the notch edges stand back from them, and that gap is opened
# too. The abstract keeps every pin shape as the layout has it, because a
# wire that met a pin drawn further out would stop short of its metal.
set edges [list \
  [list west x 0 0 $height] [list south y 0 0 $width] \
  [list notch_vertical x $notch_x $notch_y $height] [list notch_horizontal y $notch_y $notch_x $width]]
set edge_reach [to_dbu 1.0]
set cuts {}
set pin_boxes {}
set notch_pins {}
foreach bterm [$block getBTerms] {
  set net_name [[$bterm getNet] getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set layer_name [$layer getName]
      set rect [box_rect $box]
      dict lappend pin_boxes $net_name,$layer_name $rect
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      lassign $rect x0 y0 x1 y1
      set nearest ""
      foreach edge $edges {
        lassign $edge edge_name axis position from to
        if {$axis eq "x" && $y0 >= $from && $y1 <= $to} {
          set distance [expr {min(abs($x0 - $position), abs($x1 - $position))}]
        } elseif {$axis eq "y" && $x0 >= $from && $x1 <= $to} {
          set distance [expr {min(abs($y0 - $position), abs($y1 - $position))}]
        } else {
          continue
        }
        if {$distance <= $edge_reach && ($nearest eq "" || $distance < [lindex $nearest 1])} {
          set nearest [list $edge $distance]
        }
      }
      if {$nearest eq ""} {
        fail "pin [$bterm getName] at [lmap v $rect {to_microns $v}] is not on an edge of the L"
      }
      lassign [lindex $nearest 0] edge_name axis position
      if {[string match notch_* $edge_name]} {
        lappend notch_pins [list [$bterm getName] $layer_name $rect]
      }
      set margin [$layer findV55Spacing $width [expr {max($x1 - $x0, $y1 - $y0)}]]
      if {$axis eq "x"} {
        set cut [list [expr {min($x0, $position)}] [expr {$y0 - $margin}] [expr {max($x1, $position)}] [expr {$y1 + $margin}]]
      } else {
        set cut [list [expr {$x0 - $margin}] [expr {min($y0, $position)}] [expr {$x1 + $margin}] [expr {max($y1, $position)}]]
      }
      dict lappend cuts $layer_name [list $net_name $cut]
    }
  }
}

# Shapes of the block by layer: wires, vias and the grid of every net, and
# the cell and macro outlines on each layer that their masters draw on.
# A via is taken apart into its own box on each layer, because its
# outline alone would crowd the pins next to it.
set via_boxes {}
proc via_rects {via box} {
  global via_boxes
  if {![dict exists $via_boxes $via]} {
    set outline [$via getBBox]
    set boxes {}
    foreach via_box [$via getBoxes] {
      lappend boxes [list [[$via_box getTechLayer] getName] \
        [expr {[$via_box xMin] - [$outline xMin]}] [expr {[$via_box yMin] - [$outline yMin]}] \
        [expr {[$via_box xMax] - [$outline xMin]}] [expr {[$via_box yMax] - [$outline yMin]}]]
    }
    dict set via_boxes $via $boxes
  }
  set x [$box xMin]
  set y [$box yMin]
  return [lmap entry [dict get $via_boxes $via] {
    lassign $entry layer_name x0 y0 x1 y1
    list $layer_name [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  }]
}

proc shape_rects {shape} {
  if {![$shape isVia]} {
    return [list [list [[$shape getTechLayer] getName] [box_rect $shape]]]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return [via_rects $via $shape]
}

proc sbox_rects {sbox} {
  if {![$sbox isVia]} {
    return [list [list [[$sbox getTechLayer] getName] [box_rect $sbox]]]
  }
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  return [via_rects $via $sbox]
}

# Pin openings by layer and by square of the grid below, for the search
set bucket_size [to_dbu 2.0]
proc buckets_of {rect} {
  global bucket_size
  lassign $rect x0 y0 x1 y1
  set keys {}
  for {set bx [expr {$x0 / $bucket_size}]} {$bx <= $x1 / $bucket_size} {incr bx} {
    for {set by [expr {$y0 / $bucket_size}]} {$by <= $y1 / $bucket_size} {incr by} {
      lappend keys $bx,$by
    }
  }
  return $keys
}
set opening_buckets {}
dict for {layer_name entries} $cuts {
  foreach entry $entries {
    foreach key [buckets_of [lindex $entry 1]] {
      dict lappend opening_buckets $layer_name,$key $entry
    }
  }
}

# Nothing of the block may lie in the notch. The router also runs other
# nets past the pins on the next track, inside the openings, and those
# pieces stay obstructed so that the abstract hides no metal.
set conflicts {}
set non_pin_layers {}
set opening_blocks {}
proc check_shape {owner net_name layer_name rect} {
  global notch cuts pin_boxes conflicts non_pin_layers opening_buckets opening_blocks
  if {[overlap $rect $notch]} {
    lappend conflicts "$owner on $layer_name lies in the notch"
  }
  set own_pins {}
  if {[dict exists $pin_boxes $net_name,$layer_name]} {
    set own_pins [dict get $pin_boxes $net_name,$layer_name]
  }
  set in_pin 0
  foreach pin $own_pins {
    if {[inside $rect $pin]} {
      set in_pin 1
    }
  }
  if {!$in_pin} {
    dict set non_pin_layers $layer_name 1
  }
  if {![dict exists $cuts $layer_name]} {
    return
  }
  set candidates {}
  foreach key [buckets_of $rect] {
    if {[dict exists $opening_buckets $layer_name,$key]} {
      foreach entry [dict get $opening_buckets $layer_name,$key] {
        dict set candidates $entry 1
      }
    }
  }
  foreach entry [dict keys $candidates] {
    lassign $entry cut_net cut
    if {$cut_net eq $net_name || ![overlap $rect $cut]} {
      continue
    }
    set common [intersection $rect $cut]
    set covered 0
    foreach pin $own_pins {
      if {[inside $common $pin]} {
        set covered 1
      }
    }
    if {!$covered} {
      dict set opening_blocks $layer_name $common 1
    }
  }
}

set wire_shape [odb::dbShape]
set shape_iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set net_name [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shape_iterator begin $wire
    while {[$shape_iterator next $wire_shape]} {
      foreach entry [shape_rects $wire_shape] {
        check_shape "wire of $net_name" $net_name {*}$entry
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      foreach entry [sbox_rects $sbox] {
        check_shape "grid of $net_name" $net_name {*}$entry
      }
    }
  }
}

set master_layers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $master_layers [$master getName]]} {
    set layers {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL"} {
            dict set layers [[$box getTechLayer] getName] 1
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL"} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
    dict set master_layers [$master getName] [dict keys $layers]
  }
  foreach layer_name [dict get $master_layers [$master getName]] {
    check_shape "instance [$inst getName]" "" $layer_name [box_rect [$inst getBBox]]
  }
}

if {[llength $conflicts] > 0} {
  foreach conflict [lrange $conflicts 0 19] {
    puts "  $conflict"
  }
  fail "[llength $conflicts] shape(s) of the block lie in the notch"
}

# The notch pins' metal, on which the routing trial checks that its
# wires land
set pin_list [open $work_dir/notch_pins.txt w]
foreach entry $notch_pins {
  lassign $entry pin_name layer_name rect
  puts $pin_list "$pin_name $layer_name [join [lmap value $rect {format %.3f [to_microns $value]}]]"
}
close $pin_list

# Outline. LEF gives a rectilinear block its shape as a polygon on the
# OVERLAP layer, which the kit's technology LEF has only as a comment. The
# abstract then declares the layer itself, and the checks read a copy of
# the technology LEF with the layer added.
set lef_head [lrange $lef_lines 0 [expr {$obs_start - 1}]]
set overlap_layer ""
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "OVERLAP"} {
    set overlap_layer [$layer getName]
  }
}
set technology_file [open $tech_lef]
set technology [read $technology_file]
close $technology_file
if {$overlap_layer eq ""} {
  set overlap_layer OVERLAP
  set declaration [list "LAYER $overlap_layer" "  TYPE OVERLAP ;" "END $overlap_layer" ""]
  set macro_start [lsearch -regexp $lef_head {^MACRO\s}]
  set lef_head [linsert $lef_head $macro_start {*}$declaration]
  set first_layer [lindex [regexp -indices -line -inline {^LAYER\s} $technology] 0 0]
  set technology "[string range $technology 0 $first_layer-1][join $declaration "\n"]\n[string range $technology $first_layer end]"
  puts "Abstract: the technology LEF has no OVERLAP layer, so the abstract declares $overlap_layer"
}
set technology_file [open $work_dir/technology.lef w]
puts -nonewline $technology_file $technology
close $technology_file
set outline_points [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]

# Obstructions. Every occupied layer is blocked over the L less the pin
# openings. A routing layer that holds nothing but pins (M9, whose supply
# straps are the block's power pins) or nothing at all gets no
# obstruction, so the top can land its straps on those pins.
set obstructions {}
foreach layer_name $occupied_layers {
  set layer [$tech findLayer $layer_name]
  if {[$layer getType] eq "ROUTING" && ![dict exists $non_pin_layers $layer_name]} {
    puts "Abstract: no obstruction on $layer_name, which holds no shape but pins"
    continue
  }
  set rects $l_rects
  if {[dict exists $cuts $layer_name]} {
    foreach entry [dict get $cuts $layer_name] {
      set rects [subtract $rects [lindex $entry 1]]
    }
  }
  if {[dict exists $opening_blocks $layer_name]} {
    lappend rects {*}[dict keys [dict get $opening_blocks $layer_name]]
  }
  dict set obstructions $layer_name [lsort -integer -index 0 [lsort -integer -index 1 $rects]]
}

set lef_out [open $handoff_dir/$handoff_cell.lef.new w]
puts $lef_out [join $lef_head "\n"]
puts $lef_out "  OBS"
puts $lef_out "    LAYER $overlap_layer ;"
puts $lef_out "      POLYGON [join [lmap value $outline_points {format %.3f [to_microns $value]}]] ;"
dict for {layer_name rects} $obstructions {
  puts $lef_out "    LAYER $layer_name ;"
  foreach rect $rects {
    puts $lef_out "      RECT [join [lmap value $rect {format %.3f [to_microns $value]}]] ;"
  }
}
puts $lef_out [string trimright [join [lrange $lef_lines $obs_end end] "\n"]]
close $lef_out
file rename -force $handoff_dir/$handoff_cell.lef.new $handoff_dir/$handoff_cell.lef

set opening_count [tcl::mathop::+ 0 {*}[lmap {layer entries} $cuts {llength $entries}]]
set blocked_count [tcl::mathop::+ 0 {*}[lmap {layer pieces} $opening_blocks {dict size $pieces}]]
puts "Abstract: $handoff_dir/$handoff_cell.lef, L outline on $overlap_layer, [dict size $obstructions] obstructed layers, $opening_count pin openings, $blocked_count pieces of other nets in them"
dict for {layer_name rects} $obstructions {
  puts "  $layer_name: [llength $rects] rectangles"
}
