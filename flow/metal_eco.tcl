# Metal-only ECO stage: a change of function on a routed database with spare cells
#
# The change script (ECO_CHANGE) is the one that the placement ECO stage runs. Here each cell
# that it asks for is taken from the free spare cells of its kind, nearest first, and nothing is
# added, moved, resized or removed, tie and fill cells included. A spare's inputs leave its
# cluster's tie and join the change's nets; a spare flop keeps its clock, scan enable and scan
# chain, and its output net takes the change's loads. Only the nets whose pins changed are routed
# again.

source [file join [file dirname [info script]] common.tcl]

set eco_name $::env(ECO_NAME)
set start_odb $::env(ECO_START)
set start_chains $::env(ECO_START_CHAINS)
set change_script $::env(ECO_CHANGE)

set clock_tree_built 1
open_stage $start_odb 1 {ss ff}
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set db [ord::get_db]
set lanes [dict size [macros_by_lane fakeregfile_128x64]]
file mkdir $results_dir/reports

source [file join [file dirname [info script]] eco_procs.tcl]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Start state: every instance with its master, place and orientation
set start_state {}
foreach inst [$block getInsts] {
  dict set start_state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Free spares by kind: spare cells whose outputs drive nothing
set free {}
set spare_count 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] eq $spare_tie_master} {
    continue
  }
  incr spare_count
  set used 0
  foreach pin [output_pins [$inst getMaster]] {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && !([string match SDF* [[$inst getMaster] getName]])} {
      set used 1
    }
  }
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm D] getNet] ne "NULL" &&
      ![string match spare_*_low [[[$inst findITerm D] getNet] getName]]} {
    set used 1
  }
  if {!$used} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
if {$spare_count == 0} {
  fail "no spare cells in the start database"
}
set free_at_start $free
puts "ECO $eco_name: $spare_count spare cells in [dict size $free] kinds"

# The change's cells are recorded first and mapped once the whole change is known, so that each
# can go to the spare nearest the cells that it connects
set change_cells {}
set change_order {}
set aliases {}

proc eco_cell {master_name name connections} {
  if {[$::db findMaster $master_name] eq "NULL"} {
    fail "no cell $master_name"
  }
  if {[dict exists $::change_cells $name]} {
    fail "the change names $name twice"
  }
  set named {}
  foreach {pin net} $connections {
    lappend named $pin [$net getName]
    touch $net
  }
  dict set ::change_cells $name [dict create master $master_name connections $named hint {}]
  lappend ::change_order $name
  return $name
}

proc eco_flop {name d_net q_net beside} {
  eco_cell SDFHx1_ASAP7_75t_R $name [list D $d_net QN $q_net]
  eco_place_near $name $beside
  return $name
}

# A cell that the change places beside an instance takes the spare nearest to that instance
proc eco_place_near {cell beside} {
  dict set ::change_cells $cell hint [centre $beside]
}

rename eco_instance start_instance
proc eco_instance {name} {
  if {[dict exists $::change_cells $name]} {
    return $name
  }
  return [start_instance $name]
}

# Global routes of the start database, then the change
global_route -start_incremental
source $change_script
if {[llength $change_order] == 0} {
  fail "the change asks for no cell"
}

