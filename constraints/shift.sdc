# Scan shift mode, scan_en high (ps, fF)
source [file join [file dirname [info script]] period.tcl]

# Both clocks at the 100 MHz shift rate, in phase
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# scan_en is held high while shifting, so every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

set constraints_dir [file dirname [info script]]
source $constraints_dir/environment.tcl

# Port budgets
# The tester drives and samples every port 4 ns from the clock edge. APB ports and presetn count against pclk.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

set core_inputs [get_ports {rst_n ro_* dec_ren dec_raddr* scan_in*}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs

set core_outputs [get_ports {dec_rdata* dec_round_done dec_round_slot* scan_out*}]
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

set apb_inputs [get_ports {presetn psel penable pwrite paddr* pwdata*}]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs

set apb_outputs [get_ports {prdata* pready pslverr}]
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

source $constraints_dir/crossings.tcl
