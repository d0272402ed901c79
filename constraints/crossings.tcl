# Register crossings between clk and pclk
# Each launching register holds still while the four-phase handshake is up, and the far side samples it
# only after a two-flop synchronizer. In shift mode these paths end on D pins that scan_en deselects.

set request_registers [get_pins {u_apb_slave.xfer_req*/CLK u_apb_slave.xfer_write*/CLK u_apb_slave.xfer_addr*/CLK u_apb_slave.xfer_wdata*/CLK}]
set answer_registers [get_pins {u_csr.xfer_ack*/CLK u_csr.xfer_rdata*/CLK u_csr.xfer_err*/CLK}]
set core_reset_register [get_pins {u_core_reset.u_sync.q*/CLK}]

# APB request into the core
# xfer_req enters csr's synchronizer, and the payload stays put until csr has seen it.
# One core period keeps the payload ahead of the two synchronizer stages.
set_max_delay $core_period -ignore_clock_latency -from $request_registers -to [get_clocks clk]
# The payload is stable whenever csr samples it, so hold is not checked across the clocks
set_false_path -hold -from $request_registers -to [get_clocks clk]

# Core answer to the APB side
# xfer_ack enters apb_slave's synchronizer, and xfer_rdata and xfer_err stay put while it is up.
# One core period keeps the answer ahead of the two synchronizer stages.
set_max_delay $core_period -ignore_clock_latency -from $answer_registers -to [get_clocks pclk]
# The answer is stable whenever apb_slave samples it, so hold is not checked across the clocks
set_false_path -hold -from $answer_registers -to [get_clocks pclk]

# Core reset state into the APB side
# It only enters apb_slave's two-flop synchronizer, bounded like the other crossings
set_max_delay $core_period -ignore_clock_latency -from $core_reset_register -to [get_clocks pclk]
# A synchronizer takes its input at any time, so hold is not checked across the clocks
set_false_path -hold -from $core_reset_register -to [get_clocks pclk]
