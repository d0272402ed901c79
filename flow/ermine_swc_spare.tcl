# Layout settings of revision D (level ermine_swc_spare) and of revision E, which starts from D's
# final database. Sourced after flow/settings.tcl; outline, grid, pins and the rest are the block's.

# Spare cells: the mix by cluster (written by flow/spare_kinds.py from ECO 1's and ECO 2's cells)
set spare_mix [file join [file dirname [file normalize [info script]]] spare_mix.tsv]

# Grid clusters cover the cells of the trial placement that no cluster reaches within 20 um,
# square by square (28 um, so that cells of a square lie within 20 um of their centre unless
# they sit in opposite corners). The final placement moves cells by a few um and the repairs add
# some, so the final layout's report counts the cells beyond 20 um and fails above 25.
set spare_reach 20.0
set spare_trial_reach 20.0
set spare_square 28.0
set spare_reach_limit 25.0

# Unused inputs share a tie cell of the cluster, at most this many to a tie
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_tie_fanout 48

# Spare cells keep one free site at each side for pin access, and stay clear of the macros' keep-outs
# by the room that the SRAM clock gates and the pin channels take
set spare_site_gap 1
set spare_macro_clearance 3.0

# A metal-only change buffers a net that it takes over a slew or capacitance limit with this kind
set spare_buffer_master BUFx2_ASAP7_75t_R
