# Functional port budgets, against the mean clock arrival at the registers (ps)

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Readout
set readout_inputs [get_ports ro_*]
set_input_delay {*}$core_clock -max 480 $readout_inputs
set_input_delay {*}$core_clock -min 0 $readout_inputs

# Decoder read port
set decoder_inputs [get_ports {dec_ren dec_raddr*}]
set_input_delay {*}$core_clock -max 320 $decoder_inputs
set_input_delay {*}$core_clock -min 0 $decoder_inputs

set decoder_outputs [get_ports {dec_rdata* dec_round_done dec_round_slot*}]
set_output_delay {*}$core_clock -max 350 $decoder_outputs
set_output_delay {*}$core_clock -min 0 $decoder_outputs

# APB
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs

set apb_outputs [get_ports {prdata* pready pslverr}]
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs
