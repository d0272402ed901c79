# Functional mode with scan_en left free, for the layout stages (ps, fF)
source [file join [file dirname [info script]] period.tcl]

# Core clock, $core_ghz GHz
create_clock -name clk -period $core_period [get_ports clk]

# APB clock, asynchronous to clk
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# No case analysis on scan_en here. Repair then also sees the shift paths into SI and SE pins
# and fixes their hold, which the shift mode checks at sign-off.

set constraints_dir [file dirname [info script]]
source $constraints_dir/environment.tcl
source $constraints_dir/budgets.tcl

# Resets and scan ports
# Functional mode gives these ports no budget. Here they carry their clock's edge, so that check_setup
# finds no unconstrained endpoint and repair fixes hold on them as the shift mode requires.
set_input_delay {*}$core_clock 0 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$apb_clock 0 [get_ports presetn]
set_output_delay {*}$core_clock 0 [get_ports scan_out*]

# Reset inputs reach only their synchronizer, and scan_en and scan_in can also reach pclk registers.
# One core period bounds all of them in either clock, which is tighter than the 4 ns shift budget.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn scan_en scan_in*}]
# Last flop of each chain to its scan output, bounded like the scan inputs
set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out*]

# Scan chains between the clocks
# A lockup latch hands a chain from one clock's registers to the other's. The clocks only run in phase
# in shift mode, so here the hop gets the crossings' bound. The layout adds these latches when it
# stitches the chains, so before that there is nothing to constrain.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
    set_max_delay $core_period -ignore_clock_latency -through $lockup_outputs
    # The latch opens half a cycle after the edge that launches into it, which is the hop's hold margin
    set_false_path -hold -through $lockup_outputs
}

source $constraints_dir/crossings.tcl
