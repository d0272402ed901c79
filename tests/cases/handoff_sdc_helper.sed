# Functional SDC view that still sources the clock arrival helper
1a source /opt/signoff/sdc.tcl
