# SDC view of one mode, with the port budgets' clock reference resolved on the routed block

source [file join [file dirname [info script]] common.tcl]

set mode $::env(HANDOFF_MODE)
set corners $::env(HANDOFF_CORNERS)
set handoff_dir $::env(HANDOFF_DIR)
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

# The reference pin of a clock: of the register clock pins, the one whose early and late arrivals
# lie nearest, at the worst corner, to those of the pin that the helper picks in a session of
# that corner alone, as sign-off times each corner. The arrivals come from flow/handoff_arrivals.tcl.
proc reference_pin {clock} {
  global corners mode arrivals_dir
  set gaps {}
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
      set gap [expr {max(abs($early - [lindex $pick 0]), abs($late - [lindex $pick 1]))}]
      if {![dict exists $gaps $pin] || $gap > [dict get $gaps $pin]} {
        dict set gaps $pin $gap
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
  puts [format "View %s: %s reference %s, within %.2f ps of the helper's pick at each of %s" \
    $mode $clock $best $best_gap [join $corners ", "]]
  return $best
}

proc reference_lines {variable clock} {
  global corners references mode
  set pin_name [reference_pin $clock]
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
  return $lines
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
      set line [string map [list "\{*\}\$$variable" $words] $line]
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}|info script} $line]} {
      fail "$file: no plain SDC for '[string trim $line]'"
    }
    lappend lines $line
  }
  return $lines
}

set lines [list "# Generated by flow/handoff_sdc.tcl from $mode_sdc on the routed $design. Edit those, not this file."]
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

set view_file $handoff_dir/${design}_$mode.sdc
set output [open $view_file.new w]
puts -nonewline $output $view_text
close $output
file rename -force $view_file.new $view_file
puts "View $mode: $view_file"
