Ermine-SWC design plan
======================

Ermine-SWC is the soft edge-weight composer beside one decoder of the surface-code decoder controller. Each syndrome
round it takes up to 256 soft measurements from eight readout lanes and turns them into 8-bit edge weights, which the
decoder reads from weight banks at the notch of the block's L-shaped outline. The block is one flat level,
``ermine_swc``, in ASAP7 at 1.125 GHz at the slow corner. What is seen at the ports and registers is specified in
doc/interface.rst; this document gives the structure, the sizes and the margins behind it.

Sizing
------

The edge-lane count ``LANES`` sets the size. Each lane adds a map SRAM, a weight bank, two crossbar gather ports and 256
edges a round. The readout side does not scale. The first synthesis of the full RTL (slow corner, registers kept, before
scan) gave these counts:

====== ======= ===========
LANES  cells   macros
====== ======= ===========
7      36,723  14
8      40,571  16
9      43,508  18
10     47,377  20
====== ======= ===========

A lane costs about 3,550 cells, more than twice the first estimate, because the crossbar's level-1 registers and muxes
grow with the port count. Ten lanes come nearest the planned 50,000 cells, so the block is built with ``LANES = 10``: 20
macros, 2,560 edges a round and a 640-bit read port. The floorplan below is drawn for ten lanes, and its scripts work
for seven to ten.

Units and pipeline
------------------

================== ==================================================================== ==============================
unit               function                                                             size at ten lanes
================== ==================================================================== ==============================
``ro_capture``     input registers of the readout ports, forms ``min(abs(llr), 63)``    8 x 14 flops and the close
``stage_buf``      256 x 6 staging buffer, written by slot, cleared at the swap         1,536 flops, a clock gate a slot
``compose_buf``    256 x 6 copy of the closed round, static while it issues             1,536 flops, gated load
``xbar``           256-to-20 gather in two registered levels, select replicas per tile  about 22,000 cells
``issue_ctrl``     collection, priming, swap, issue counter, round slot, round-done     small
``edge_lane``      map read, priors and tags, boxplus tree, quantizer, packer, bank      about 1,500 cells each
``apb_slave``      APB3 slave on ``pclk``, holding register, request side of crossing   about 550 cells
``csr``            registers, map access, answer side of crossing                       about 680 cells
wrappers           ``map_ram``, ``bank_ram``, ``clock_gate``, ``sync_2ff``,
                   ``reset_sync``
================== ==================================================================== ==============================

One entry moves through these registered stages, counting edges from the close on the pins in cycle 0 (edge ``n``
ends cycle ``n-1``):

========================================================== ===================
stage                                                      edge
========================================================== ===================
input register (``ro_capture``)                            1
staging write of the close-cycle measurements              2
swap into the compose buffer, staging cleared              3
crossbar level 1 (32:1 in each group tile) for entry k      4 + k
crossbar level 2 (8:1 across the tiles), gathered          5 + k
boxplus level 1 (two stages), level 2 (two stages)         6 + k to 9 + k
quantizer                                                  10 + k
packer word register                                       11 + k
bank write                                                 12 + k, last at 267
``dec_round_done`` register                                268
========================================================== ===================

The round latency is therefore 268 cycles against the limit of 270, with 2 spare. The swap comes one edge after the
staging write so that the close-cycle measurements are in the round, and a write wins over the clear on the same slot
because a write at the swap edge comes from the cycle after the close.

The select path must hold entry 0 in the replicas at the swap, so the map read, the map register and the replica
register form a three-stage prefetch that runs three entries ahead of issue. After entry 255 it holds entries 0 to 2 of
the next round, and a swap in the last issue cycle lets back-to-back rounds follow with no gap. Priming fills the same
three stages after reset or a map access. The scale and the bank slot travel with each entry, since the last entries of
round r are still in the pipeline for nine cycles after round r+1 swaps.

Timing budget
~~~~~~~~~~~~~

The period is 888 ps (1.126 GHz, so that 1.125 GHz holds). Setup uncertainty takes 25 ps and the 5% late derate about
40 ps of a full path; a flop's clock-to-output and setup take about 80 ps at the slow corner. That leaves about 740 ps of
logic and wire a stage. The stages were cut to fit:

