# Procedures shared by the layout stages

source [file join [file dirname [info script]] settings.tcl]
set stage_start [clock seconds]

proc fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

# One corner (slow) up to placement. From the clock tree on, also the fast
# one for hold, each with the macros' typical views.
proc read_libraries {{corners ss}} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set libs [expr {$corner eq "ff" ? $::fast_libs : $::slow_libs}]
    foreach lib [concat $libs $::macro_libs] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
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

# After the clock tree the constraints are read with clock_tree_built set,
# so that port budgets count from the registers' mean clock arrival.
proc open_stage {odb {with_sdc 1} {corners ss}} {
  if {![file exists $odb]} {
    fail "checkpoint $odb not found"
  }
  set_thread_count $::thread_count
  read_libraries $corners
  read_db $odb
  if {$with_sdc} {
    read_checked_sdc $::sdc_file
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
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

# The notch in database units: its inner corner (nx, ny), the L's far corner
# (wx, hy), and the pins stage's setback of the notch pins from the edges
proc notch_box {} {
  set outline [l_outline]
  return [dict create nx [to_dbu [dict get $outline notch_x]] ny [to_dbu [dict get $outline notch_y]] \
    wx [to_dbu [dict get $outline width]] hy [to_dbu [dict get $outline height]] \
    setback [to_dbu $::notch_pin_setback]]
}

# Every pin that the pins stage put on a notch edge, 0.1 um inside the L,
# drawn out to the edge: a new pin shape and, with metal set, a special wire
# of its net over the whole pin shape. Returns the pins drawn, the decoder
# ports, and the decoder pins found elsewhere.
proc draw_notch_pins {metal} {
  set block [ord::get_db_block]
  set notch [notch_box]
  dict with notch {}
  set drawn 0
  set decoder_ports 0
  set stray {}
  foreach bterm [$block getBTerms] {
    if {[string match dec_* [$bterm getName]]} {
      incr decoder_ports
    }
    foreach bpin [$bterm getBPins] {
      set boxes [$bpin getBoxes]
      if {[llength $boxes] != 1} {
        continue
      }
      set box [lindex $boxes 0]
      set layer [$box getTechLayer]
      set layer_name [$layer getName]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {$layer_name eq $::notch_vertical_pin_layer && $x1 == $nx - $setback && $y0 >= $ny} {
        set x1 $nx
      } elseif {$layer_name eq $::notch_horizontal_pin_layer && $y1 == $ny - $setback && $x0 >= $nx} {
        set y1 $ny
      } else {
        if {[string match dec_* [$bterm getName]]} {
          lappend stray [$bterm getName]
        }
        continue
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
      $pin setPlacementStatus $status
      if {$metal} {
        set wire [odb::dbSWire_create [$bterm getNet] ROUTED]
        odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 NONE
      }
      incr drawn
    }
  }
  return [list $drawn $decoder_ports $stray]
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

# Standard-cell area of the netlist, and what the scan swap and stitching
# will add to it: scan twins, two lockup latches a chain, scan_en leaves
proc logic_area {} {
  set db [ord::get_db]
  set cells 0.0
  set scan 0.0
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $::tap_master} {
      continue
    }
    set cells [expr {$cells + [master_area $master]}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set scan [expr {$scan + [master_area [$db findMaster $twin]] - [master_area $master]}]
      incr flops
    }
  }
  set lockups [expr {2 * $::scan_chain_count * [master_area [$db findMaster $::lockup_master]]}]
  set buffers [expr {ceil($flops / double($::scan_enable_leaf_fanout))
                     * [master_area [$db findMaster $::scan_enable_leaf_buffer]]}]
  return [dict create cells $cells scan [expr {$scan + $lockups + $buffers}] flops $flops]
}

proc master_area {master} {
  return [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}

# Clock pins of the SRAMs, as their Liberty views mark them
proc macro_clock_iterms {} {
  set found {}
  foreach inst [find_macros] {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set lib_pin [lindex [get_lib_pins -quiet */$master/[[$iterm getMTerm] getName]] 0]
      if {$lib_pin ne "" && [get_property $lib_pin is_clock]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# The clock gate that drives an SRAM clock pin alone
proc sram_clock_gate {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
      return [$other getInst]
    }
  }
  fail "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock gate of its own"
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

# Figures of a stage from the clock tree on: setup at SS, hold at SS and
# FF, cell area, utilization on the L, SLVT share and run time. Lines of
# the stage's own go first.
proc report_stage {name {lines {}}} {
  set utilization [l_utilization]
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER" || $master eq $::tap_master} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  file mkdir $::results_dir/reports
  set report [open $::results_dir/reports/$name.rpt w]
  foreach line $lines {
    puts $report $line
  }
  puts $report [format "setup WNS, TNS at SS     %8.1f ps %10.1f ps" [worst_slack -max -corner ss] [total_negative_slack -max -corner ss]]
  puts $report [format "hold WNS, TNS at SS      %8.1f ps %10.1f ps" [worst_slack -min -corner ss] [total_negative_slack -min -corner ss]]
  puts $report [format "hold WNS, TNS at FF      %8.1f ps %10.1f ps" [worst_slack -min -corner ff] [total_negative_slack -min -corner ff]]
  puts $report [format "standard cells           %8d, %.1f um2 with taps" $cells [dict get $utilization cells]]
  puts $report [format "utilization on the L     %8.1f %%" [dict get $utilization percent]]
  puts $report [format "SLVT share               %8.1f %%" [expr {100.0 * $slvt / max(1, $cells)}]]
  puts $report [format "run time                 %8d s" [expr {[clock seconds] - $::stage_start}]]
  close $report
  puts [exec cat $::results_dir/reports/$name.rpt]
}

# Instances and nets whose name holds a bare bracket before a level of
# hierarchy. The netlist reader stores a flat name with its generate brackets
# escaped, and keeps a bare one only for a bus bit at the end (a port's net);
# extraction's escaped name for a bare one within is not found again.
proc check_names {when} {
  set bare {}
  foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
    set name [$object getName]
    if {[regexp {(^|[^\\])\][^[]*\.} $name]} {
      lappend bare $name
    }
  }
  if {[llength $bare] > 0} {
    fail "[llength $bare] names with a bare bracket $when, such as [lrange $bare 0 2]"
  }
}

proc check_legal {when} {
  with_output_to_variable placement_log { check_placement -verbose }
  puts -nonewline $placement_log
  if {[regexp -nocase {violat|fail|overlap|not placed} $placement_log]} {
    fail "placement is not legal $when"
  }
}

# Router DRC over the whole block, written to REPORT, then the macro, supply
# and constraint checks. Returns the number of DRC violations.
proc final_checks {report} {
  file mkdir [file dirname $report]
  drt::check_drc -output_file $report
  set violations [regexp -all -line {^\s*violation type} [exec cat $report]]
  check_macros
  check_supplies
  check_constrained
  return $violations
}

# Final views: database, DEF and netlist, written before extraction drops
# the router's patches from the database, then the extraction, read back for
# each corner
proc write_final_views {} {
  set final_dir $::results_dir/final
  file mkdir $final_dir
  write_db $final_dir/$::design.odb
  write_def $final_dir/$::design.def
  write_verilog -remove_cells [concat $::filler_masters [list $::tap_master]] $final_dir/$::design.v
  save_stage 11_finish
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $final_dir/$::design.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $final_dir/$::design.spef
  }
}
