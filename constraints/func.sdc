# Functional mode, scan_en low (ps, fF)
source [file join [file dirname [info script]] period.tcl]

# Core clock, $core_ghz GHz
create_clock -name clk -period $core_period [get_ports clk]

# APB clock, asynchronous to clk
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# scan_en is held low in functional operation, so every scan flop takes D and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

set constraints_dir [file dirname [info script]]
source $constraints_dir/environment.tcl
source $constraints_dir/budgets.tcl

# Resets
# rst_n and presetn are asserted asynchronously and only reach the first stage of their reset synchronizer,
# which retimes the release. One core period, the limit for asynchronous inputs, bounds their arrival there.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The synchronizer takes a reset at any time, so these inputs have no hold check
set_false_path -hold -from [get_ports {rst_n presetn}]

# Scan ports
# With scan_en low the chains carry nothing, yet SI pins and the last flop of each chain stay on timed arcs.
# This mode has no budget for these ports, so a bound of one core period keeps their paths in the analysis.
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*]
# Last flop of each chain to its scan output, bounded for the same reason as scan_in
set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out*]

# Scan chains between the clocks
# A lockup latch hands a chain from one clock's registers to the other's. With scan_en low its SI pin
# is deselected, so the path carries nothing here and gets the crossings' bound. The layout adds these
# latches when it stitches the chains, so before that there is nothing to constrain.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
    set_max_delay $core_period -ignore_clock_latency -through $lockup_outputs
    # No hold check on a chain hop that scan_en has deselected
    set_false_path -hold -through $lockup_outputs
}

source $constraints_dir/crossings.tcl
