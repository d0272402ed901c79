# ECO stage: a functional change on a routed database
#
# The change script (ECO_CHANGE) adds and connects cells with the procedures
# below. Every cell of the start database keeps its place: the new cells go
# into free sites near their logic, new flops hang on the nearest leaf of the
# core clock tree and join the nearest scan chain, and only the nets whose
# pins changed are routed again.

source [file join [file dirname [info script]] common.tcl]

set eco_name $::env(ECO_NAME)
set start_odb $::env(ECO_START)
set start_chains $::env(ECO_START_CHAINS)
set change_script $::env(ECO_CHANGE)

set clock_tree_built 1
open_stage $start_odb 1 {ss ff}
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set lanes [dict size [macros_by_lane fakeregfile_128x64]]
file mkdir $results_dir/reports

# Procedures of the change scripts

source [file join [file dirname [info script]] eco_procs.tcl]

proc eco_cell {master_name name connections} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no cell $master_name"
  }
  set name [db_name $name]
  if {[$::block findInst $name] ne "NULL"} {
    fail "instance $name exists already"
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net} $connections {
    [eco_pin $inst $pin] connect $net
    touch $net
  }
  lappend ::eco_cells $inst
  return $inst
}

# A scan flop whose D is given, started on the site of a register that it
# belongs with. Its clock, scan enable and scan input are connected once it
# is placed.
proc eco_flop {name d_net q_net beside} {
  set inst [eco_cell SDFHx1_ASAP7_75t_R $name [list D $d_net QN $q_net]]
  eco_place_near $inst $beside
  lappend ::eco_flops $inst
  return $inst
}

# Starts a new cell on the site of a given instance, where the pull of its
# loads would take it too far from its inputs
proc eco_place_near {inst beside} {
  $inst setLocation {*}[$beside getLocation]
  $inst setPlacementStatus PLACED
}

# Start state: fill, placement and cell count
set fillers {}
set start_places {}
set start_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    continue
  }
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus]]
  incr start_count
}
puts "ECO $eco_name: $start_count cells and macros, [llength $fillers] fillers in the start database"

# Global routes of the start database, then the change
remove_fillers
global_route -start_incremental
source $change_script
if {[llength $eco_cells] == 0} {
  fail "the change adds no cell"
}

# New cells start at the centre of the placed cells that they drive, or of
# all their placed neighbours where none is placed yet, in several passes so
# that chains of new cells follow their loads. Nets with many pins (clock,
# reset and scan enable trees) do not pull.
proc pull_centre {inst {loads_only 1}} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 24} {
      continue
    }
    if {$loads_only && ![$iterm isOutputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$peer getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return [expr {$loads_only ? [pull_centre $inst 0] : {}}]
  }
  return [list [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}] \
               [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]]
}

proc waits_for_loads {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [[$other getInst] getPlacementStatus] eq "NONE"} {
        return 1
      }
    }
  }
  return 0
}

set unplaced {}
foreach inst $eco_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    lappend unplaced $inst
  }
}
while {[llength $unplaced] > 0} {
  set waiting {}
  foreach inst $unplaced {
    if {[waits_for_loads $inst]} {
      lappend waiting $inst
      continue
    }
    set centre [pull_centre $inst]
    if {$centre eq {}} {
      fail "no placed neighbour for [$inst getName]"
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  # A loop of new cells starts from its first cell's neighbours
  if {[llength $waiting] == [llength $unplaced]} {
    set first [lindex $waiting 0]
    set centre [pull_centre $first 0]
    if {$centre eq {}} {
      fail "no placed neighbour for [$first getName]"
    }
    $first setLocation {*}$centre
    $first setPlacementStatus PLACED
    set waiting [lrange $waiting 1 end]
  }
  set unplaced $waiting
}

# Legal sites for the new cells only: every other cell is locked meanwhile
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set displacement {}
foreach inst $eco_cells {
  lappend displacement [$inst getName]
}

# Clock, scan enable and scan input of each new flop, from its neighbours.
# The leaf must come from the core clock's own tree, not from a gated
# branch, because these flops load every cycle.
set clock_leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_*_clk [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend clock_leaves [list $net {*}[[$iterm getInst] getLocation]]
      }
    }
  }
}
if {[llength $eco_flops] > 0 && [llength $clock_leaves] == 0} {
  fail "no leaf net of the core clock tree"
}