# A change cell's nets go by name. A net of the change that a spare flop's output joins is that
# output's net from then on.
proc resolved {name} {
  while {[dict exists $::aliases $name]} {
    set name [dict get $::aliases $name]
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  return $net
}

# Centre of the placed cells on a change cell's output nets, or on all its nets where none of its
# loads is placed yet. Nets with many pins (clock, reset and scan enable trees) do not pull.
proc pull_centre {name {loads_only 1}} {
  set cell [dict get $::change_cells $name]
  set master [$::db findMaster [dict get $cell master]]
  set outputs [output_pins $master]
  set xs {}
  set ys {}
  foreach {pin net} [dict get $cell connections] {
    if {$loads_only && $pin ni $outputs} {
      continue
    }
    set net [resolved $net]
    if {[llength [$net getITerms]] > 24} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return [expr {$loads_only ? [pull_centre $name 0] : {}}]
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# True while a change cell that reads one of this cell's outputs has no spare yet
proc waits_for_loads {name} {
  set cell [dict get $::change_cells $name]
  set outputs [output_pins [$::db findMaster [dict get $cell master]]]
  set nets {}
  foreach {pin net} [dict get $cell connections] {
    if {$pin in $outputs} {
      lappend nets $net
    }
  }
  foreach other $::change_order {
    if {$other eq $name || [dict exists $::mapped $other]} {
      continue
    }
    foreach {pin net} [dict get $::change_cells $other connections] {
      if {$net in $nets} {
        return 1
      }
    }
  }
  return 0
}

proc cluster_of {inst} {
  if {![regexp {^spare_([a-z]+\d*)_} [$inst getName] -> cluster]} {
    fail "spare [$inst getName] names no cluster"
  }
  return $cluster
}

# Nearest free spare of the cell's kind, in its unit's cluster where that has one
proc take_spare {name point} {
  set master_name [dict get $::change_cells $name master]
  if {![dict exists $::free $master_name] || [llength [dict get $::free $master_name]] == 0} {
    fail "no free spare $master_name for $name"
  }
  set candidates [dict get $::free $master_name]
  set unit [unit_of $name]
  if {[dict exists $::unit_clusters $unit]} {
    set own [lmap inst $candidates {expr {[cluster_of $inst] eq [dict get $::unit_clusters $unit] ? $inst : [continue]}}]
    if {[llength $own] > 0} {
      set candidates $own
    }
  }
  lassign $point x y
  set best {}
  set best_distance -1
  foreach inst $candidates {
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set ::free $master_name [lsearch -all -inline -not -exact [dict get $::free $master_name] $best]
  return [list $best $best_distance]
}

# Connects a spare as the change's cell: each input leaves its tie for the change's net, and a
# flop's output net takes over the change's net with every pin on it
proc connect_spare {name inst} {
  $inst setDoNotTouch 0
  foreach {pin net} [dict get $::change_cells $name connections] {
    set net [resolved $net]
    set iterm [eco_pin $inst $pin]
    set old [$iterm getNet]
    if {$old ne "NULL" && [$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        set other_pin [[$other getMTerm] getName]
        set other_inst [$other getInst]
        $other disconnect
        [eco_pin $other_inst $other_pin] connect $old
      }
      dict set ::aliases [$net getName] [$old getName]
      dict unset ::eco_nets [$net getName]
      odb::dbNet_destroy $net
      touch $old
      continue
    }
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      touch $old
      $iterm disconnect
    }
    $iterm connect $net
    touch $net
  }
}

# Units of the change: a lane's cells, or the register block's. Each unit takes its spares from
# one cluster that has every kind that it needs, the nearest to the cells that it connects to, so
# that a lane's logic never spreads over its neighbours' clusters and the register block's decode
# stays together.
proc unit_of {name} {
  if {[string match *csr* $name]} {
    return csr
  }
  if {[regexp {lane\[?(\d+)} $name -> lane]} {
    return lane$lane
  }
  return ""
}

set unit_needs {}
set unit_points {}
foreach name $change_order {
  set unit [unit_of $name]
  if {$unit eq ""} {
    continue
  }
  dict set unit_needs $unit [dict get $change_cells $name master] \
    [expr {[dict exists $unit_needs $unit [dict get $change_cells $name master]] ? \
           [dict get $unit_needs $unit [dict get $change_cells $name master]] + 1 : 1}]
  if {[dict get $change_cells $name hint] ne {}} {
    dict lappend unit_points $unit [dict get $change_cells $name hint]
  }
  foreach {pin net_name} [dict get $change_cells $name connections] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach iterm [$net getITerms] {
      dict lappend unit_points $unit [centre [$iterm getInst]]
    }
  }
}

set cluster_stock {}
set cluster_points {}
dict for {master spares} $free {
  foreach inst $spares {
    set cluster [cluster_of $inst]
    dict set cluster_stock $cluster $master [expr {[dict exists $cluster_stock $cluster $master] ? \
      [dict get $cluster_stock $cluster $master] + 1 : 1}]
    dict lappend cluster_points $cluster [centre $inst]
  }
}

proc mean_point {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set pairs {}
dict for {unit needs} $unit_needs {
  if {![dict exists $unit_points $unit]} {
    continue
  }
  lassign [mean_point [dict get $unit_points $unit]] ux uy
  dict for {cluster stock} $cluster_stock {
    set covers 1
    dict for {master count} $needs {
      if {![dict exists $stock $master] || [dict get $stock $master] < $count} {
        set covers 0
        break
      }
    }
    if {$covers} {
      lassign [mean_point [dict get $cluster_points $cluster]] cx cy
      lappend pairs [list [expr {abs($cx - $ux) + abs($cy - $uy)}] $unit $cluster]
    }
  }
}
set unit_clusters {}
set taken_clusters {}
set unit_lines {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance unit cluster
  if {[dict exists $unit_clusters $unit] || $cluster in $taken_clusters} {
    continue
  }
  dict set unit_clusters $unit $cluster
  lappend taken_clusters $cluster
  lappend unit_lines [format "%-6s from cluster %-8s %6.1f um from the cells it connects" $unit $cluster [to_microns $distance]]
}
dict for {unit needs} $unit_needs {
  if {![dict exists $unit_clusters $unit]} {
    lappend unit_lines "$unit from the nearest spares: no free cluster holds every kind it needs"
  }
}

set mapped {}
set map_lines {}
proc map_cell {name point} {
  lassign [take_spare $name $point] inst distance
  connect_spare $name $inst
  dict set ::mapped $name $inst
  lappend ::map_lines [format "%-40s %-22s %-16s %6.1f um" $name [dict get $::change_cells $name master] \
    [$inst getName] [to_microns $distance]]
}

# Cells placed beside an instance first, then the rest after their loads
foreach name $change_order {
  set hint [dict get $change_cells $name hint]
  if {$hint ne {}} {
    map_cell $name $hint
  }
}
set waiting [lmap name $change_order {expr {[dict exists $mapped $name] ? [continue] : $name}}]
while {[llength $waiting] > 0} {
  set next {}
  foreach name $waiting {
    if {[waits_for_loads $name]} {
      lappend next $name
      continue
    }
    set point [pull_centre $name]
    if {$point eq {}} {
      fail "no placed neighbour for $name"
    }
    map_cell $name $point
  }
  # A loop of change cells starts from its first cell's neighbours
  if {[llength $next] == [llength $waiting]} {
    set first [lindex $next 0]
    set point [pull_centre $first 0]
    if {$point eq {}} {
      fail "no placed neighbour for $first"
    }
    map_cell $first $point
    set next [lrange $next 1 end]
  }
  set waiting $next
}

# Routing of the changed nets only: their wires go, and the router draws them again
proc route_changed {} {
  foreach {name net} $::eco_nets {
    if {[$::block findNet $name] eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $::routed $name]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set ::routed $name 1
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  set drc_report $::results_dir/reports/route_drc.rpt
  detailed_route -output_drc $drc_report -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
    -top_routing_layer $::top_signal_layer -verbose 1
  global_connect
  check_supplies 0
  return [expr {[file exists $drc_report] ? [regexp -all -line {^\s*violation type} [exec cat $drc_report]] : 0}]
}

set routed {}
set violations [route_changed]
check_names "after the metal-only change"
report_stage metal_eco_route [list "nets routed again: [dict size $routed]" "router DRC violations: $violations"]

# The base layers against the start: every instance with the same master, place and orientation
set added 0
set moved 0
set resized 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_state $name]} {
    incr added
    continue
  }
  lassign [dict get $start_state $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  } else {
    incr kept
  }
}
set removed [expr {[dict size $start_state] - $kept - $moved - $resized}]

# The change's registers and the spare flops that hold them, for the equivalence job, which
# searches faster for registers under their RTL names
set names [open $results_dir/spare_names.txt w]
puts $names "# spare flop, the change's register that it holds"
foreach name $change_order {
  if {[string match SDF* [dict get $change_cells $name master]]} {
    puts $names "[[dict get $mapped $name] getName] $name"
  }
}
close $names

# The scan chains are the start's: the used spare flops stay where the stitch put them
file copy -force $start_chains $results_dir/scan_chains.txt
file copy -force [file join [file dirname $start_odb] spare_cells.txt] $results_dir/spare_cells.txt

write_final_views

# Slew and capacitance on the extraction. A changed net over a limit gets the free spare buffer
# nearest its driver, and the buffer takes the loads that the change gave the net: a long new
# branch on a register's x1 output (a write data bit to the register block's cluster) can reach
# the slew limit at SS.
proc limit_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set nets {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+/\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin_name]} {
      set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]]
      if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  return $nets
}

