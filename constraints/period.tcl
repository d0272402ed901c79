# Core clock period (ps), which every one-period bound of the modes and the crossings follows:
# the asynchronous inputs, the scan ports, the lockup latches and the clk-pclk crossings.
# It is the 1.125 GHz block's 888 ps unless the level's own mode SDC has set core_period before
# it sources the block's (the 1.25 GHz speed grade, constraints/ermine_swc_1250/).
if {![info exists core_period]} {
    set core_period 888
}
# The core clock's frequency in GHz, for the comments of the SDC views
set core_ghz [format %.3f [expr {1000.0 / $core_period}]]
