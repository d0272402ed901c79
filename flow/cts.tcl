# Clock trees for clk and pclk, then setup and hold repair at SS and FF

source [file join [file dirname [info script]] common.tcl]

open_stage $results_dir/8_detail_place.odb 1 {ss ff}

# Clock wires run on the upper layers, so the tree is sized with M5's
# resistance rather than the platform's average.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Every SRAM clock pin sits behind its own clock gate in map_ram or
# bank_ram, so the builder takes each gate as a branch of the register
# tree and balances the gate's delay with the rest. The pins stay
# connected: taken off for the build, the gates became plain leaves and
# their own delay (about 220 ps at SS) clocked the SRAMs that much after
# the registers, which hold repair could not buy back.
#
# Placement left each of these gates beside its SRAM's clock pin. The
# builder would move them toward its branches, one of them 60 um from its
# SRAM, and the long gated wire then gave the SRAMs the slowest clock
# edges and the latest arrivals, so the gates are held for the build.
set sram_gates [lmap iterm [macro_clock_iterms] {get_cells [[sram_clock_gate $iterm] getName]}]
set_dont_touch $sram_gates
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
unset_dont_touch $sram_gates

# Port budgets now count from the registers' mean clock arrival
set clock_tree_built 1
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Tree figures before repair: latest clock arrivals at SS of the
# registers and of the SRAM clock pins. Registers must lie within the
# skew limit, and the SRAMs within their offset of the registers' mean.
set register_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
  set master [get_property [$pin instance] ref_name]
  if {![string match ICG* $master] && $master ni $macro_masters} {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
set macro_arrivals {}
foreach iterm [macro_clock_iterms] {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  lappend macro_arrivals [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set earliest [tcl::mathfunc::min {*}$macro_arrivals]
set latest [tcl::mathfunc::max {*}$macro_arrivals]

file mkdir $results_dir/reports
set tree_report $results_dir/reports/cts_tree.rpt
set report [open $tree_report w]
puts $report [format "clk at SS, late: %d registers from %.1f to %.1f ps, mean %.1f ps" [llength $register_arrivals] \
                [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals] $register_mean]
puts $report [format "clk at SS, late: %d SRAM clock pins from %.1f to %.1f ps" [llength $macro_arrivals] $earliest $latest]
close $report
report_clock_skew -digits 1 >> $tree_report
set register_skew [expr {[tcl::mathfunc::max {*}$register_arrivals] - [tcl::mathfunc::min {*}$register_arrivals]}]
set clock_skew_limit [expr {round($clock_skew_share * [get_property [get_clocks clk] period])}]
if {$register_skew > $clock_skew_limit} {
  fail [format "registers of clk arrive %.1f ps apart, over the limit of %.1f ps" $register_skew $clock_skew_limit]
}
if {$latest - $register_mean > $macro_clock_offset || $register_mean - $earliest > $macro_clock_offset} {
  fail [format "SRAM clocks arrive %.1f to %.1f ps against the registers' %.1f ps" $earliest $latest $register_mean]
}

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_legal "after repair"

estimate_parasitics -placement
check_macros
check_supplies 0
check_constrained
save_stage 9_cts 1

report_stage cts [split [exec cat $tree_report] "\n"]
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $results_dir/reports/cts.rpt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 -corner ff >> $results_dir/reports/cts.rpt