set buffer_lines {}
set over [limit_nets]
if {[llength $over] > 0} {
  global_route -start_incremental
  set index 0
  foreach net $over {
    if {![dict exists $eco_nets [$net getName]]} {
      fail "net [$net getName], which the change left alone, is over a slew or capacitance limit"
    }
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[lsearch -exact [dict values $mapped] [$iterm getInst]] >= 0} {
        lappend loads $iterm
      }
    }
    if {$driver eq {} || [llength $loads] == 0} {
      fail "net [$net getName] is over a limit with no load of the change to buffer"
    }
    dict set change_cells spare_buffer$index [dict create master $spare_buffer_master connections {} hint {}]
    lassign [take_spare spare_buffer$index [centre $driver]] buffer distance
    $buffer setDoNotTouch 0
    set input [eco_pin $buffer A]
    set tie [$input getNet]
    if {$tie ne "NULL"} {
      $tie setDoNotTouch 0
      $input disconnect
      touch $tie
    }
    set far [eco_net spare_buffer${index}_far]
    $input connect $net
    [eco_pin $buffer Y] connect $far
    foreach iterm $loads {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [eco_pin $inst $pin] connect $far
    }
    touch $net
    dict unset routed [$net getName]
    dict set mapped spare_buffer$index $buffer
    lappend buffer_lines [format "%s buffers %d load(s) of %s, %.1f um from its driver %s" [$buffer getName] \
      [llength $loads] [$net getName] [to_microns $distance] [$driver getName]]
    incr index
  }
  incr violations [route_changed]
  write_final_views
  set still [limit_nets]
  if {[llength $still] > 0} {
    fail "[llength $still] nets over a slew or capacitance limit after the spare buffers, such as [[lindex $still 0] getName]"
  }
}

