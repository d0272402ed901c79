# Synthesis at the slow corner, with the settings that tools.mk puts in the environment

set top $::env(DESIGN_TOP)
set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Libraries
# The first file sets the units (ps, fF). The macros come last because their views are in ns and pF.
read_liberty {*}$::env(LIBERTY_FILES)
read_lef {*}$::env(LEF_FILES)
flow_source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Registers
# Every register keeps its RTL name and polarity, so that sign-off's RTL comparison can pair them
# and the crossbar's select replicas survive as separate copies.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design and constraints
read_rtl -top $top -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
# A level's SDC sources the block's from constraints/
read_sdc -read_dir $::env(SIGNOFF_HELPER_DIR) -read_dir constraints $::env(SDC_FILE)

# Clock gates instantiated in the RTL stay, also where an enable turns out constant
set_dont_touch [get_cells -hierarchical *u_icg]

# Build for a late derate 5% beyond the constraints' 1.05, as room for what layout loses,
# then report at the constraints' own value
set_timing_derate -late 1.10
synthesize -stages $out_dir/stages
set_timing_derate -late 1.05

# Netlist and the constraints it was built with
write_netlist $out_dir/$top.v
# A level's SDC sources the block's, so the block's mode files come along, each under its own path
file mkdir $out_dir/constraints
set constraint_files [concat $::env(SDC_FILE) [glob -nocomplain constraints/*.sdc constraints/*.tcl \
    [file dirname $::env(SDC_FILE)]/*.tcl]]
foreach file [lsort -unique $constraint_files] {
    set copy [file join $out_dir [string trimleft [file dirname $file] /] [file tail $file]]
    file mkdir [file dirname $copy]
    file copy -force $file $copy
}

# Reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_type.txt
report_checks -path_count 20 -group_path_count 20 > $out_dir/timing_ss.txt
report_checks -path_count 200 -format end > $out_dir/timing_ss_endpoints.txt
report_check_types -violators > $out_dir/electrical.txt

# Summary by kind and threshold voltage
set counts [dict create]
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    switch -glob -- $master {
        DFF* - SDF* { set kind flops }
        DHL* - DLL* { set kind latches }
        ICG* { set kind clock_gates }
        BUF* - HB* { set kind buffers }
        INV* - CKINV* { set kind inverters }
        TIE* { set kind ties }
        fake* { set kind macros }
        default { set kind logic }
    }
    dict incr counts $kind
    dict incr counts cells
    set area [expr {$area + [get_property $cell area]}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
        dict incr counts vt_$vt
    }
}

set summary [open $out_dir/summary.txt w]
foreach key {cells flops latches clock_gates buffers inverters ties logic macros vt_SL vt_L vt_R} {
    set value [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
    puts $summary [format "%-12s %8d" $key $value]
}
set standard_cells [expr {[dict get $counts cells] - ([dict exists $counts macros] ? [dict get $counts macros] : 0)}]
set slvt_cells [expr {[dict exists $counts vt_SL] ? [dict get $counts vt_SL] : 0}]
puts $summary [format "%-12s %8.1f %%" slvt_share [expr {100.0 * $slvt_cells / max(1, $standard_cells)}]]
puts $summary [format "%-12s %8.1f" area_um2 $area]
puts $summary [format "%-12s %8.1f ps" wns [worst_slack -max]]
puts $summary [format "%-12s %8.1f ps" tns [total_negative_slack -max]]
close $summary
