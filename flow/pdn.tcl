# Power grid: M1/M2 rails, M5 straps over cells and macros, M8/M9 mesh

source [file join [file dirname [info script]] common.tcl]

open_stage $results_dir/3_pins.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_m8_width -spacing $mesh_m8_spacing \
  -pitch $mesh_m8_pitch -offset $mesh_m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The stacked vias from M5 to M8 pass V6, whose default arrays break the
# deck's cut spacing, and the M8 to M9 arrays break it too: both get a
# wider cut pitch. The stack's M6 pad is as tall as the M8 strap is wide, and
# M6 allows at most 0.64 um across its direction, so the M8 straps are
# narrower than M9's and twice as many.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch [list $mesh_cut_pitch $mesh_cut_pitch]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $mesh_cut_pitch $mesh_cut_pitch]

# Macros: the core's M5 straps run on over them and drop onto their M4
# supply rails. A halo on this grid would stop the straps short of the
# rails beside the macros' keep-outs.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -orient $macro_orientations -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Nothing of the grid may reach into the notch
set outline [l_outline]
set faults 0
foreach net {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[in_notch $outline [to_microns [$box xMax]] [to_microns [$box yMax]]]} {
        incr faults
      }
    }
  }
}
if {$faults > 0} {
  fail "$faults grid shape(s) inside the notch"
}

check_supplies
save_stage 4_pdn 1
