# Ermine-SWC at 1.25 GHz: the specification's limits for the faster speed grade
# of the block ermine_swc. Its function is revision C's (ECO 1 and ECO 2 in).
# Everything but the core clock's period is the 1.125 GHz block's: the port
# budgets in the same absolute time, since the readout lanes and the decoder
# beside the block do not change, and the same modes, uncertainty, outline,
# layers and IR-drop limit.

kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this ceiling is twice that.
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
# Crossings between clk and pclk, and the asynchronous reset inputs
max_delay_ns = 0.800

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.800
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

# Outline: the 1.125 GHz block's L, whose bounding box is 265.25 x 176.58 um
# less its 88.56 x 70.74 um north-east notch
[[goal]]
figure = "die_area_um2"
max = 46840
