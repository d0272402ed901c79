# Placed design whose outline is two rows taller than the fixed one, which the
# floorplan check must reject

set in [open $::env(GOOD_DEF)]
set text [read $in]
close $in

regexp -line {^UNITS DISTANCE MICRONS (\d+) ;} $text -> dbu
regexp -line {^DIEAREA (.*);} $text line corners
set top 0
foreach {open x y close} $corners {
  set top [expr {max($top, $y)}]
}
set grown {}
foreach {open x y close} $corners {
  if {$y == $top} {
    set y [expr {$y + round(0.54 * $dbu)}]
  }
  append grown "( $x $y ) "
}
set text [string map [list $line "DIEAREA $grown;"] $text]

set out [open $::env(BAD_DIR)/bad.def w]
puts -nonewline $out $text
close $out
file copy -force $::env(GOOD_CHAINS) $::env(BAD_DIR)/scan_chains.txt
