# Floorplan and scan targets of ermine_swc, checked on a placed DEF and the layout settings

set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir settings.tcl]

set notch_x_fixed $notch_x
set notch_y_fixed $notch_y
set def_file $::env(CHECK_DEF)
set chain_file $::env(CHECK_CHAINS)

# Targets. The outline is the fixed one of the settings, to within one
# placement grid step (site width in x, row height in y).
set grid_x 0.054
set grid_y 0.27
set utilization_range {42.0 50.0}
set keep_out 2.0
set channel 4.0
set allowed_orientations {R0 MY MX R180}
set chain_target 12
set top_routing_layer M7

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

foreach file [list $def_file $chain_file] {
  if {![file exists $file]} {
    puts "FAIL input: $file not found"
    puts "floorplan_check: 0 passed, 1 failed"
    exit 1
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc box {shape} {
  return [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
}

# Outline: an L of six corners, 1.5:1, less the north-east corner
# The polygon is read from the DEF text, since openroad hands its points
# to Tcl as an opaque vector.
set chan [open $def_file]
set points {}
while {[gets $chan line] >= 0} {
  if {[regexp {^DIEAREA (.*);} $line -> corners]} {
    foreach {open x y close} $corners {
      lappend points [list [um $x] [um $y]]
    }
    break
  }
}
close $chan
lassign [box [$block getDieArea]] die_x0 die_y0 width height
set notch_x $width
set notch_y $height
foreach point $points {
  lassign $point x y
  if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
    set notch_x $x
    set notch_y $y
  }
}
set outline_ok [expr {[llength $points] == 6 && abs($die_x0) < 1e-6 && abs($die_y0) < 1e-6
                       && abs($width - $die_width) <= $grid_x && abs($notch_x - $::notch_x_fixed) <= $grid_x
                       && abs($height - $die_height) <= $grid_y && abs($notch_y - $::notch_y_fixed) <= $grid_y}]
verdict outline $outline_ok \
  [format "%d corners, %.3f x %.3f um with the notch corner at (%.3f, %.3f); fixed %.3f x %.3f at (%.3f, %.3f)" \
     [llength $points] $width $height $notch_x $notch_y $die_width $die_height $::notch_x_fixed $::notch_y_fixed]

# Utilization over the core of the L, with the margin on every side
set m $core_margin
set core_l [expr {($width - 2 * $m) * ($height - 2 * $m) - ($width - $notch_x) * ($height - $notch_y)}]
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_l}]
lassign $utilization_range low high
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of the L's core (%.0f um2 cells, %.0f um2 macros, %.0f um2 core); %.0f to %.0f%% allowed" \
     $utilization $cell_area $macro_area $core_l $low $high]

# Macros: orientation, pins facing west, inside the L
set faults {}
foreach inst $macros {
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  if {[$inst getOrient] ni $allowed_orientations} {
    lappend faults "[$inst getName] in [$inst getOrient]"
  } elseif {[$inst getOrient] ni {R0 MX}} {
    lappend faults "[$inst getName] has its pins on the east"
  }
  if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height || ($x1 > $notch_x && $y1 > $notch_y)} {
    lappend faults "[$inst getName] outside the L"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "[$inst getName] not fixed"
  }
}
verdict macro_orientation [expr {[llength $faults] == 0 && [llength $macros] > 0}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : "[llength $macros] macros in R0 or MX, inside the L"}]

# Keep-outs: no cell within the keep-out, and the pin channel clear of
# other macros on the west side of each macro
set faults {}
set near 0.001
foreach inst $macros {
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  set zone [list [expr {$x0 - $keep_out + $near}] [expr {$y0 - $keep_out + $near}] \
                 [expr {$x1 + $keep_out - $near}] [expr {$y1 + $keep_out - $near}]]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    lassign [box [$other getBBox]] ox0 oy0 ox1 oy1
    if {$ox0 < [lindex $zone 2] && $ox1 > [lindex $zone 0] && $oy0 < [lindex $zone 3] && $oy1 > [lindex $zone 1]} {
      lappend faults "[$other getName] within the keep-out of [$inst getName]"
    }
    if {$oy0 < $y1 && $oy1 > $y0 && $ox1 <= $x0 && $x0 - $ox1 < $channel + $keep_out - $near} {
      lappend faults [format "pin channel of %s is %.2f um" [$inst getName] [expr {$x0 - $ox1 - $keep_out}]]
    }
  }
  if {$x0 < $channel} {
    lappend faults "pin channel of [$inst getName] runs off the die"
  }
}
set intruders 0
foreach inst $cells {
  lassign [box [$inst getBBox]] cx0 cy0 cx1 cy1
  foreach macro $macros {
    lassign [box [$macro getBBox]] x0 y0 x1 y1
    if {$cx0 < $x1 + $keep_out - $near && $cx1 > $x0 - $keep_out + $near &&
        $cy0 < $y1 + $keep_out - $near && $cy1 > $y0 - $keep_out + $near} {
      incr intruders
      if {$intruders <= 3} {
        lappend faults "cell [$inst getName] within the keep-out of [$macro getName]"
      }
    }
  }
  if {$cx1 > $notch_x + $near && $cy1 > $notch_y + $near} {
    lappend faults "cell [$inst getName] in the notch"
  }
}
verdict keep_out [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : "$keep_out um clear round every macro, $channel um pin channels"}]

