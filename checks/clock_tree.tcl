# Clock insertion delay and skew of ermine_swc after the clock tree, at SS and FF

source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file $::env(CLOCK_DEF)
set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set sdc_file [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/func.sdc"}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 60.0}]
set corners {ss ff}
set clocks {clk pclk}

set passed 0
set failed 0
proc verdict {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "clock_tree: $passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

if {![file exists $def_file]} {
  verdict 0 input "$def_file not found"
  finish
}

# Libraries of both corners; the macros have a typical view only, used in both
set_thread_count $thread_count
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners {*}$corners
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner ss $lib
}
foreach lib [concat [string map {_SS_ _FF_} $slow_libs] $macro_libs] {
  read_liberty -corner ff $lib
}
read_def $def_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Parasitics
if {$spef_file ne "" && [file exists $spef_file]} {
  foreach corner $corners {
    read_spef -corner $corner $spef_file
  }
  puts "design: $def_file, parasitics from $spef_file"
} else {
  source $rc_script
  estimate_parasitics -placement
  puts "design: $def_file"
  set missing [expr {$spef_file eq "" ? "none was given" : "$spef_file was not found"}]
  puts "NOTE parasitics: placement estimates, since no extracted SPEF is at hand ($missing)"
}

# Sinks: register clock pins, and the macro pins that a clock reaches
set macro_cells [get_cells -hierarchical -filter "ref_name =~ fake*"]
set macro_names [lmap cell $macro_cells {get_full_name $cell}]
set sinks {}
foreach clock $clocks {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {$instance ni $macro_names} {
      dict set sinks $clock $instance $pin
    }
  }
}
set macro_pins {}
foreach cell $macro_cells {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend macro_pins $pin
    }
  }
}

# Latency of the rising edge at a pin, midway between its early and late arrival so that the
# 5% derates cancel. The report line reads "(clk ^) r EARLY:LATE f ...".
proc latency {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Registers next to the ports, found through buffers and inverters in the netlist. Clocks,
# resets and the scan ports carry no functional data and are left out.
set block [ord::get_db_block]
set skipped_ports {clk pclk rst_n presetn scan_en scan_in* scan_out*}
proc port_registers {registers} {
  global block skipped_ports
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set skip 0
    foreach pattern $skipped_ports {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    set net [$bterm getNet]
    if {$skip || $net eq "NULL"} {
      continue
    }
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "load" : "driver"}]
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {($direction eq "load" && ![$iterm isInputSignal]) || ($direction eq "driver" && ![$iterm isOutputSignal])} {
            continue
          }
          set instance [$iterm getInst]
          set instance_name [string map {\\ ""} [$instance getName]]
          if {[dict exists $registers $instance_name]} {
            dict set found $instance_name 1
            continue
          }
          set master [[$instance getMaster] getName]
          if {![string match BUF* $master] && ![string match INV* $master] && ![string match HB* $master]} {
            continue
          }
          foreach pin [$instance getITerms] {
            set wanted [expr {$direction eq "load" ? [$pin isOutputSignal] : [$pin isInputSignal]}]
            if {$wanted && [$pin getNet] ne "NULL"} {
              lappend next [$pin getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict keys $found]
}

proc summary {values} {
  if {[llength $values] == 0} {
    return "none"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%5d sinks, min %7.1f, max %7.1f, mean %7.1f, skew %6.1f ps" \
            [llength $values] $low $high $mean [expr {$high - $low}]]
}

foreach clock $clocks {
  if {![dict exists $sinks $clock]} {
    verdict 0 "tree/$clock" "no register is clocked by $clock"
    continue
  }
  set registers [dict get $sinks $clock]

  # A built tree leaves no sink on the port's own net
  set port_net [[$block findBTerm $clock] getNet]
  set direct 0
  foreach iterm [$port_net getITerms] {
    set instance_name [string map {\\ ""} [[$iterm getInst] getName]]
    if {[$iterm isInputSignal] && ([dict exists $registers $instance_name] ||
                                   [[[$iterm getInst] getMaster] isBlock])} {
      incr direct
    }
  }
  verdict [expr {$direct == 0}] "tree/$clock" \
    [expr {$direct == 0 ? "no sink on the port net" : "$direct sinks hang on the port net, so no tree is built"}]

  set on_ports [port_registers $registers]
  foreach corner $corners {
    set register_latency {}
    set unclocked 0
    dict for {instance pin} $registers {
      set value [latency $pin $corner $clock]
      if {$value eq ""} {
        incr unclocked
      } else {
        dict set register_latency $instance $value
      }
    }
    set macro_latency {}
    foreach pin $macro_pins {
      set value [latency $pin $corner $clock]
      if {$value ne ""} {
        lappend macro_latency $value
      }
    }
    set port_latency {}
    foreach instance $on_ports {
      if {[dict exists $register_latency $instance]} {
        lappend port_latency [dict get $register_latency $instance]
      }
    }
    set values [dict values $register_latency]

    puts "$clock at $corner"
    puts "  registers       [summary $values]"
    puts "  macro pins      [summary $macro_latency]"
    puts "  all sinks       [summary [concat $values $macro_latency]]"
    puts "  port registers  [summary $port_latency]"
    if {[llength $values] == 0 || $unclocked > 0} {
      verdict 0 "skew/$clock/$corner" "$unclocked of [dict size $registers] registers have no arrival of $clock"
      continue
    }
    set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    verdict [expr {$skew <= $skew_limit}] "skew/$clock/$corner" \
      [format "%.1f ps among %d registers (limit %g ps)" $skew [llength $values] $skew_limit]
  }
}

finish