# Spares used of each kind, and what each cluster has left
set used_lines {}
dict for {master spares} $free_at_start {
  set left [expr {[dict exists $free $master] ? [llength [dict get $free $master]] : 0}]
  lappend used_lines [format "%-22s used %3d of %3d" $master [expr {[llength $spares] - $left}] [llength $spares]]
}
set left_by_cluster {}
dict for {master spares} $free {
  foreach inst $spares {
    regexp {^spare_([a-z]+\d*)_} [$inst getName] -> cluster
    dict incr left_by_cluster $cluster
  }
}
set cluster_lines {}
foreach cluster [lsort -dictionary [dict keys $left_by_cluster]] {
  lappend cluster_lines "$cluster [dict get $left_by_cluster $cluster]"
}

set lines [list "metal-only ECO $eco_name on $start_odb" \
  "instances in the start database (fill, taps and macros included): [dict size $start_state]" \
  "instances added: $added, moved: $moved, resized: $resized, removed: $removed" \
  "change cells mapped onto spares: [expr {[dict size $mapped] - [llength $buffer_lines]}], spare buffers for slew: [llength $buffer_lines]" \
  "nets routed again: [dict size $routed]" \
  "router DRC violations: $violations"]
report_stage metal_eco $lines
set report_file $results_dir/reports/metal_eco.rpt
set report [open $report_file a]
puts $report "\nspares used by kind"
puts $report [join $used_lines "\n"]
puts $report "\nspares left by cluster: [join $cluster_lines {, }]"
puts $report "\nunits of the change"
puts $report [join [lsort -dictionary $unit_lines] "\n"]
if {[llength $buffer_lines] > 0} {
  puts $report "\nspare buffers on nets over a slew or capacitance limit"
  puts $report [join $buffer_lines "\n"]
}
puts $report "\nchange cell, kind, spare, distance from the cell's pull"
puts $report [join $map_lines "\n"]
puts $report ""
close $report
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 5 -format end -digits 1 -corner ff >> $report_file
report_checks -path_delay max -through [get_nets [db_name eco2_csr_clear_n_net]] -digits 1 >> $report_file
report_checks -path_delay max -to [get_pins -hierarchical *u_quantizer.weight*/D] -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
if {$violations > 0} {
  fail "$violations DRC violations after the metal-only change's routing, listed in $drc_report"
}
if {[worst_slack -max -corner ss] < 0 || [worst_slack -min -corner ff] < 0} {
  fail [format "timing after the metal-only change: setup %.1f ps at SS, hold %.1f ps at FF" \
    [worst_slack -max -corner ss] [worst_slack -min -corner ff]]
}
if {$added + $moved + $resized + $removed > 0} {
  fail "the metal-only change altered instances: $added added, $moved moved, $resized resized, $removed removed"
}
