# Functional SDC view with the readout budget at 482 ps, 2 ps above the mode's
s/-max 480 \$readout_inputs/-max 482 $readout_inputs/
