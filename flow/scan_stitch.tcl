# Scan chains stitched by location, lockup latches, scan_en buffer tree

source [file join [file dirname [info script]] common.tcl]

open_stage $results_dir/6_place.odb

set block [ord::get_db_block]

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return {}
}

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {[lindex $driver 0] eq "port"} {
      return [lindex $driver 1]
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [[lindex $driver 1] getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc location_of {inst} {
  set box [$inst getBBox]
  return [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc net_on {inst pin name_hint} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name_hint]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc add_cell {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "cell $master_name not in the libraries"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Scan flops with their clock and place
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    fail "no clock port found behind [$inst getName]"
  }
  lassign [location_of $inst] x y
  lappend flops [dict create inst $inst domain $root x $x y $y]
}
if {[llength $flops] < $scan_chain_count} {
  fail "only [llength $flops] scan flops"
}

# First stages of synchronizers, by name and by a D input that comes
# straight from a flop of another clock
set domain_of {}
foreach flop $flops {
  dict set domain_of [[dict get $flop inst] getId] [dict get $flop domain]
}
set first_stages {}
foreach flop $flops {
  set inst [dict get $flop inst]
  set first [string match $sync_first_stage_pattern [$inst getName]]
  set net [[$inst findITerm D] getNet]
  if {!$first && $net ne "NULL"} {
    set driver [driver_of $net]
    if {[lindex $driver 0] eq "cell"} {
      set source [[lindex $driver 1] getInst]
      if {[dict exists $domain_of [$source getId]] &&
          [dict get $domain_of [$source getId]] ne [dict get $flop domain]} {
        set first 1
      }
    }
  }
  if {$first} {
    dict set first_stages [$inst getId] 1
  }
}

# Order: each clock's flops along a serpentine over bands of the die, the
# clock with the fewest flops first, then cut into equal chains. So every
# clock's flops stay together, and only the chains that hold a boundary
# between two clocks get a lockup latch.
set by_domain {}
foreach flop $flops {
  set band [expr {int([dict get $flop y] / $scan_band_height)}]
  set along [expr {$band % 2 == 0 ? [dict get $flop x] : -[dict get $flop x]}]
  dict lappend by_domain [dict get $flop domain] [list $band $along $flop]
}
set domains [lsort -command {apply {{a b} {
  expr {[llength [dict get $::by_domain $a]] - [llength [dict get $::by_domain $b]]}
}}} [dict keys $by_domain]]
set ordered {}
foreach domain $domains {
  set items [lsort -real -index 1 [dict get $by_domain $domain]]
  set items [lsort -integer -index 0 $items]
  lappend ordered {*}[lmap item $items {lindex $item 2}]
}

set total [llength $ordered]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $scan_chain_count}]
  set members [lrange $ordered $start [expr {$end - 1}]]
  set start $end

  # Neither a chain nor a clock's run within it ends on a synchronizer's
  # first stage: the run's last other flop takes that place
  set runs {}
  foreach flop $members {
    if {[llength $runs] == 0 || [dict get [lindex $runs end end] domain] ne [dict get $flop domain]} {
      lappend runs [list $flop]
    } else {
      lset runs end [concat [lindex $runs end] [list $flop]]
    }
  }
  set members {}
  foreach run $runs {
    for {set i [expr {[llength $run] - 1}]} {$i >= 0} {incr i -1} {
      if {![dict exists $first_stages [[dict get [lindex $run $i] inst] getId]]} {
        break
      }
    }
    if {$i < 0} {
      fail "chain $chain has a run of synchronizer first stages only"
    }
    set keeper [lindex $run $i]
    lappend members {*}[lreplace $run $i $i] $keeper
  }
  lappend chains $members
}

