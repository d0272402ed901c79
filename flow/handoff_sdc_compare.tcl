# Port slacks under the hand-off SDC views against those under the modes' own constraints

set slack_dir $::env(HANDOFF_SLACK_DIR)
set modes $::env(HANDOFF_MODES)
set corners $::env(HANDOFF_CORNERS)
set tolerance [expr {[info exists ::env(HANDOFF_TOLERANCE)] ? $::env(HANDOFF_TOLERANCE) : 1.0}]
set reference_text [expr {[info exists ::env(HANDOFF_REFERENCE)] ? $::env(HANDOFF_REFERENCE) : "the mode's own constraints"}]
set failures 0

# Port groups by interface, in the order of the table
set groups {
  readout {ro_*}
  "decoder in" {dec_ren dec_raddr*}
  "decoder out" {dec_rdata* dec_round_*}
  "APB in" {psel penable pwrite paddr* pwdata*}
  "APB out" {prdata* pready pslverr}
  resets {rst_n presetn}
  scan {scan_*}
}

proc group_of {port} {
  global groups
  set name [regsub {\[\d+\]$} $port ""]
  dict for {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return ""
}

proc read_table {file} {
  set slacks {}
  set input [open $file]
  while {[gets $input line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line port setup hold
    dict set slacks $port [list $setup $hold]
  }
  close $input
  return $slacks
}

proc worse {a b} {
  if {$a eq "INF"} {
    return $b
  }
  if {$b eq "INF"} {
    return $a
  }
  return [expr {min($a, $b)}]
}

proc difference {a b} {
  if {$a eq "INF" || $b eq "INF"} {
    return [expr {$a eq $b ? 0.0 : "INF"}]
  }
  return [expr {abs($b - $a)}]
}

proc slack_text {value} {
  if {$value eq "INF"} {
    return "-"
  }
  return [format %.1f $value]
}

proc difference_text {value} {
  if {$value eq "INF"} {
    return "unmatched"
  }
  return [format %.2f $value]
}

puts [format "%-6s %-6s %-12s %5s  %9s %9s  %9s %9s  %10s" mode corner group ports \
  "setup" "view" "hold" "view" "difference"]
foreach mode $modes {
  foreach corner $corners {
    set tables {}
    foreach source {mode view} {
      set file $slack_dir/${source}_${mode}_$corner.txt
      if {[file exists $file]} {
        dict set tables $source [read_table $file]
      }
    }
    if {[dict size $tables] < 2} {
      puts "FAIL $mode at $corner: [join [lmap source {mode view} {expr {[dict exists $tables $source] ? [continue] : $source}}] { and }] slack table missing"
      incr failures
      continue
    }
    set reference [dict get $tables mode]
    set view [dict get $tables view]

    set missing [lmap port [lsort -unique [concat [dict keys $reference] [dict keys $view]]] {
      if {[dict exists $reference $port] && [dict exists $view $port]} continue
      set port
    }]
    set ungrouped [lmap port [dict keys $reference] {
      if {[group_of $port] ne ""} continue
      set port
    }]
    if {[llength $missing] || [llength $ungrouped]} {
      puts "FAIL $mode at $corner: ports in one table only: [lrange $missing 0 9], ports in no group: [lrange $ungrouped 0 9]"
      incr failures
      continue
    }

    set rows {}
    dict for {port slacks} $reference {
      lassign $slacks setup hold
      lassign [dict get $view $port] view_setup view_hold
      set group [group_of $port]
      if {![dict exists $rows $group]} {
        dict set rows $group {0 INF INF INF INF 0.0}
      }
      lassign [dict get $rows $group] count worst_setup worst_view_setup worst_hold worst_view_hold largest
      foreach change [list [difference $setup $view_setup] [difference $hold $view_hold]] {
        if {$change eq "INF" || ($largest ne "INF" && $change > $largest)} {
          set largest $change
        }
      }
      dict set rows $group [list [incr count] [worse $worst_setup $setup] [worse $worst_view_setup $view_setup] \
        [worse $worst_hold $hold] [worse $worst_view_hold $view_hold] $largest]
    }

    set outside {}
    foreach group [dict keys $groups] {
      if {![dict exists $rows $group]} {
        continue
      }
      lassign [dict get $rows $group] count worst_setup worst_view_setup worst_hold worst_view_hold largest
      puts [format "%-6s %-6s %-12s %5d  %9s %9s  %9s %9s  %10s" $mode $corner $group $count \
        [slack_text $worst_setup] [slack_text $worst_view_setup] [slack_text $worst_hold] [slack_text $worst_view_hold] \
        [difference_text $largest]]
      if {$largest eq "INF" || $largest > $tolerance} {
        lappend outside "$group ([difference_text $largest] ps)"
      }
    }
    if {[llength $outside]} {
      puts "FAIL $mode at $corner: the view moves port slack by more than $tolerance ps in [join $outside {, }]"
      incr failures
    } else {
      puts "PASS $mode at $corner: [dict size $reference] ports within $tolerance ps of $reference_text"
    }
  }
}

puts "[expr {[info exists ::env(HANDOFF_LABEL)] ? $::env(HANDOFF_LABEL) : "handoff_sdc"}]: [expr {[llength $modes] * [llength $corners] - $failures}] passed, $failures failed"
exit [expr {$failures > 0}]
