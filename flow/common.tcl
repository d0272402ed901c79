# Procedures shared by the layout stages

source [file join [file dirname [info script]] settings.tcl]

proc fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

proc read_libraries {} {
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
  }
}

# A name that matches nothing only warns in the timer, so the warnings are
# caught and turned into a failed stage.
proc read_checked_sdc {file} {
  if {![file exists $file]} {
    fail "constraints $file not found"
  }
  with_output_to_variable log { read_sdc $file }
  puts -nonewline $log
  set unmatched [regexp -all -line {^\[WARNING STA-(0363|0366|0367|0368|0369|0391|0471)\].*$} $log]
  if {$unmatched > 0} {
    fail "constraints in $file match nothing ($unmatched warnings)"
  }
}

proc open_stage {odb {with_sdc 1}} {
  if {![file exists $odb]} {
    fail "checkpoint $odb not found"
  }
  set_thread_count $::thread_count
  read_libraries
  read_db $odb
  if {$with_sdc} {
    read_checked_sdc $::sdc_file
  }
  source $::rc_script
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::dont_use_cells
}

proc save_stage {name {with_def 0}} {
  file mkdir $::results_dir
  write_db $::results_dir/$name.odb
  if {$with_def} {
    write_def $::results_dir/$name.def
  }
}

proc to_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDefUnits]}]
}

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDefUnits])}]
}

# The L outline as read back from the die polygon: bounding box width and
# height, and the inner corner of the notch in the north-east.
proc l_outline {} {
  set die [[ord::get_db_block] getDieArea]
  set width [to_microns [$die xMax]]
  set height [to_microns [$die yMax]]
  set notch_x $width
  set notch_y $height
  foreach point [[[ord::get_db_block] getDieAreaPolygon] getPoints] {
    set x [to_microns [lindex $point 0]]
    set y [to_microns [lindex $point 1]]
    if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
      set notch_x $x
      set notch_y $y
    }
  }
  return [dict create width $width height $height notch_x $notch_x notch_y $notch_y]
}

# Cells, taps and macros over the core of the L, in percent
proc l_utilization {} {
  set outline [l_outline]
  set m $::core_margin
  set core [expr {([dict get $outline width] - 2 * $m) * ([dict get $outline height] - 2 * $m)
                  - ([dict get $outline width] - [dict get $outline notch_x])
                  * ([dict get $outline height] - [dict get $outline notch_y])}]
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [master_area $master]}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cells [expr {$cells + [master_area $master]}]
    }
  }
  return [dict create core $core cells $cells macros $macros \
            percent [expr {100.0 * ($cells + $macros) / $core}]]
}

proc in_notch {outline x y} {
  return [expr {$x > [dict get $outline notch_x] && $y > [dict get $outline notch_y]}]
}

proc find_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Scan flop for a plain rising-edge flop of the kit. Synthesis keeps to
# the DFFHQN flops, whose SDFH twins have the same D, CLK and QN pins.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQN(x[123])_(ASAP7_75t_[A-Z]+)$} $master_name -> size suffix]} {
    return SDFH${size}_$suffix
  }
  return ""
}

proc master_area {master} {
  return [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}

# Macros of one master, as a dictionary from lane number to instance
proc macros_by_lane {master_name} {
  set found {}
  foreach inst [find_macros] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [lane_of $inst] $inst
    }
  }
  return $found
}

# Lane number from an instance name such as gen_lane[3].u_edge_lane...
proc lane_of {inst} {
  if {![regexp {gen_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    fail "no lane number in macro [$inst getName]"
  }
  return $lane
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [to_microns [$box xMin]] [to_microns [$box yMin]] \
               [to_microns [$box xMax]] [to_microns [$box yMax]]]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Every macro fixed, in an allowed orientation, on the manufacturing grid,
# inside the L and clear of the notch and of every other macro.
proc check_macros {} {
  set outline [l_outline]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [find_macros]
  set faults 0
  if {[llength $macros] == 0} {
    fail "no macros found"
  }
  foreach inst $macros {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "  macro $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {[$inst getOrient] ni $::macro_orientations} {
      puts "  macro $name in orientation [$inst getOrient]"
      incr faults
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
      puts "  macro $name off the manufacturing grid"
      incr faults
    }
    lassign [box_of $inst] x0 y0 x1 y1
    if {$x0 < 0 || $y0 < 0 || $x1 > [dict get $outline width] || $y1 > [dict get $outline height]} {
      puts "  macro $name outside the die"
      incr faults
    }
    if {$x1 > [dict get $outline notch_x] && $y1 > [dict get $outline notch_y]} {
      puts "  macro $name reaches into the notch"
      incr faults
    }
  }
  foreach a $macros {
    foreach b $macros {
      if {[$a getId] < [$b getId] && [boxes_overlap [box_of $a] [box_of $b]]} {
        puts "  macros [$a getName] and [$b getName] overlap"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    fail "$faults illegal macro placement(s)"
  }
  puts "Macros: [llength $macros] legal"
}

# Supply pins of every instance must sit on VDD or VSS, and the grid must
# reach every pin once the cells stand legally in their rows.
proc check_supplies {{with_grid 1}} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] ne $type} {
        if {$open < 10} {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] has no $type net"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    fail "$open supply pin(s) unconnected"
  }
  if {!$with_grid} {
    puts "Supplies: every supply pin on its net"
    return
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "power grid of $net is not connected: $message"
    }
  }
  puts "Supplies: every supply pin connected, grid of VDD and VSS joined"
}

# Unconstrained endpoints and unclocked registers stop the flow.
proc check_constrained {} {
  with_output_to_variable log {
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -generated_clocks -loops
  }
  puts -nonewline $log
  if {[regexp -line {^Warning: .*$} $log]} {
    fail "timing constraints leave endpoints or registers unchecked"
  }
}