# Stitch: scan_in, flop to flop through SI, a lockup latch where the
# clock changes, and a buffer onto scan_out
set listing [open $results_dir/scan_chains.txt w]
puts $listing "# chain position kind cell instance clock"
set lockups 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set previous [port_net "scan_in\[$chain\]"]
  set position 0
  for {set i 0} {$i < [llength $members]} {incr i} {
    set flop [lindex $members $i]
    set inst [dict get $flop inst]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    puts $listing [format "%d %d flop %s %s %s" $chain $position [[$inst getMaster] getName] \
                     [$inst getName] [dict get $flop domain]]
    incr position
    set previous [net_on $inst QN "scan_chain_${chain}_q_$i"]

    set next [lindex $members [expr {$i + 1}]]
    if {$next ne "" && [dict get $next domain] ne [dict get $flop domain]} {
      set latch [add_cell $lockup_master "scan_lockup_${chain}_$i" [dict get $flop x] [dict get $flop y]]
      [$latch findITerm CLK] connect [[$inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block "scan_chain_${chain}_lockup_$i"]
      [$latch findITerm Q] connect $previous
      puts $listing [format "%d %d lockup %s %s %s" $chain $position $lockup_master [$latch getName] \
                       [dict get $flop domain]]
      incr position
      incr lockups
    }
  }

  # scan_out was tied low in the netlist: its old driver goes
  set out_net [port_net "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old [$iterm getInst]
      $iterm disconnect
      set input_nets [lmap pin [$old getITerms] {
        expr {[$pin isInputSignal] ? [$pin getNet] : "NULL"}
      }]
      odb::dbInst_destroy $old
      foreach net $input_nets {
        if {$net eq "NULL"} {
          continue
        }
        set driver [driver_of $net]
        if {[lindex $driver 0] eq "cell" && [llength [$net getITerms]] == 1} {
          odb::dbInst_destroy [[lindex $driver 1] getInst]
        }
      }
    }
  }
  set last [dict get [lindex $members end] inst]
  set buffer [add_cell $scan_out_buffer "scan_out_buffer_$chain" {*}[location_of $last]]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
}
close $listing

# scan_en buffer tree: leaves by location, each driving at most the
# leaf fanout, then trunk levels up to one root beside the port
proc split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$x_span >= $y_span ? 0 : 1}] $items]
  set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
  set half [expr {$limit * (($groups + 1) / 2)}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_groups [lrange $sorted $half end] $limit]]
}

proc centre_of {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
               [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Buffers that placement put on scan_en are taken out first, and their
# loads join the new tree.
proc enable_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set out_net [[$inst findITerm Y] getNet]
      $iterm disconnect
      if {$out_net ne "NULL"} {
        lappend loads {*}[enable_loads $out_net]
        odb::dbNet_destroy $out_net
      }
      odb::dbInst_destroy $inst
    } else {
      lappend loads [list {*}[location_of $inst] $iterm]
      $iterm disconnect
    }
  }
  return $loads
}

set enable_net [port_net scan_en]
$enable_net setDoNotTouch 0
set loads [enable_loads $enable_net]
set level 0
set nodes $loads
set buffers 0
while {1} {
  set master [expr {$level == 0 ? $scan_enable_leaf_buffer : $scan_enable_trunk_buffer}]
  set limit [expr {$level == 0 ? $scan_enable_leaf_fanout : $scan_enable_trunk_fanout}]
  set groups [split_groups $nodes $limit]
  if {[llength $groups] == 1 && $level > 0} {
    break
  }
  set parents {}
  set index 0
  foreach group $groups {
    lassign [centre_of $group] x y
    set buffer [add_cell $master "scan_en_buffer_${level}_$index" $x $y]
    set net [odb::dbNet_create $block "scan_en_${level}_$index"]
    [$buffer findITerm Y] connect $net
    foreach node $group {
      [lindex $node 2] connect $net
    }
    lappend parents [list $x $y [$buffer findITerm A]]
    incr index
    incr buffers
  }
  set nodes $parents
  incr level
  if {[llength $nodes] == 1} {
    break
  }
}
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set root [add_cell $scan_enable_trunk_buffer scan_en_buffer_root \
            [to_microns [$pin_box xMin]] [expr {[to_microns [$pin_box yMax]] + 1.0}]]
[$root findITerm A] connect $enable_net
set root_net [odb::dbNet_create $block scan_en_root]
[$root findITerm Y] connect $root_net
foreach node $nodes {
  [lindex $node 2] connect $root_net
}
incr buffers

global_connect
set report [open $results_dir/reports/scan_stitch.rpt w]
set lengths [lmap members $chains {llength $members}]
puts $report "chains: $scan_chain_count, flops: $total, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
puts $report "lockup latches: $lockups"
puts $report "synchronizer first stages kept off the chain ends: [dict size $first_stages]"
puts $report "scan_en buffers: $buffers in $level levels, [llength $loads] loads"
close $report
puts [exec cat $results_dir/reports/scan_stitch.rpt]

check_constrained
check_supplies 0
save_stage 7_scan_stitch 1
write_verilog -remove_cells [list $tap_master] $results_dir/7_scan_stitch.v
