# Damaged copy of a placed design, which the floorplan check must reject

source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

set bank {}
set cell {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$bank eq "" && [$master getName] eq "fakeregfile_128x64"} {
    set bank $inst
  }
  if {$cell eq "" && ![$master isBlock] && [string match BUF* [$master getName]]} {
    set cell $inst
  }
}
# A bank turned so its pins face east
$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setPlacementStatus FIRM
# A buffer inside that bank's keep-out
set box [$bank getBBox]
$cell setLocation [expr {[$box xMin] - 1000}] [$box yMin]

# A readout pin on the south edge
set pin [lindex [[$block findBTerm {ro_valid[0]}] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [[ord::get_db_tech] findLayer M5]
odb::dbBox_destroy $shape
odb::dbBox_create $pin $layer 20000 0 20024 300

write_def $::env(BAD_DIR)/bad.def

# The last scan chain left out of the listing
set in [open $::env(GOOD_CHAINS)]
set out [open $::env(BAD_DIR)/scan_chains.txt w]
while {[gets $in line] >= 0} {
  if {![string match "11 *" $line]} {
    puts $out $line
  }
}
close $in
close $out
