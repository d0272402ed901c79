# SDC view of one mode, with the port budgets' clock reference resolved on the routed block

source [file join [file dirname [info script]] common.tcl]

set mode $::env(HANDOFF_MODE)
set corners $::env(HANDOFF_CORNERS)
set handoff_dir $::env(HANDOFF_DIR)
set handoff_cell $::env(HANDOFF_CELL)
set helper_file [file normalize $::env(HANDOFF_HELPER)]
set arrivals_dir $::env(HANDOFF_ARRIVALS_DIR)
set mode_sdc [file join $mode_sdc_dir $mode.sdc]
file mkdir $handoff_dir

# Every corner that sign-off times, loaded together for the mean arrivals
# that the view records. The budgets' reference register is chosen from the
# arrivals of one session a corner (reference_pin).
set_thread_count $thread_count
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [lmap lib $slow_libs {string map [list _SS_ _${corner}_] $lib}] $macro_libs] {
    if {![file exists $lib]} {
      fail "no $corner Liberty $lib"
    }
    read_liberty -corner $corner $lib
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $results_dir/final/$design.def
foreach corner $corners {
  read_spef -corner $corner $results_dir/final/$design.spef
}

# The mode as sign-off reads it, at the top level, where the helper's
# commands then stand
set clock_tree_built 1
source $mode_sdc
set_propagated_clock [all_clocks]

# The mode's files in one, with the arrival helper's answers written out
set references {}
set offsets {}

# The reference pin of a clock: of the register clock pins, the one whose early and late arrivals
# lie nearest, at the worst corner, to those of the pin that the helper picks in a session of
# that corner alone, as sign-off times each corner. The arrivals come from flow/handoff_arrivals.tcl.
# Where no register lies within the hand-off check's 1 ps at every corner, because the helper's
# picks differ from corner to corner in their early-to-late spread, the pin is the one whose
# differences from the picks span the least, and the budgets carry the middle of that span as an
# offset, so that each corner is off by at most half the span. Returns the pin and the offset (ps,
# the pin's arrival less the picks').
set reference_tolerance 1.0
proc reference_pin {clock} {
  global corners mode arrivals_dir reference_tolerance
  set gaps {}
  set spans {}
  set seen {}
  foreach corner $corners {
    set file $arrivals_dir/${mode}_$corner.txt
    if {![file exists $file]} {
      fail "no arrivals $file"
    }
    set input [open $file]
    set pick ""
    foreach line [split [read $input] "\n"] {
      if {[llength $line] != 5 || [lindex $line 1] ne $clock} {
        continue
      }
      lassign $line kind - pin early late
      if {$kind eq "pick"} {
        set pick [list $early $late]
        continue
      }
      if {$pick eq ""} {
        fail "$file: no reference pick of $clock before its sinks"
      }
      set early_gap [expr {$early - [lindex $pick 0]}]
      set late_gap [expr {$late - [lindex $pick 1]}]
      set gap [expr {max(abs($early_gap), abs($late_gap))}]
      if {![dict exists $gaps $pin] || $gap > [dict get $gaps $pin]} {
        dict set gaps $pin $gap
      }
      if {[dict exists $spans $pin]} {
        lassign [dict get $spans $pin] low high
        dict set spans $pin [list [expr {min($low, $early_gap, $late_gap)}] [expr {max($high, $early_gap, $late_gap)}]]
      } else {
        dict set spans $pin [list [expr {min($early_gap, $late_gap)}] [expr {max($early_gap, $late_gap)}]]
      }
      dict lappend seen $pin $corner
    }
    close $input
    if {$pick eq ""} {
      fail "$file: no reference pick of $clock"
    }
  }
  set best ""
  dict for {pin gap} $gaps {
    if {[llength [dict get $seen $pin]] != [llength $corners]} {
      continue
    }
    if {$best eq "" || $gap < $best_gap} {
      set best $pin
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    fail "no register of $clock has arrivals at every corner"
  }
  if {$best_gap <= $reference_tolerance} {
    puts [format "View %s: %s reference %s, within %.2f ps of the helper's pick at each of %s" \
      $mode $clock $best $best_gap [join $corners ", "]]
    return [list $best 0.0]
  }
  set nearest $best
  set nearest_gap $best_gap
  set best ""
  dict for {pin span} $spans {
    if {[llength [dict get $seen $pin]] != [llength $corners]} {
      continue
    }
    lassign $span low high
    set half [expr {($high - $low) / 2.0}]
    if {$best eq "" || $half < $best_half} {
      set best $pin
      set best_half $half
      set offset [expr {round(($high + $low) * 50.0) / 100.0}]
    }
  }
  puts [format "View %s: %s: the nearest register, %s, is %.2f ps from the helper's pick at some corner" \
    $mode $clock $nearest $nearest_gap]
  puts [format "View %s: %s reference %s with an offset of %+.2f ps, within %.2f ps of the helper's pick at each of %s" \
    $mode $clock $best $offset [expr {$best_half + 0.005}] [join $corners ", "]]
  return [list $best $offset]
}

proc reference_lines {variable clock} {
  global corners references mode offsets
  lassign [reference_pin $clock] pin_name offset
  dict set offsets $variable $offset
  if {[llength [get_pins -quiet $pin_name]] != 1} {
    fail "reference pin $pin_name of $clock is not in the layout"
  }
  set pin_variable ${clock}_reference
  dict set references $variable "-clock $clock -reference_pin \$$pin_variable"
  set means [join [lmap corner $corners {format "%.1f ps at %s" [mean_clock_arrival $clock $corner] $corner}] ", "]
  puts "View $mode: $clock counts from $pin_name (mean arrival $means)"
  set lines {}
  if {[dict size $references] == 1} {
    lappend lines \
      "# Each budget counts from a reference pin, the clock pin of a register whose arrival stands for its clock's mean" \
      "# arrival at every corner, as found on the routed block. The budgets follow the block's own tree that way."
  }
  lappend lines "# $clock: mean arrival $means" "set $pin_variable \[get_pins {$pin_name}\]"
  if {$offset != 0} {
    lappend lines [format "# %s: the reference pin arrives %.2f ps after the helper's picks, in the middle of its span over the" $clock $offset] \
      "# corners, so the budgets against $clock below are that much less at inputs and more at outputs"
  }
  return $lines
}

# A port budget against a clock whose reference carries an offset: input delays less the offset,
# output delays more
proc offset_budget {line variable} {
  global offsets
  set offset [dict get $offsets $variable]
  if {$offset == 0} {
    return $line
  }
  if {![regexp {^(\s*)(set_input_delay|set_output_delay)(\s.*\s)(-?[0-9.]+)(\s+\S+\s*)$} $line -> indent command head value tail]} {
    fail "no port budget to offset in '[string trim $line]'"
  }
  set sign [expr {$command eq "set_input_delay" ? -1 : 1}]
  return "$indent$command$head[format %.2f [expr {$value + $sign * $offset}]]$tail"
}

proc view_lines {file} {
  global helper_file references
  set input [open $file]
  set text [string trimright [read $input]]
  close $input
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set\s+constraints_dir\s} $line]} {
      continue
    }
    if {[regexp {^\s*source\s+\$constraints_dir/(\S+)\s*$} $line -> name]} {
      lappend lines "" {*}[view_lines [file join [file dirname $file] $name]] ""
      continue
    }
    # The core period's file and a level's setting of it are carried as the values that they give
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] ([^][]+)\]\s*$} $line -> parts]} {
      if {[file tail [lindex $parts end]] ne "period.tcl"} {
        lappend lines "" {*}[view_lines [file join [file dirname $file] {*}$parts]] ""
      }
      continue
    }
    if {[regexp {^\s*set\s+core_period\s+[0-9.]+\s*$} $line]} {
      continue
    }
    set line [string map [list {$core_period} $::core_period {$core_ghz} $::core_ghz] $line]
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
      if {[file normalize $sourced] ne $helper_file} {
        fail "$file sources $sourced, which the view cannot carry"
      }
      continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
      lappend lines {*}[reference_lines $variable $clock]
      continue
    }
    dict for {variable words} $references {
      if {[string first "\{*\}\$$variable" $line] >= 0} {
        set line [offset_budget [string map [list "\{*\}\$$variable" $words] $line] $variable]
      }
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}|info script} $line]} {
      fail "$file: no plain SDC for '[string trim $line]'"
    }
    lappend lines $line
  }
  return $lines
}

set lines [list "# Generated by flow/handoff_sdc.tcl from $mode_sdc on the routed $handoff_cell. Edit those, not this file."]
lappend lines {*}[view_lines $mode_sdc]

# Sign-off times the routed block with its clocks propagated, so the view says so itself
lappend lines "" "# Routed block" "set_propagated_clock \[all_clocks\]"

# Blank lines where the files were joined come out single
set view_text ""
set previous ""
foreach line $lines {
  if {$line eq "" && $previous eq ""} {
    continue
  }
  append view_text $line "\n"
  set previous $line
}

set view_file $handoff_dir/${handoff_cell}_$mode.sdc
set output [open $view_file.new w]
puts -nonewline $output $view_text
close $output
file rename -force $view_file.new $view_file
puts "View $mode: $view_file"
