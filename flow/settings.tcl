# Layout settings of ermine_swc, by stage of the flow

# Design and run
set design ermine_swc
set results_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/ermine_swc"}]
set netlist_file [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "$results_dir/synth/ermine_swc.v"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/flow.sdc"}]
# The level's mode constraints (func.sdc, shift.sdc): the block's own unless a level names its folder
set mode_sdc_dir [expr {[info exists ::env(MODE_SDC_DIR)] ? $::env(MODE_SDC_DIR) : "constraints"}]
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x64 fakeregfile_128x64}
set macro_lefs [lmap m $macro_masters {string cat $platform_dir/lef/$m.lef}]
set macro_libs [lmap m $macro_masters {string cat $platform_dir/lib/NLDM/$m.lib}]
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# Slow corner (SS, 0.63 V, 100 C) in every Vt that synthesis may pick
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}

# Fast corner (FF) for hold, in the same Vts
set fast_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_FF_nldm_211120.lib.gz INVBUF_%s_FF_nldm_220122.lib.gz OA_%s_FF_nldm_211120.lib.gz
                 SEQ_%s_FF_nldm_220123.lib SIMPLE_%s_FF_nldm_211120.lib.gz} {
    lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
set rcx_rules $platform_dir/rcx_patterns.rules

# Cells the layout adds
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# Floorplan: outline, fixed at RTL freeze. The bounding box is 1.5:1 and the
# north-east notch a third of the width by 40% of the height, sized so that the
# frozen netlist started at 45% utilization. Chip planning relies on these
# numbers, so a new synthesis changes the utilization, never the outline.
set die_width 265.248
set die_height 176.58
set notch_x 176.688
set notch_y 105.84
set core_margin 1.08

# Floorplan: crossbar column. The crossbar's cells are about 45% of the
# standard-cell area. Its 256 inputs fan out to every gather port, so the
# column is sized for a local density of 0.5, below the placer's target,
# to leave its wires room.
set crossbar_area_share 0.45
set crossbar_density 0.5

# Macros
set macro_halo 2.0
set pin_channel 4.0
set bank_register_strip 8.0
set macro_orientations {R0 MY MX R180}
set pin_access_gap 0.05
set pin_access_depth 0.15

# Pins
set west_pin_layer M4
set south_pin_layer M5
set notch_vertical_pin_layer M6
set notch_horizontal_pin_layer M5
set pin_corner_clearance 3.0
set notch_pin_setback 0.1

# Power grid
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_spacing 0.072
set strap_m5_pitch 4.32
set strap_m5_offset 1.0
set mesh_width 1.6
set mesh_spacing 1.6
set mesh_pitch 10.8
set mesh_offset 2.0
set mesh_cut_pitch 0.114
set mesh_m8_width 0.576
set mesh_m8_spacing 0.576
set mesh_m8_pitch 5.4
set mesh_m8_offset $mesh_offset

# Routing: signals on M1 to M7, M8 and M9 carry power only
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# Scan
set scan_chain_count 12
set scan_band_height 10.0
set lockup_master DLLx1_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_enable_leaf_buffer BUFx4_ASAP7_75t_R
set scan_enable_trunk_buffer BUFx8_ASAP7_75t_R
set scan_enable_leaf_fanout 32
set scan_enable_trunk_fanout 16
set sync_first_stage_pattern {*.meta*}

# Placement. A level with spare cells starts it from their stage's database.
set place_start [expr {[info exists ::env(PLACE_START)] ? $::env(PLACE_START) : "5_scan_swap"}]
set port_buffer BUFx3_ASAP7_75t_R
set place_density 0.62
set slew_margin 10
set cap_margin 10

# Clock tree. Its buffers are LVT, which shortens the insertion delay and
# with it the share of the clock paths that on-chip variation reaches.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5

# Register skew is held to 5% of the core period (44 ps at 888 ps), the
# spread that sign-off allows port registers around the mean arrival; the
# clock-tree stage takes the period from the constraints. SRAM clock pins,
# each behind its own gate, may lie a little further from that mean.
set clock_skew_share 0.05
set macro_clock_offset 50

# Repair after the tree and at global route (ps). Sign-off read the hold
# slack of the readout inputs at FF about 6 ps below the flow's own
# figure, so hold keeps more in hand than setup.
set setup_margin 10
set hold_margin 20

# Routing: detailed routing starts only above this setup WNS (ps)
set route_gate_wns -20

# Fillers in every Vt, since each must match the implant of its row
set filler_masters {}
foreach vt {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# A level's own settings (LEVEL_SETTINGS, such as flow/ermine_swc_1250.tcl for
# the 1.25 GHz speed grade) come last and change only what they name
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  # Relative to the repository, so that sessions in other folders find it
  source [file join [file dirname [file normalize [info script]]] .. $::env(LEVEL_SETTINGS)]
}
