# Outline, macros, placed cells and pins of a stage, for flow/picture.py

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] picture_data.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set def_file $::env(PICTURE_DEF)
read_def $def_file
set block [ord::get_db_block]
set out [open $::env(PICTURE_DATA) w]

# Outline. The polygon is read from the DEF header, since openroad hands
# its points to Tcl as an opaque vector.
set chan [open $def_file]
while {[gets $chan line] >= 0} {
  if {[regexp {^DIEAREA (.*);} $line -> corners]} {
    set points {}
    foreach {open x y close} $corners {
      lappend points [to_microns $x] [to_microns $y]
    }
    puts $out [join [list outline {*}$points]]
    break
  }
}
close $chan

# Macros and pins
write_macros_and_pins $out

# Crossbar cells: those named under u_xbar, and the logic in front of the
# data inputs of its registers. Most of its gates carry no hierarchy in
# their names after synthesis, so they are found by tracing back from the
# registers to the next register, macro or port.
proc sequential {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set crossbar {}
set nets {}
foreach inst [$block getInsts] {
  if {[string match {u_xbar[./]*} [$inst getName]]} {
    dict set crossbar [$inst getId] 1
    set data [$inst findITerm D]
    if {$data ne "NULL"} {
      lappend nets [$data getNet]
    }
  }
}
set traced {}
for {set next 0} {$next < [llength $nets]} {incr next} {
  set net [lindex $nets $next]
  if {$net eq "NULL" || [dict exists $traced [$net getId]]} {
    continue
  }
  dict set traced [$net getId] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isOutputSignal] || [$master isBlock] || [sequential $master]
        || [dict exists $crossbar [$inst getId]]} {
      continue
    }
    dict set crossbar [$inst getId] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend nets [$input getNet]
      }
    }
  }
}

# Logic cells. Fillers and taps are left out, because they would fill
# every row to 100%.
set counts {logic 0 crossbar 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  set group [expr {[dict exists $crossbar [$inst getId]] ? "crossbar" : "logic"}]
  dict incr counts $group
  puts $out [join [list cell $group {*}[box_of $inst]]]
}

# Spare cells by cluster, and whether a change uses them: a gate once its output drives a net, a
# flop once its D has left the cluster's tie
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z]+\d*)_} [$inst getName] -> cluster]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set used 0
  if {[string match SDF* $master]} {
    set used [expr {![string match spare_*_low [[[$inst findITerm D] getNet] getName]]}]
  } elseif {![string match TIE* $master]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
  }
  puts $out [join [list spare $cluster $used {*}[box_of $inst]]]
}

close $out

puts "picture data: [dict get $counts logic] logic cells, [dict get $counts crossbar] crossbar cells"