proc nearest {items x y} {
  set best {}
  set best_distance 0
  foreach item $items {
    lassign $item object item_x item_y
    set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $object
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Scan chains of the start database: each flop on the core clock that
# another flop follows can take a new flop behind it.
set chain_rows {}
set in [open $start_chains]
while {[gets $in line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lappend chain_rows $line
}
close $in

proc chain_hosts {} {
  set hosts {}
  set rows $::chain_rows
  for {set index 0} {$index + 1 < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] chain position kind cell name clock
    lassign [lindex $rows $index+1] next_chain next_position next_kind next_cell next_name
    if {$kind ne "flop" || $next_kind ne "flop" || $next_chain != $chain || $clock ne "clk"} {
      continue
    }
    set inst [$::block findInst [string map {\\ {}} $name]]
    lappend hosts [list $index {*}[$inst getLocation]]
  }
  return $hosts
}

set clock_report {}
foreach flop $eco_flops {
  lassign [$flop getLocation] x y
  lassign [nearest $clock_leaves $x $y] leaf leaf_distance
  [eco_pin $flop CLK] connect $leaf
  touch $leaf

  lassign [nearest [chain_hosts] $x $y] host host_distance
  lassign [lindex $chain_rows $host] chain position kind cell host_name clock
  lassign [lindex $chain_rows $host+1] - - - - next_name
  set next [eco_instance [string map {\\ {}} $next_name]]
  set scan_net [[eco_pin $next SI] getNet]
  set enable_net [[eco_pin $next SE] getNet]
  [eco_pin $flop SI] connect $scan_net
  [eco_pin $flop SE] connect $enable_net
  eco_reconnect $next SI [[eco_pin $flop QN] getNet]
  touch $scan_net
  touch $enable_net
  set chain_rows [linsert $chain_rows $host+1 [list $chain 0 flop SDFHx1_ASAP7_75t_R [string map {\\ {}} [$flop getName]] clk]]
  lappend clock_report [format "%s: leaf %s at %.1f um, scan chain %d after %s at %.1f um" [$flop getName] \
    [$leaf getName] [to_microns $leaf_distance] $chain $host_name [to_microns $host_distance]]
}

# Chain listing with the new flops, positions counted again
set listing [open $results_dir/scan_chains.txt w]
puts $listing "# chain position kind cell instance clock"
set position 0
set previous_chain -1
foreach row $chain_rows {
  lassign $row chain - kind cell name clock
  if {$chain != $previous_chain} {
    set position 0
    set previous_chain $chain
  }
  puts $listing [format "%d %d %s %s %s %s" $chain $position $kind $cell $name $clock]
  incr position
}
close $listing

# The frozen cells are released
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $start_places [$inst getName]]} {
    $inst setPlacementStatus [lindex [dict get $start_places [$inst getName]] 2]
  }
}

# Routing of the changed nets only
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  set changed [dict exists $eco_nets $name]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {![dict exists $start_places $inst_name]} {
        set changed 1
        break
      }
      lassign [dict get $start_places $inst_name] x y
      if {[list $x $y] ne [[$iterm getInst] getLocation]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getSigType] ni {POWER GROUND}} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
check_legal "after the ECO placement"
save_stage 10_global_route
report_stage eco_global_route [list "nets to route again: $rerouted"]

set drc_report $results_dir/reports/route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_signal_layer -verbose 1
set violations [expr {[file exists $drc_report] ? [regexp -all -line {^\s*violation type} [exec cat $drc_report]] : 0}]

# Fill: the start's fillers where they are still free, then the gaps
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]]} {
    lappend new_cells $inst
  }
}
set restored 0
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  set clear 1
  foreach new $new_cells {
    if {[boxes_overlap [box_of $inst] [box_of $new]]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    $inst setPlacementStatus PLACED
    incr restored
  } else {
    odb::dbInst_destroy $inst
  }
}
filler_placement $filler_masters
global_connect
check_legal "after fill"
check_supplies 0
check_names "after the ECO"

# Figures of the change against the start database
set added 0
set moved 0
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    incr added
  } elseif {[lrange [dict get $start_places $name] 0 1] ne [$inst getLocation]} {
    incr moved
  } else {
    incr kept
  }
}
set removed [expr {$start_count - $moved - $kept}]

# Final views, and timing on their extraction
write_final_views

set lines [list "ECO $eco_name on $start_odb" \
  "cells in the start database (fill excluded, taps and macros included): $start_count" \
  [format "cells added: %d, moved: %d, removed: %d, together %.2f %% of the start" $added $moved $removed \
     [expr {100.0 * ($added + $moved + $removed) / $start_count}]] \
  "fillers kept: $restored of [llength $fillers]" \
  "nets routed again: $rerouted" \
  "router DRC violations: $violations"]
report_stage eco [concat $lines $clock_report]
set report_file $results_dir/reports/eco.rpt
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 5 -format end -digits 1 -corner ff >> $report_file
report_checks -path_delay max -through [lindex $eco_cells 0] -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
if {$violations > 0} {
  fail "$violations DRC violations after the ECO's routing, listed in $drc_report"
}
