# Modes of revisions A, B and C at 1.125 GHz: the block's own constraints, with the core period
# at 888 ps

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