# Pin sides by interface
# Pins on the notch stand a little back from its edges
set notch_reach 0.25
proc side_of {x y} {
  global width height notch_x notch_y near notch_reach
  if {$x < $near} { return west }
  if {$y < $near} { return south }
  if {abs($x - $notch_x) < $notch_reach && $y >= $notch_y} { return notch_vertical }
  if {abs($y - $notch_y) < $notch_reach && $x >= $notch_x} { return notch_horizontal }
  if {abs($x - $width) < $near} { return east }
  return north
}
set lanes [llength [lsearch -all -glob [lmap inst $macros {[$inst getMaster] getName}] fakeram_256x64]]
set north_lanes [expr {$lanes / 2}]
set faults {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    lappend faults "$name has [llength $bpins] pins"
    continue
  }
  lassign [box [[lindex $bpins 0] getBBox]] x0 y0 x1 y1
  set side [side_of $x0 $y0]
  if {$side ni {west south}} {
    set side [side_of $x1 $y1]
  }
  set x [expr {($x0 + $x1) / 2}]
  if {[regexp {^ro_} $name]} {
    set want west
  } elseif {[regexp {^dec_rdata\[(\d+)\]$} $name -> bit]} {
    set want [expr {$bit / 64 < $north_lanes ? "notch_vertical" : "notch_horizontal"}]
  } elseif {[regexp {^dec_} $name]} {
    set want notch
  } elseif {[regexp {^(pclk|presetn|psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr)} $name]} {
    set want south_west
  } elseif {$name in {clk rst_n}} {
    set want south_middle
  } elseif {[regexp {^scan_} $name]} {
    set want south
  } else {
    lappend faults "$name belongs to no interface"
    continue
  }
  set ok [switch $want {
    notch        { expr {[string match notch_* $side]} }
    south_west   { expr {$side eq "south" && $x < $width / 3.0} }
    south_middle { expr {$side eq "south" && $x >= $width / 3.0 && $x <= 2.0 * $width / 3.0} }
    default      { expr {$side eq $want} }
  }]
  if {!$ok} {
    lappend faults "$name on the $side edge at x [format %.2f $x], wanted $want"
  }
  set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getRoutingLevel]
  if {$layer > [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]} {
    lappend faults "$name on a layer above $top_routing_layer"
  }
  incr counted
}
verdict pin_sides [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "[llength $faults] fault(s): [join [lrange $faults 0 4] {; }]" : "$counted pins on their interfaces' edges"}]

# Routing layers of the flow settings
proc level_of {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
set top_level [level_of $top_routing_layer]
set ok 1
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] low_layer high_layer
  if {[level_of $low_layer] < 1 || [level_of $high_layer] > $top_level} {
    set ok 0
  }
}
verdict routing_layers [expr {$ok && $top_signal_layer eq $top_routing_layer}] \
  "signals on $signal_layers, clocks on $clock_layers, limit M1 to $top_routing_layer"

# Scan chains: count, balance, and each traced through the netlist from
# scan_in to scan_out
set listing {}
set chan [open $chain_file]
while {[gets $chan line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] chain position kind cell name clock
  dict lappend listing $chain [list $kind $name $clock]
}
close $chan
set faults {}
set lengths {}
set listed {}
proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# Nets that carry the same value as a net, through the buffers and
# inverter pairs that repair puts on long wires
proc same_value_nets {net} {
  set found [list $net]
  set frontier [list [list $net 0]]
  for {set depth 0} {$depth < 12 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach item $frontier {
      lassign $item current inverted
      foreach iterm [$current getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master -> kind]} {
          continue
        }
        set out [net_of [$iterm getInst] Y]
        if {$out eq "NULL"} {
          continue
        }
        set parity [expr {$kind eq "INV" ? !$inverted : $inverted}]
        if {!$parity} {
          lappend found $out
        }
        lappend next [list $out $parity]
      }
    }
    set frontier $next
  }
  return $found
}
dict for {chain members} $listing {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set previous_clock ""
  set previous_kind ""
  foreach member $members {
    lassign $member kind name clock
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "chain $chain: $name not in the layout"
      break
    }
    if {$kind eq "flop"} {
      if {[net_of $inst SI] ni [same_value_nets $net]} {
        lappend faults "chain $chain broken before $name"
        break
      }
      if {$previous_clock ne "" && $clock ne $previous_clock && $previous_kind ne "lockup"} {
        lappend faults "chain $chain changes clock at $name without a lockup latch"
      }
      set net [net_of $inst QN]
      dict set listed $name 1
      incr flops
    } else {
      if {[net_of $inst D] ni [same_value_nets $net]} {
        lappend faults "chain $chain broken before lockup $name"
        break
      }
      set net [net_of $inst Q]
    }
    set previous_clock $clock
    set previous_kind $kind
  }
  set out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  if {$out ni [same_value_nets $net]} {
    lappend faults "chain $chain does not reach scan_out\[$chain\]"
  }
  if {[string match $sync_first_stage_pattern $name]} {
    lappend faults "chain $chain ends on synchronizer stage $name"
  }
  lappend lengths $flops
}
set unlisted 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $listed [$inst getName]]} {
    incr unlisted
  }
}
if {$unlisted > 0} {
  lappend faults "$unlisted scan flops on no chain"
}
if {[dict size $listing] != $chain_target || $scan_chain_count != $chain_target} {
  set faults [linsert $faults 0 "[dict size $listing] chains listed and $scan_chain_count set, not $chain_target"]
}
if {[llength $lengths] == 0 || [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend faults "chain lengths $lengths are not balanced"
}
verdict scan_chains [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] :
         "[dict size $listing] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, traced from scan_in to scan_out"}]

puts "floorplan_check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
