# Spare cells at fixed sites, after the scan swap and before global placement
#
# A trial of the placement stage without spares shows where each lane's quantizer stage, each
# lane's gathered registers and the register block land. A cluster of the spare mix goes
# beside each, and small clusters cover the rest of the standard-cell area. Every spare is fixed,
# so the placer and the repairs work around it. Gate inputs are tied low through the cluster's
# tie cells and outputs stay open; spare flops are scan flops on clk and scan_en, which the scan
# stitch puts into the chains by location.

source [file join [file dirname [info script]] common.tcl]

open_stage $results_dir/5_scan_swap.odb 0
set block [ord::get_db_block]
set db [ord::get_db]

# Spare mix by cluster kind
set mix {}
set in [open $spare_mix]
while {[gets $in line] >= 0} {
  if {[string match "#*" $line] || [string match "cluster*" $line] || $line eq ""} {
    continue
  }
  lassign [split $line "\t"] kind master need count
  if {[$db findMaster $master] eq "NULL"} {
    fail "spare kind $master not in the libraries"
  }
  dict lappend mix $kind [list $master $count]
}
close $in
foreach kind {lane gather csr grid} {
  if {![dict exists $mix $kind]} {
    fail "no $kind cluster in $spare_mix"
  }
}

# Where the placement stage, run without spares, put each cell: the trial's DEF, lower left
# corners in database units
set trial_def $results_dir/spare_trial/6_place.def
if {![file exists $trial_def]} {
  fail "no trial placement $trial_def"
}
set members {}
set others {}
set in [open $trial_def]
set reading 0
while {[gets $in line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set reading 1
    continue
  }
  if {[string match "END COMPONENTS*" $line]} {
    break
  }
  if {!$reading || ![regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> name master_name x y]} {
    continue
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || [$master isBlock]} {
    continue
  }
  set point [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
  set name [string map {\\ {}} $name]

  # Registers of each group, by name: each lane's quantizer stage (the merge result registers
  # that feed it and the weight registers that it loads for the packer), each lane's two gather
  # ports, and the register block's sequencer and read answer, where its decode sits. Every
  # standard cell counts toward the grid.
  if {[regexp {^gen_lane\[(\d+)\]\.u_edge_lane\.(u_quantizer\.weight|u_merge\.result)} $name -> lane]} {
    dict lappend members lane$lane $point
  } elseif {[regexp {^u_xbar\.gen_port\[(\d+)\]\.u_port\.gathered} $name -> port]} {
    dict lappend members gather[expr {$port / 2}] $point
  } elseif {[regexp {^u_csr\.(state|write|wait_count|xfer_rdata)} $name]} {
    dict lappend members csr $point
  }
  lappend others $point
}
close $in

# Port buffers come in at detailed placement, beside their pins, so each pin counts as a cell
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    lappend others [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

proc mean_point {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set lanes [dict size [macros_by_lane fakeregfile_128x64]]
set clusters {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach kind {lane gather} {
    if {![dict exists $members $kind$lane]} {
      fail "no registers found for the $kind cluster of lane $lane"
    }
    lappend clusters [list $kind$lane $kind [mean_point [dict get $members $kind$lane]]]
  }
}
if {![dict exists $members csr]} {
  fail "no register block registers found"
}
lappend clusters [list csr csr [mean_point [dict get $members csr]]]

# Free sites: rows by height, each with its taken spans (taps, macros with their clearance,
# placement blockages), in database units
set rows [lsort -integer -index 1 [lmap row [$block getRows] {
  list $row [[$row getBBox] yMin]
}]]
set rows [lmap item $rows {lindex $item 0}]
set taken [lrepeat [llength $rows] {}]
set gap [to_dbu $spare_macro_clearance]

proc take {x0 y0 x1 y1} {
  set index 0
  foreach row $::rows {
    set box [$row getBBox]
    if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < [$box xMax] && $x1 > [$box xMin]} {
      lset ::taken $index [lsort -integer -index 0 [concat [lindex $::taken $index] [list [list $x0 $x1]]]]
    }
    incr index
  }
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set halo [expr {[to_dbu $macro_halo] + $gap}]
    take [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  } else {
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Nearest free site to (x, y) for a cell WIDTH wide with PAD free sites at each side: returns
# row index and x, searching rows outward from y until no nearer one can exist
proc free_site {x y width pad} {
  set best {}
  set best_distance -1
  set count [llength $::rows]
  set start 0
  set nearest -1
  for {set index 0} {$index < $count} {incr index} {
    set box [[lindex $::rows $index] getBBox]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$nearest < 0 || $dy < $nearest} {
      set start $index
      set nearest $dy
    }
  }
  for {set offset 0} {$offset < $count} {incr offset} {
    set done 1
    foreach index [lsort -unique [list [expr {$start - $offset}] [expr {$start + $offset}]]] {
      if {$index < 0 || $index >= $count} {
        continue
      }
      set row [lindex $::rows $index]
      set box [$row getBBox]
      set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$best_distance >= 0 && $dy >= $best_distance} {
        continue
      }
      set done 0
      set step [[$row getSite] getWidth]
      set origin [$box xMin]
      set margin [expr {$pad * $step}]
      set spans [concat [list [list -1000000000 $origin]] [lindex $::taken $index] [list [list [$box xMax] 2000000000]]]
      for {set i 0} {$i + 1 < [llength $spans]} {incr i} {
        set low [expr {max($origin, [lindex $spans $i 1] + $margin)}]
        set high [expr {min([$box xMax], [lindex $spans $i+1 0] - $margin) - $width}]
        set low [expr {$origin + $step * (($low - $origin + $step - 1) / $step)}]
        set high [expr {$origin + $step * (($high - $origin) / $step)}]
        if {$high < $low} {
          continue
        }
        set want [expr {$origin + $step * round(($x - $width / 2 - $origin) / double($step))}]
        set at [expr {min(max($want, $low), $high)}]
        set distance [expr {abs($at + $width / 2 - $x) + $dy}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best [list $index $at]
          set best_distance $distance
        }
      }
    }
    if {$done && $best_distance >= 0} {
      break
    }
  }
  if {$best eq {}} {
    fail "no free site for a spare cell near ([to_microns $x], [to_microns $y]) um"
  }
  return $best
}

proc place_spare {inst x y} {
  set width [[$inst getMaster] getWidth]
  lassign [free_site $x $y $width $::spare_site_gap] index at
  set row [lindex $::rows $index]
  $inst setOrient [$row getOrient]
  $inst setLocation $at [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  set step [[$row getSite] getWidth]
  set box [$inst getBBox]
  take [expr {[$box xMin] - $::spare_site_gap * $step}] [expr {[$box yMin] + 1}] \
       [expr {[$box xMax] + $::spare_site_gap * $step}] [expr {[$box yMax] - 1}]
}

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Clusters: ties at the centre, then the cells widest first, each on the free site nearest the
# centre. Flops take clk and scan_en at once and their D is tied. Until the stitch puts them into
# the chains, SI reads the flop's own output, so that it is neither open nor on a held tie.
set clock_net [$block findNet clk]
set enable_net [$block findNet scan_en]
if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
  fail "no clk or scan_en net"
}
set tie_master [$db findMaster $spare_tie_master]
set dont_touch {}
set report_lines {}
set total 0
set flops 0
set area 0.0
# One cluster of KIND's mix around POINT; returns the centre of its cells as placed
proc build_cluster {name kind point} {
  global block db mix tie_master spare_tie_fanout spare_site_gap clock_net enable_net
  global dont_touch report_lines total flops area
  lassign $point x y
  set cells {}
  foreach entry [dict get $mix $kind] {
    lassign $entry master_name count
    for {set i 0} {$i < $count} {incr i} {
      lappend cells [$db findMaster $master_name]
    }
  }
  set cells [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $cells]
  set tied 0
  foreach master $cells {
    incr tied [llength [input_pins $master]]
    if {[string match SDF* [$master getName]]} {
      incr tied -2
    }
  }
  set tie_count [expr {($tied + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  set ties {}
  for {set i 0} {$i < $tie_count} {incr i} {
    set tie [odb::dbInst_create $block $tie_master spare_${name}_tie$i]
    place_spare $tie $x $y
    set net [odb::dbNet_create $block spare_${name}_tie${i}_low]
    [$tie findITerm L] connect $net
    lappend ties $net
    lappend dont_touch $tie $net
  }

  set index 0
  set load 0
  set counts {}
  foreach master $cells {
    set inst [odb::dbInst_create $block $master spare_${name}_$index]
    place_spare $inst $x $y
    if {[string match SDF* [$master getName]]} {
      [$inst findITerm CLK] connect $clock_net
    }
    foreach pin [input_pins $master] {
      set iterm [$inst findITerm $pin]
      if {[string match SDF* [$master getName]] && $pin eq "SE"} {
        $iterm connect $enable_net
      } elseif {[string match SDF* [$master getName]] && $pin eq "SI"} {
        set q_net [odb::dbNet_create $block spare_${name}_${index}_q]
        [$inst findITerm QN] connect $q_net
        $iterm connect $q_net
      } else {
        $iterm connect [lindex $ties [expr {$load / $spare_tie_fanout}]]
        incr load
      }
    }
    if {[string match SDF* [$master getName]]} {
      incr flops
    } else {
      $inst setDoNotTouch 1
    }
    dict incr counts [$master getName]
    set area [expr {$area + [master_area $master]}]
    incr index
  }
  incr total [expr {$index + $tie_count}]
  set area [expr {$area + $tie_count * [master_area $tie_master]}]
  lappend report_lines [format "%-8s at (%7.2f, %7.2f) um: %3d cells, %d ties, %s" $name [to_microns $x] [to_microns $y] \
    $index $tie_count [join [lmap {master count} $counts {string cat $count " " [regsub {_ASAP7_75t} $master ""]}] ", "]]
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match spare_${name}_* [$inst getName]]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return [mean_point [lmap x $xs y $ys {list $x $y}]]
}

set placed {}
foreach cluster $clusters {
  lappend placed [build_cluster {*}$cluster]
}

# Grid: the trial's cells and the pins binned into squares. Where a square holds cells farther
# than the reach from every cluster placed so far, it gets a cluster at the centre of those cells.
set square [to_dbu $spare_square]
set reach [to_dbu $spare_trial_reach]
set bins {}
foreach point $others {
  lassign $point x y
  dict lappend bins [list [expr {$x / $square}] [expr {$y / $square}]] $point
}
proc uncovered {points reach} {
  set found {}
  foreach point $points {
    lassign $point x y
    set covered 0
    foreach centre $::placed {
      lassign $centre cx cy
      if {hypot($x - $cx, $y - $cy) <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend found $point
    }
  }
  return $found
}

# Cells at opposite corners of a square can lie too far from their common centre, so a square
# gets another cluster for the cells still unreached, up to four
set grid_index 0
foreach key [lsort -dictionary [dict keys $bins]] {
  set points [dict get $bins $key]
  for {set round 0} {$round < 4} {incr round} {
    set points [uncovered $points $reach]
    if {[llength $points] == 0} {
      break
    }
    lappend clusters [list grid$grid_index grid [mean_point $points]]
    lappend placed [build_cluster grid$grid_index grid [mean_point $points]]
    incr grid_index
  }
}

global_connect
check_supplies 0

# Repair would give each tied input a tie cell of its own and resize the gates, so the gates, the
# ties and their nets are held. The stitch still reaches the flops' scan pins, and the metal-only
# stage releases what it uses.
foreach object $dont_touch {
  $object setDoNotTouch 1
}

set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $tap_master} {
    incr cells
  }
}
# The spares as placed, which the final layout's report checks against
set listing [open $results_dir/spare_cells.txt w]
puts $listing "# instance cell x y orientation (um)"
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    puts $listing [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
      {*}[lmap value [$inst getLocation] {to_microns $value}] [$inst getOrient]]
  }
}
close $listing

file mkdir $results_dir/reports
set report [open $results_dir/reports/spares.rpt w]
puts $report [format "spare cells: %d (%d flops), %.1f um2, %.2f %% of %d standard cells, in %d clusters" \
  $total $flops $area [expr {100.0 * $total / $cells}] $cells [llength $clusters]]
puts $report [format "utilization on the L with the spares: %.1f %%" [dict get [l_utilization] percent]]
puts $report [join $report_lines "\n"]
close $report
puts [exec head -2 $results_dir/reports/spares.rpt]

save_stage 5_spares