- Crossbar level 1 is a 32:1 mux of 6 bits behind a local replica of its select, about 550 ps at synthesis.
- Level 2 is an 8:1 mux across the tiles, most of its budget being wire from the tiles to the column's east side.
- Boxplus takes two stages a level. The first stage only forms the sum and the signed difference of its inputs, which
  leaves the 80 ps that the first ECO needs after the gathered register.
- The quantizer stage is a shift and keeps over 200 ps for the second ECO's rounding and saturation.
- The map SRAM's output (218 ps clock-to-output in its typical-only view, derated by 10%) goes straight into the map
  register in the macro's pin channel.

Port budgets leave 888 - 480 - 25 = 383 ps from a readout pin to its input register, 888 - 320 - 25 = 543 ps for the
decoder address, and 888 - 350 - 25 = 513 ps from a read-data register to its pin. Every port is registered next to its
pin, so these paths are short wires and a flop.

Clocks, resets and modes
------------------------

================ ======== ================================================ ==============
clock            port     functional mode                                  shift mode
================ ======== ================================================ ==============
``clk``          ``clk``  0.888 ns                                         10 ns
``pclk``         ``pclk`` 10 ns, asynchronous to ``clk``                   10 ns, in phase
================ ======== ================================================ ==============

Modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1). Uncertainty is 25 ps for setup and 8 ps for hold in
every mode, with 5% OCV on cells and nets and 10% on the SRAMs, whose only timing view is typical. Setup is timed at SS,
hold at SS and FF.

Only the four-phase handshake between ``apb_slave`` and ``csr`` and the core reset state cross between the clocks. The
request, the acknowledge and the core reset state each enter a two-flop synchronizer, and the payload and the answer are
held while their strobe is up. Each crossing and each reset input is bounded by a ``set_max_delay`` of one core period.

