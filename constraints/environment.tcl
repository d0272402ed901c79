# Port drivers, loads and on-chip variation, the same in every mode (ps, fF)

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Loads
# The decoder sits in the notch right beside its pins, so its ports see the smaller load
set_load 4 [get_ports {dec_rdata* dec_round_done dec_round_slot*}]
set_load 10 [get_ports {prdata* pready pslverr scan_out*}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays get twice the margin of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
