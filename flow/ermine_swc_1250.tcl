# Layout settings of the 1.25 GHz speed grade (level ermine_swc_1250), sourced after
# flow/settings.tcl. The core period comes from the grade's constraints
# (constraints/ermine_swc_1250/); only what differs from the 1.125 GHz block is set here.
