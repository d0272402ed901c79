# Global-route usage and capacity of every gcell, for flow/picture.py

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] picture_data.tcl]

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  fail "$::env(PICTURE_ODB) holds no global route"
}
set out [open $::env(PICTURE_DATA) w]

# Outline, macros and pins
set outline [l_outline]
dict with outline {
  puts $out [join [list outline 0 0 0 $height $notch_x $height $notch_x $notch_y $width $notch_y $width 0]]
}
write_macros_and_pins $out

# Signal layers by direction
set tech [ord::get_db_tech]
lassign [split $signal_layers -] bottom top
set horizontal {}
set vertical {}
set top_level [[$tech findLayer $top] getRoutingLevel]
for {set level [[$tech findLayer $bottom] getRoutingLevel]} {$level <= $top_level} {incr level} {
  set layer [$tech findRoutingLayer $level]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lappend horizontal $layer
  } else {
    lappend vertical $layer
  }
}
puts $out [join [list horizontal {*}[lmap layer $horizontal {$layer getName}]]]
puts $out [join [list vertical {*}[lmap layer $vertical {$layer getName}]]]

# One line for each gcell: its box, then usage and capacity summed over
# the horizontal layers and over the vertical ones
set xs [$grid getGridX]
set ys [$grid getGridY]
lappend xs [[$block getDieArea] xMax]
lappend ys [[$block getDieArea] yMax]
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  set x0 [to_microns [lindex $xs $i]]
  set x1 [to_microns [lindex $xs $i+1]]
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set row [list gcell $x0 [to_microns [lindex $ys $j]] $x1 [to_microns [lindex $ys $j+1]]]
    foreach layers [list $horizontal $vertical] {
      set usage 0
      set capacity 0
      foreach layer $layers {
        set usage [expr {$usage + [$grid getUsage $layer $i $j]}]
        set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
      }
      lappend row $usage $capacity
    }
    puts $out $row
  }
}
close $out
puts "picture data: [expr {[llength $xs] - 1}] x [expr {[llength $ys] - 1}] gcells"
