# Spare cells of a final layout (revision D's, or E's on D's base): each still on the site and of
# the kind that the spare stage gave it, the clusters' reach over the standard cells, what each
# cluster has used and left, and the power of the spare flops at TT. Runs in openroad on the
# final DEF and its extraction.

source [file join [file dirname [info script]] handoff_session.tcl]

set listing_file [expr {[info exists ::env(SPARE_LISTING)] ? $::env(SPARE_LISTING) : "$results_dir/spare_cells.txt"}]
set report_file [expr {[info exists ::env(SPARE_REPORT)] ? $::env(SPARE_REPORT) : "$results_dir/reports/spare_cells.rpt"}]
if {![file exists $listing_file]} {
  stop "no spare listing $listing_file"
}
read_corner_liberty TT
read_layout
set clock_tree_built 1
source [file join $mode_sdc_dir func.sdc]
set_propagated_clock [all_clocks]
read_spef $results_dir/final/$design.spef
set block [ord::get_db_block]
set units [$block getDefUnits]
set failures 0

proc centre_um {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

# Sites and kinds against the spare stage's listing
set listed {}
set in [open $listing_file]
while {[gets $in line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  lassign $line name master x y orient
  dict set listed $name [list $master $x $y $orient]
}
close $in
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict set spares [$inst getName] $inst
  }
}
set misplaced {}
dict for {name entry} $listed {
  lassign $entry master x y orient
  if {![dict exists $spares $name]} {
    lappend misplaced "$name is gone"
    continue
  }
  set inst [dict get $spares $name]
  lassign [$inst getLocation] ix iy
  if {[[$inst getMaster] getName] ne $master || abs($ix / double($units) - $x) > 0.001 ||
      abs($iy / double($units) - $y) > 0.001 || [$inst getOrient] ne $orient} {
    lappend misplaced "$name is [[$inst getMaster] getName] at ([expr {$ix / double($units)}], [expr {$iy / double($units)}]) [$inst getOrient]"
  }
}
foreach name [dict keys $spares] {
  if {![dict exists $listed $name]} {
    lappend misplaced "$name was not placed by the spare stage"
  }
}
set lines {}
if {[llength $misplaced] > 0} {
  lappend lines "FAIL sites: [llength $misplaced] spare cells differ from the spare stage's listing, such as [lrange $misplaced 0 2]"
  incr failures
} else {
  lappend lines "PASS sites: [dict size $listed] spare cells on the sites and of the kinds that the spare stage gave them"
}

# Used and left: a gate is used when its output drives a net, a flop when its D has left the tie
proc used {inst} {
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    return 0
  }
  if {[string match SDF* $master]} {
    set net [[$inst findITerm D] getNet]
    return [expr {$net ne "NULL" && ![string match spare_*_low [$net getName]]}]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}
set clusters {}
set kinds {}
set flops {}
set ties 0
foreach name [lsort -dictionary [dict keys $spares]] {
  set inst [dict get $spares $name]
  regexp {^spare_([a-z]+\d*)_} $name -> cluster
  set master [[$inst getMaster] getName]
  dict lappend clusters $cluster $inst
  if {[string match TIE* $master]} {
    incr ties
    continue
  }
  set state [expr {[used $inst] ? "used" : "left"}]
  dict incr kinds "$master $state"
  if {[string match SDF* $master]} {
    lappend flops $name
  }
}

# Reach: each standard cell's distance to the nearest cluster's centre
set centres {}
dict for {cluster members} $clusters {
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [centre_um $inst] x y
    lappend xs $x
    lappend ys $y
  }
  dict set centres $cluster [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set farthest 0.0
set farthest_cell ""
set beyond 0
set far_cells {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [$master getName] eq $tap_master ||
      [string match spare_* [$inst getName]]} {
    continue
  }
  incr cells
  lassign [centre_um $inst] x y
  set nearest -1
  dict for {cluster point} $centres {
    lassign $point cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
  }
  if {$nearest > $spare_reach} {
    incr beyond
    lappend far_cells [list $nearest [$inst getName] $x $y]
  }
}
set share [expr {100.0 * $beyond / $cells}]
set far_lines {}
set reach_line [format "reach: the farthest of %d standard cells is %.1f um from a cluster's centre (%s); %d (%.2f %%) lie beyond %.0f um" \
  $cells $farthest $farthest_cell $beyond $share $spare_reach]
foreach cell [lrange [lsort -real -decreasing -index 0 $far_cells] 0 4] {
  lappend far_lines [format "  %-40s at (%6.1f, %6.1f) um, %.1f um from a cluster" [lindex $cell 1] [lindex $cell 2] [lindex $cell 3] [lindex $cell 0]]
}
if {$farthest > $spare_reach_limit} {
  lappend lines [format "FAIL %s; the limit is %.0f um" $reach_line $spare_reach_limit]
  incr failures
} else {
  lappend lines "PASS $reach_line"
}
lappend lines {*}$far_lines

set spare_total [dict size $spares]
lappend lines [format "spare cells: %d with %d ties, %.2f %% of %d placed cells, in %d clusters" \
  $spare_total $ties [expr {100.0 * $spare_total / ($cells + $spare_total)}] [expr {$cells + $spare_total}] [dict size $clusters]]
set area 0.0
dict for {name inst} $spares {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units) / $units}]
}
lappend lines [format "spare area: %.1f um2" $area]
foreach key [lsort [dict keys $kinds]] {
  lappend lines [format "  %-22s %-4s %4d" {*}$key [dict get $kinds $key]]
}
lappend lines "clusters, with cells used and left:"
dict for {cluster members} $clusters {
  set used_count 0
  set left_count 0
  foreach inst $members {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    if {[used $inst]} {
      incr used_count
    } else {
      incr left_count
    }
  }
  lassign [dict get $centres $cluster] cx cy
  lappend lines [format "  %-8s at (%6.1f, %6.1f) um: %3d used, %3d left" $cluster $cx $cy $used_count $left_count]
}

# Power at TT of the spare flops, whose clock pins load the tree every cycle, with the timer's
# default activity on their other pins: an estimate beside sign-off's workload figure
set power_file [file rootname $report_file]_flop_power.txt
report_power -instances [get_cells $flops] -digits 6 > $power_file
set internal 0.0
set total 0.0
set counted 0
set in [open $power_file]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+spare_} $line -> cell_internal - - cell_total]} {
    set internal [expr {$internal + $cell_internal}]
    set total [expr {$total + $cell_total}]
    incr counted
  }
}
close $in
set power_line [format "flop power at TT (default activity, an estimate): %d of %d spare flops, %.4f mW, of it %.4f mW inside the cells" \
  $counted [llength $flops] [expr {1000.0 * $total}] [expr {1000.0 * $internal}]]
if {$counted != [llength $flops] || $counted == 0} {
  lappend lines "FAIL $power_line"
  incr failures
} else {
  lappend lines "PASS $power_line"
}

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [join $lines "\n"]
puts $report "spare_report: [expr {3 - $failures}] passed, $failures failed"
close $report
puts [exec cat $report_file]
if {$failures > 0} {
  exit 1
}
