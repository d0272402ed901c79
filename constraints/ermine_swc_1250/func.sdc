# Functional mode of the 1.25 GHz speed grade (ps, fF): the block's own
# constraints with the core period, and so every one-period bound, at 800 ps
set core_period 800
source [file join [file dirname [info script]] .. func.sdc]
