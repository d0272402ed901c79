# Layout settings of the eight-lane derivative (level ermine_swc_l8), sourced after
# flow/settings.tcl. Only what differs from the ten-lane block is set here.

# Outline, fixed before the derivative's synthesis: an L of the block's shape
# (1.5:1 bounding box less a north-east notch of a third of the width by 40% of
# the height), 558 by 297 steps of 0.432 and 0.54 um, 38,660.6 um2 of die with
# an 80.352 x 64.26 um notch, sized so that the ten-lane areas scaled to eight
# lanes start at about 45% on the L. A new synthesis changes the utilization,
# never the outline.
set die_width 241.056
set die_height 160.38
set notch_x 160.704
set notch_y 96.12

# Power grid. At the block's offset a VSS strap on M8 runs along the notch's
# horizontal inner edge, 0.95 um below it, and breaks M8 spacing to the
# notch's obstruction. Half a pitch up, the nearest strap under the edge is
# 2.5 um away.
set mesh_m8_offset 4.7