Resets are synchronous to their own clock in both edges. ``reset_sync`` is a plain two-flop synchronizer, so the reset
of every other flop changes only on a clock edge and is timed as an ordinary one-cycle path, and no flop needs a reset
pin (ASAP7's scan flops have none). The minimum reset length of 60 ns follows from what it must clear: two ``clk`` and
two ``pclk`` edges for the synchronizers, two more ``pclk`` edges for the core reset state to reach the APB side and end a
waiting transfer, and a request in flight, which the core finishes within about ten ``clk`` cycles.

Memories
--------

============================= ============= ===== ================= ====================================
macro                         use           count size (um)         view
============================= ============= ===== ================= ====================================
``fakeram_256x64`` (1RW)      edge map      10    16.72 x 42.0      typical only, 218 ps clock-to-output
``fakeregfile_128x64`` (1R1W) weight bank   10    8.36 x 33.6       typical only
============================= ============= ===== ================= ====================================

Both sit behind ``map_ram`` and ``bank_ram``, with behavioral models of our own in models/. Timing and power of the
macros, and every figure that depends on them, are estimates. A bank holds four rounds at word address
``{round_slot[1:0], edge[7:3]}``.

Every macro clock pin is gated by its use: a map by issue or an APB map access, a bank's write clock by the packer's
write strobe and its read clock by the registered ``dec_ren``. An idle macro draws no clock power.

Floorplan
---------

The outline is an L, a 1.5:1 bounding box less its north-east corner (a third of the width, 40% of the height), which
goes to the decoder. It is derived by the floorplan script from the synthesized area and the area that scan adds, at a
starting utilization of 45% measured on the L:

============================== ======================
die bounding box               265.25 x 176.58 um
notch                          88.56 x 70.74 um
die area of the L              40,573 um2
core area of the L             39,623 um2
standard cells (synthesis)     7,084 um2
scan additions                 809 um2 (10,557 flops)
macros                         9,831 um2
utilization on the L           44.7%
============================== ======================

- A west column of the upper arm is kept free of macros for readout capture, staging, the compose buffer and the
  crossbar, about 45% of the standard-cell area. Its width (40.7 um) is derived from that area at a local density of 0.5,
  because with ten lanes the upper arm must hold five maps. The placer is not fenced to it: the crossbar's cells spread
  from the column east into the band between the two map rows, to about 150 um from the west edge, as the README's
  floorplan picture shows.
- Maps 0 to 4 stand in a row along the north edge of the upper arm and maps 5 to 9 along the south edge, east of the
  column, with their pins facing west and each map's output register in its pin channel. The north row ends 20 um short of
  the notch's vertical inner edge.
- The lane datapaths sit east of the crossbar, between the east end of the map rows and the banks.
- All ten banks stand under the notch's horizontal inner edge in two rows of five, pins facing west toward the lanes,
  with an 8 um strip of read-data registers between the upper row and the notch.
- ``apb_slave`` and ``csr`` sit in the south-west near the APB pins.

Macros are placed in R0 or MX only, so their M4 pins stay horizontal. Keep-outs are 2 um around each macro, and the pin
sides have channels of at least 4 um. The floorplan script checks that the macros, keep-outs and channels fit before
anything is placed. The inner corner pinches the path from the crossbar to the banks, so global-routing overflow there is
judged first.

Placement regions for the eight crossbar tiles down the west column were tried at eight lanes. They put 15 to 21% of the
die over routing capacity and doubled the wirelength, so the tiles are left to the placer, which keeps each tile's
staging, compose and level-1 cells together around level 2.

Pins
~~~~

=================== ====================================================================== =====
edge                ports                                                                  count
=================== ====================================================================== =====
west                ``ro_valid``, ``ro_llr``, ``ro_index`` by readout lane, ``ro_close``   113
notch, vertical     ``dec_ren``, ``dec_raddr``, ``dec_rdata`` of the lanes beside it       see
notch, horizontal   ``dec_round_done``, ``dec_round_slot``, ``dec_rdata`` of the others    doc/
south               APB (west part), scan, ``clk`` and ``rst_n`` (middle)                  114
=================== ====================================================================== =====

The decoder port has 651 pins on 159 um of notch edge, at a pitch of about 0.22 um on M5 and M6. The pin order agreed
for the decoder is listed in doc/integration.rst.

Power, clock and scan
---------------------

Signals route on M1 to M7; M8 and M9 carry power. The grid has M1 and M2 followpins, M5 straps that also cross the
macros' M4 supply pins, and an M8/M9 mesh whose M9 straps are the block's supply pins, joined by via stacks. The notch has
no grid. Static IR drop is held to 3% per rail with 3 mW for each map and 2 mW for each bank, which sign-off adds to the
power that the macros' placeholder views state, so the analysis is conservative. The block is flat, so the whole 3% is
its own; a chip-level grid above it must be budgeted separately.

The ``clk`` tree is built from the middle of the L with the macros on the register tree, and the ``pclk`` tree stays in
the south-west. Scan has 12 chains of about 880 flops, stitched by location after the first global placement. In shift
both clocks run at 10 ns in phase, and the one chain that passes from ``pclk`` registers to ``clk`` registers gets a
lockup latch. SLVT stays at or below 28% of cells.

ECO readiness
-------------

The first ECO clamps each gathered magnitude at 48 between the gathered register and boxplus level 1, so that stage keeps
at least 80 ps of setup slack at SS. The second makes the quantizer round half up, saturate at 255 and set a sticky
per-lane flag read through the reserved ``SATURATION`` register, so the quantizer stage keeps at least 200 ps and ten
flops (one a lane) can join existing clock leaves and chains. On the signed-off layout the stage behind the gathered
registers has 202.5 ps of setup slack and the quantizer stage 402.3 ps (flow's final report, commit 0f2125f).
Revision A places no spare cells: the ECO stages add their cells into the free rows near those registers, which the
45% starting utilization leaves. Each ECO adds or moves at most 1% of instances, with the clock tree, macros and pins
frozen.

RTL freeze
----------

The RTL is frozen at commit 8232a91, the ten-lane build that the base revision signs off with. No report of the
layout or sign-off runs asked for an RTL change before the freeze; the long paths were cut at synthesis, and placement
met timing with margin. After it, an RTL change
needs a reason from a report, a review or a failing test, and the ECOs change the design only as patches in eco/ on a
copy.

Speed grade at 1.25 GHz
-----------------------

Level ``ermine_swc_1250`` is revision C's function (the RTL and bench with the patches of both ECOs) implemented afresh
at a core period of 0.800 ns at SS, 0.63 V and 100 C, beside the 1.125 GHz block and in its own folder. Everything but
the core period is the 1.125 GHz block's: modes, port budgets in absolute time, uncertainty, OCV, ``pclk`` and scan shift
at 10 ns on 12 chains, outline, pins and pin order, layers, grid, SLVT share, IR drop, round latency and throughput. The
period is a variable of the constraints (``core_period`` in constraints/period.tcl, 888 ps unless a level sets it); the
grade's mode SDCs in constraints/ermine_swc_1250/ set 800 ps and source the block's, and its layout settings
(flow/ermine_swc_1250.tcl) add nothing to the block's. Synthesis, placement, clock tree and routing of the grade read
800 ps, and its design description sets ``clk`` to 0.800 ns for the bench, the throughput and latency figures and the
power workload.

What the shorter period takes, derived as in the timing budget above:

=============================================== ==================== ====================
figure                                          1.125 GHz (888 ps)   1.25 GHz (800 ps)
=============================================== ==================== ====================
logic and wire a stage (period less 25 ps of    about 740 ps         about 660 ps
uncertainty, 5% derate and 80 ps of flop)
readout input to its register (480 ps budget)   383 ps               295 ps
decoder address and read enable (320 ps)        543 ps               455 ps
read-data register to pin (350 ps)              513 ps               425 ps
one-period bounds (resets, scan ports,          888 ps               800 ps
lockup latches, clock crossings)
clock-tree skew limit (5% of the period)        44 ps                40 ps
round every 256 cycles                          227.3 ns             204.8 ns
round latency of 268 cycles                     238.0 ns             214.4 ns
=============================================== ==================== ====================

Every stage loses 88 ps. Revision C's worst paths at 1.125 GHz show which stages that breaks: the gathered register to
boxplus, where the first ECO's limit took 155 ps of 208, had 52.7 ps. Timed at 800 ps on C's own layout (``make
grade_baseline``), that stage misses by 35.3 ps (TNS -127.7 ps), and the quantizer, the packer to the banks and the
readout inputs keep 37 to 81 ps, so the grade is synthesized anew at the period, not changed by ECO. Hold, the shift mode and the APB side do not depend on the core period. The
latency stays 268 cycles, since the locked bench checks the round-done pulse and the saturation spans to the cycle: a
stage that needs time gets it by moving logic between existing stages, never by a new one. The levers, in order, are
synthesis at the period, timing-driven placement, sizing and buffering, LVT and then SLVT cells within the 28% share,
and then such RTL moves; the magnitude limit, for one, could sit at the gathered register's input in crossbar level 2.

Dynamic power grows with the clock, about 11% for the same activity a cycle; leakage and the area do not need to.

The grade closed with the first two levers: synthesis at 800 ps and the block's timing-driven placement and repair.
Its sign-off run has 67.7 ps of setup slack at SS and 10.3 ps of hold at FF, with 0.33% of its cells SLVT; no RTL move
was needed, so its RTL is revision C's. The margins by stage, the runs and the cost against revision C are in the
record of the grade's closure (runs/speed_grade.rst).

Eight-lane derivative
---------------------

Level ``ermine_swc_l8`` is the block at the specification's planned size: revision C's function with ``LANES = 8``,
so 8 map SRAMs (``fakeram_256x64``), 8 weight banks (``fakeregfile_128x64``), a 256-to-16 gather crossbar and 2,048
edges a round for a decoder that reads 512 bits a cycle. The top stays ``ermine_swc``, since the locked bench
instantiates it without parameters, so the level's patch (levels/ermine_swc_l8/lanes.patch, after both ECO patches)
sets the RTL default to 8, its design description sets the bench's ``ERMINE_LANES`` to 8, and its make variables
(flow/derivative.mk) carry ``LANES=8`` into synthesis, layout, equivalence, own checks and hand-off views. The
pipeline does not depend on the lane count, so the latency stays 268 cycles. Clocks, modes, port budgets, uncertainty,
OCV, scan, layers, grid, SLVT share and IR drop limit are the 1.125 GHz block's. The level builds in
build/ermine_swc_l8/ with the block's stage scripts and its own settings (flow/ermine_swc_l8.tcl).

The outline is an L of the block's shape, fixed before synthesis and sized from the ten-lane areas scaled to eight
lanes. Widths and x lie on 0.432 um steps and heights and y on 0.54 um (two rows), as the floorplan script requires:

================================= ====================== ======================
figure                            ten-lane block         derivative
================================= ====================== ======================
bounding box                      265.248 x 176.58 um    241.056 x 160.38 um
notch (a third by 40%)            88.56 x 70.74 um       80.352 x 64.26 um
notch corner                      (176.688, 105.84) um   (160.704, 96.12) um
die, bounding box (goal)          46,837.5 um2 (46,840)  38,660.6 um2 (38,665)
core of the L (1.08 um margin)    39,623.1 um2           32,634.7 um2
estimate: cells, scan, macros                            6,100, 700, 7,865 um2
start on the L, estimate                                 44.9%
start on the L, measured          44.7%                  44.5% (5,963.5 + 703.1 + 7,865.1 um2)
================================= ====================== ======================

The measured start comes from the derivative's synthesis (40,762 cells) and the scan flops that replace its 9,171
registers, as the floorplan stage reports it.

Floorplan. The scripts place by query, with no position written for the level. Maps 0 to 3 stand in the north row and 4
to 7 in the south row, pins facing west, east of a crossbar column of 37.92 um (3,000 um2 of crossbar at a density of
0.5 over the core's height). The north row ends 29.74 um short of the notch's vertical inner edge. The eight banks stand
in two rows of four under the notch's horizontal inner edge, from x = 184.54 um, with the 8 um read-data strip between
them and the notch. The band between the map rows is 70.22 um high (86.42 um in the block), and the crossbar has 16
ports against 20, so congestion scales with it.

Pins. Readout (113) is on the west edge as in the block, at a lane pitch of 19.78 um. The decoder port has 523 pins
(``dec_rdata`` 512, ``dec_raddr`` 7, ``dec_ren``, ``dec_round_done`` and ``dec_round_slot`` 2): 264 on the vertical
inner edge (M6) and 259 on the horizontal one (M5), at a pitch of about 0.22 um, reaching the edge of the L. APB and
scan are in the south-west. The middle of the south edge (120.53 um) lies under south map 7, so the pin script moves
``clk`` and ``rst_n`` to the nearest stretch of edge clear of every macro's keep-out and pin channel, 131.4 and 132.4
um, just east of map 7. There the port buffer and the reset synchronizer sit in open rows rather than among the map's
pin wires and hold buffers, and the trunk to the root of the tree in the middle of the L rises through open rows beside
the bank block. The order on each edge follows the block's rule and is listed in doc/integration.rst.

Grid, tree, scan and fill are the block's scripts. At the block's M8 offset a VSS strap ran 0.95 um under the notch's
horizontal inner edge and broke M8 spacing to the notch's obstruction, so the derivative sets its M8 straps half a pitch
up (offset 4.7 um) and the nearest lies 2.5 um under the edge. Scan has 12 chains of 764 or 765 flops.

Margins at sign-off (runs/derivative.rst): 132.3 ps of setup at SS and 10.1 ps of hold at FF in the functional mode,
0.93% of cells SLVT, 32.7 ps of ``clk`` skew at SS against the tree's 44 ps, and 2.22% of static IR drop. The
derivative's stages keep more slack than revision C's, because its magnitude limit and rounding are synthesized in
place, not added by ECO to a routed layout.

Spare cells and the metal-only revision
---------------------------------------

Revisions A to C place no spare cells, so a change of function after their tape-out needs every mask again. Revision D
(level ``ermine_swc_spare``) is the production base that a late change needs: revision B's function, ten lanes at
1.125 GHz, synthesized afresh at 0.888 ns with ECO 1's limit in its stage, and laid out by the block's scripts with spare
cells. Revision E (level ``ermine_swc_spare_eco2``) ships ECO 2 on D's base masks: the same change as revision C, made
in metal and vias only. Both keep the block's cell name, outline, pins, pin order, modes and limits, and replace B and
C on a chip (doc/integration.rst). D builds in build/ermine_swc_spare/ (flow/spare.mk), E in build/ermine_swc_spare_eco2/.

Spare mix. The kinds, drive strengths and threshold voltages are the ones that the two ECO stages placed, read from
their netlist changes (revision B's final netlist against A's, C's against B's) by flow/spare_kinds.py into
flow/spare_mix.tsv. ECO 1 placed, per gather port, one NOR2x2 and four OR2x2 in LVT. ECO 2 placed, per lane, 35 gates
(6 INVx1, 3 AND4x1, OR3x1, OA21x2, NOR3x1, 6 XOR2x1, 6 AND2x2, 8 OR2x2, 3 NOR2x1) and the flag's scan flop, and in the
register block 40 cells, among them the LVT NAND3x2 that drives the ten-load clear and ten LVT NOR2x2. Each cluster
holds one and a half times its group's need of each kind, rounded up:

=================== ===================================================================== =======
cluster             contents                                                              cells
=================== ===================================================================== =======
lane (10)           9 INV, 5 AND4, 2 OR3, 2 OA21, 2 NOR3, 9 XOR2, 9 AND2, 12 OR2, 5 NOR2,   59
                    2 SDFHx1, 2 BUFx2
gather (10)         3 NOR2x2 LVT, 12 OR2x2 LVT, 1 BUFx2                                   16
register block (1)  3 INV, 17 NOR2x1, 15 NOR2x2 LVT, 3 NOR3, 3 AND2, 17 OR2, 2 NAND3x1,       66
                    2 NAND3x2 LVT, 2 BUFx8 LVT, 2 BUFx2
grid                one of each of the 14 kinds, and a BUFx2                              15
=================== ===================================================================== =======

A lane cluster therefore takes ECO 2's lane logic with 20 gates and a flop to spare besides its buffers, which covers
the reset of a spare flop: a spare flop has no reset pin, as the design's registers have none, so a reset is a spare
NOR2 in front of D fed from the nearest buffered copy of the core reset synchronizer's output, as ECO 2's flag has it. The strong LVT
buffers serve a fan-out like the clear's ten loads. Unused inputs share the cluster's tie cells (``TIELOx1``, at most 48
inputs a tie) and outputs stay open.

Where the clusters stand. A trial of the placement stage without spares (in its own folder) shows where the logic
lands, and the spare stage (flow/spares.tcl), after the scan swap and before global placement, fixes each cluster on the
free sites nearest the centre of its group: a lane's quantizer stage (its merge result and weight registers, which feed
and load the quantizer logic that ECO 2 changes), a lane's two gathered registers, and the register block's sequencer
and read answer registers, where its decode sits. Grid clusters then cover the trial's cells that no cluster reaches
within 20 um, square by square (28 um). Spare flops are ``SDFHx1``, the cell that the scan swap gives the registers, on
``clk`` and ``scan_en`` from the start, so the clock tree balances them and the stitch puts them into the 12 chains by
location. Spare gates, ties and tie nets are held against repair, which would give every tied input a tie of its own.

The final placement orders the ten quantizer stages in their column a little differently from the trial, so a lane's
logic may sit nearest another lane's cluster. All ten lie in the same column east of the crossbar, and the metal-only
stage takes a lane's spares from the nearest cluster that holds every kind it needs.

Metal-only change. The stage (flow/metal_eco.tcl) runs ECO 2's own change script (eco/eco2/change.tcl) on D's final
database, with its cell procedures mapping each cell onto a spare of the same kind: a lane's cells come from one lane
cluster and the register block's from its cluster, each unit from the nearest cluster that covers it; within it, a
cell that the change places beside an instance takes the spare nearest that instance, and the rest follow their loads,
nearest first. A spare's inputs leave the tie for the change's nets, a spare flop's output net takes the change's
loads, and the wires of every changed net, the ties' included, are routed again. No instance is added, moved, resized or
removed, fill and ties included, and the stage fails otherwise. Timing must hold with the spares as placed, and the
stage fails on negative setup at SS or hold at FF. A changed net over a slew or capacitance limit gets the free spare
buffer nearest its driver for the change's loads: in E one write data bit, whose new branch to the register block's
cluster runs about 90 um from an x1 flop output. Hold at FF needs no spare buffer.
