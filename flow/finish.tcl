# Fill and checks of the routed block. The notch pins are drawn out to the
# edge and the final views written by the next stage (flow/notch_pins.tcl).

source [file join [file dirname [info script]] common.tcl]

set clock_tree_built 1
open_stage $results_dir/10_route.odb 1 {ss ff}

# Plain fillers close every row. Decap cells have M1 shapes of their own,
# which could break spacing to wires that are already routed.
filler_placement $filler_masters
global_connect

# Checks
check_legal "after fill"
set drc_report $results_dir/reports/final_drc.rpt
set violations [final_checks $drc_report]
if {$violations > 0} {
  fail "$violations DRC violations in the filled layout, listed in $drc_report"
}

# The filled database, and its DEF, which sign-off's frozen check takes
# as the start of the next stage
save_stage 11_fill 1
