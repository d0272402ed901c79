First routed layouts at ten lanes
=================================

Floorplan
---------

With ten lanes the fit check stopped: the north map row ran 7 um past the notch's vertical inner edge. The crossbar
column is now derived from its own area (3,551 um2 at a local density of 0.5 over the core height, 40.7 um) instead of
0.26 W, and five maps fit in each row with 20.2 um to spare. The die is 265.25 x 176.58 um with a 88.56 x 70.74 um notch,
at 44.7% utilization on the L at the start.

First route
-----------

The first run to GDS met setup at +77.0 ps and hold at +11.4 ps (SS) and +8.2 ps (FF) with no router violations. The
sign-off subset (slack, electrical, clocks) then showed three faults:

- ``electrical: port_buffers``: twelve inputs, among them ``dec_ren``, ``psel`` and ``ro_valid``, drove gates straight
  from the pin. The detailed-placement stage now buffers every input port.
- Clock slew at the SRAM clock gates reached 121 ps and register skew 47 ps. The placer had put the gates up to 45 um
  from their macros, and the tree builder moved one 60 um away. The gates are now placed beside their macro pins and held
  during the tree build.
- Disconnecting the SRAM clock pins during the tree build, as first planned, turned their clock gates into plain leaves:
  the SRAMs were clocked about 220 ps after the registers, and hold repair stopped at -151 ps at FF after 5,325 buffers.
  The pins stay connected, and the clock-tree stage fails if the SRAM pins drift more than 50 ps from the register mean.

Sign-off read FF hold on the readout inputs about 6 ps below the flow's figure, so the hold margin of repair is 20 ps.

Result
------

======================== ============= =============
figure                   first route   gates held
======================== ============= =============
setup WNS at SS          +77.0 ps      +116.6 ps
hold WNS at SS / FF      +11.4 / +8.2  +46.0 / +15.4
register skew (clk)      47 ps         20 ps
clock slew, worst        121 ps        33.6 ps
router violations        0             0
cells with taps          55,995        57,365
utilization on the L     47.4%         47.7%
======================== ============= =============

Sign-off's slack, electrical and clocks checks pass on the second layout (setup +123.2 ps, hold +44.0 ps at SS and
+13.5 ps at FF, port skew 11.6 ps, clock slew 33.6 ps). The extra 20 ps of hold margin cost about 1,300 hold buffers,
most on scan paths. Not checked in these runs: antennas (the kit's technology LEF has no antenna rules, so the check has
nothing to judge), DRC, LVS, IR drop and power.
