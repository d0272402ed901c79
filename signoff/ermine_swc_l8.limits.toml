# Ermine-SWC, eight-lane derivative: the specification's limits for the level
# ermine_swc_l8, revision C's function with eight edge lanes and 16 macros in
# its own, smaller L. Everything but the size and the outline is the
# 1.125 GHz block's: clocks, modes, port budgets, uncertainty, layers, IR-drop
# limit, macro power, throughput and round latency.

kind = "block"
kit = "asap7"

# Planned size: eight lanes gave 40,571 cells at the first synthesis's lane
# sweep, about 41,000 with both ECOs; this setting is twice that, since
# synthesis settings alone move the count by half.
cells = 82000

[limits]
ir_drop_pct = 3

[timing]
# Crossings between clk and pclk, and the asynchronous reset inputs
max_delay_ns = 0.888

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Readout
[[timing.port]]
name = ["ro_*"]
modes = ["func"]
input_ns = [0.0, 0.480]

# Decoder read port and round-done
[[timing.port]]
name = ["dec_ren", "dec_raddr*"]
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = ["dec_rdata*", "dec_round_*"]
modes = ["func"]
output_ns = [0.0, 0.350]

# APB, timed against pclk
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 4.0]

# Scan shift at 100 MHz, every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Loads in every mode: the decoder sits in the notch beside its pins
[[timing.port]]
name = ["dec_rdata*", "dec_round_*"]
load_ff = 4.0

# Drivers and loads of every other port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeregfile_128x64 = 2.0 }

# Throughput: one round of 256 edges per lane every 256 cycles
[[goal]]
figure = "bench_round_cycles"
max = 256

# Round latency without contention
[[goal]]
figure = "bench_round_latency_cycles"
max = 270

# Outline of the derivative, fixed before its synthesis: the bounding box of
# an L of the block's shape (1.5:1, less a north-east notch of a third of the
# width by 40% of the height), 241.056 x 160.38 um (38,660.6 um2) with an
# 80.352 x 64.26 um notch, sized for 45% starting utilization on the L from the
# ten-lane areas scaled to eight lanes
[[goal]]
figure = "die_area_um2"
max = 38665
