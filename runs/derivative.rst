Closure of the eight-lane derivative
====================================

The derivative (level ``ermine_swc_l8``) is revision C's function with ``LANES = 8``: 8 map SRAMs, 8 weight banks, a
256-to-16 gather crossbar and a 512-bit read port, laid out in its own L of 241.056 x 160.38 um with the notch corner
at (160.704, 96.12) um (doc/plan.rst, Eight-lane derivative). Clocks, modes, budgets and limits are the 1.125 GHz
block's. The figures below come from the development build of the layout inputs of commit 6ce42ab, whose final DEF
(sha256 fb30d918...) the further DRC draws ran on; runs/release_1.3.rst gives the release build's. Setup is at SS
with 5% OCV and 25 ps of uncertainty, hold at FF, both in the functional mode.

Runs that decided something
---------------------------

1. **Sources and function.** The level's sources are the block's RTL with both ECO patches and the level's patch,
   which sets the top's ``LANES`` default to 8; its design description sets ``ERMINE_LANES`` to 8. The locked bench ran
   unchanged on them (``signoff run signoff/ermine_swc_l8.toml --only lock,design,bench``): 13 of 13 items, a round
   every 256 cycles and 268 cycles of latency, with ``PARAM`` read as 8.
2. **Synthesis.** 40,762 cells and 16 macros, 9,171 registers, 654 LVT cells and none SLVT, 5,963.5 um2 of standard
   cells; synthesis's own estimate read -23.8 ps (TNS -81.1 ps) without the layout's repair. The netlist's
   ``dec_rdata`` has 512 bits. The floorplan stage measured 44.5% on the L from it and its 703.1 um2 of scan additions
   (plan: 44.9%), inside the 42 to 50% band, so the layout was started on it.
3. **Layout with the block's stage scripts and the outline as the only setting.** Judged at placement first, with scan
   flops, clock gates, OCV and uncertainty in: +48.3 ps after detailed placement. The tree left +42.0 ps and +20.0 ps
   of hold at FF, and detailed routing no violation at +37.4 ps (this run's global-route log was overwritten by the
   next, so its overflow was not kept).
   The fill stage then stopped on one DRC violation of the router's own check: M8 spacing between a VSS strap
   (94.59 to 95.17 um) and the notch's obstruction on M8 at 96.12 um, along the whole horizontal inner edge. At the
   block's M8 offset (2.0 um, pitch 5.4 um) a strap falls 0.95 um under that edge; in the block the nearest is 5.3 um
   away. Fix: the grid takes an M8 offset of its own (``mesh_m8_offset``, the block's offset unless a level sets it),
   and the derivative sets 4.7 um, half a pitch up, so that the nearest strap lies 2.5 um under the edge. The block's
   layouts do not change (revision A's final DEF keeps its sha256, 895ef832...).
4. **Layout with the grid moved.** The grid's via stacks move with the straps, so placement changed too: +59.2 ps after
   global placement and +45.2 ps after detailed placement; +100.7 ps and +20.0 ps of hold at FF after the tree, whose
   registers of ``clk`` lie within 31.5 ps of each other at SS (228.2 to 259.7 ps) against the stage's 44 ps. Global
   routing's rerouting left 3 tracks over on 3 gcell edges, none of them at the inner corner: its tightest area is in
   the crossbar column, (35.3, 76.4) to (37.6, 78.7) um, at 99%, and the corner's window reaches 89% (below). Detailed
   routing ended with no router violation at +126.2 ps, and the flow's final report after fill and the notch-pin stage
   read +127.8 ps of setup, +36.7 ps of hold at SS and +12.9 ps at FF, with 523 notch pins drawn to the edge.
5. **Sign-off.** 132.3 ps of setup at SS and 10.1 ps of hold at FF in the functional mode, with ``SIGNOFF PASS`` (29
   checks) and the lock compared. The die is 38,660.6 um2 against the goal of 38,665 um2.

No lever beyond the block's scripts was needed: no setting of the level but its outline and the grid offset, no RTL
change beyond the lane count, 0.93% of cells SLVT.

Before and after
----------------

=========================================== ========== ======= ========= ============= ======== ======= ============
run                                         setup WNS, TNS, SS hold, FF  overflow      cells    SLVT    utilization
                                            SS (ps)    (ps)    (ps)      (tracks)               share   on the L
=========================================== ========== ======= ========= ============= ======== ======= ============
revision C, sign-off (release 1.2)          +52.7      0       +10.9     12, then 0    57,960   0.61%   47.9%
derivative, synthesis (estimate)            -23.8      -81.1   n/a       n/a           40,762   0%      44.5%
first layout, detailed placement            +48.3      0       n/a       n/a           n/a      n/a     45.7%
first layout, clock tree                    +42.0      0       +20.0     n/a           47,095   0.2%    47.0%
first layout, detailed route                +37.4      0       +20.0     not kept      47,737   0.3%    47.2%
first layout, fill (stopped on M8 spacing)  n/a        n/a     n/a       n/a           n/a      n/a     n/a
second layout, global placement             +59.2      0       n/a       n/a           n/a      n/a     n/a
second layout, detailed placement           +45.2      0       n/a       n/a           n/a      n/a     45.7%
second layout, clock tree                   +100.7     0       +20.0     n/a           47,669   0.6%    47.1%
second layout, detailed route               +126.2     0       +20.0     37, then 3    48,236   0.9%    47.3%
second layout, final (flow's extraction)    +127.8     0       +12.9     0             48,236   0.9%    47.3%
derivative, sign-off                        +132.3     0       +10.1     0             48,236   0.93%   47.3%
=========================================== ========== ======= ========= ============= ======== ======= ============

The flow's figures come from the stage reports in build/ermine_swc_l8/reports/; the cell counts are the reports'
standard cells. The overflow is the count after the router's first rerouting and after its last; the detailed router
then left no violation. Utilization is cells, taps and macros over the core of the L (32,634.7 um2). The swing between
the two layouts' tree stages (42.0 against 100.7 ps) comes from the placement alone, since nothing else changed.

Worst path of each group
------------------------

Setup slack at SS in ps, from ``make worst_paths`` on each sign-off run (runs/worst_paths.rst lists the paths):

=================================  ===========  ===========
group                              revision C   derivative
=================================  ===========  ===========
worst of the block                 52.7         132.3
readout input to capture           168.8        141.4
crossbar level 1                   173.2        212.9
crossbar level 2                   201.0        236.5
gathered register to boxplus       52.7         193.8
quantizer                          125.3        241.2
packer to bank                     137.9        152.0
map SRAM to map register           534.8        525.0
map register to select replicas    297.2        389.1
decoder address to bank            484.2        513.2
bank to read-data register         483.9        480.5
read data to pin                   254.6        258.3
APB crossing, request side         518.0        608.2
APB crossing, answer side          688.4        687.0
=================================  ===========  ===========

The derivative's worst path lies in boxplus (``u_measured.difference`` to ``u_measured.result`` of lane 2), like
revision A's. The two stages that the ECOs changed keep far more than in C (193.8 against 52.7 ps, 241.2 against
125.3), because synthesis built the magnitude limit and the rounding in place, where the ECO stages had to fit them
into a routed layout. The crossbar levels gain 40 ps with 16 ports against 20. The readout inputs lose 27 ps: the
capture registers sit in the crossbar column, which is 2.8 um narrower, and the readout pins are spread over a core
16 um lower.

Congestion at the inner corner
------------------------------

``make l8_congestion`` draws the global routes around the notch's inner corner from the derivative's saved
global-route database, and ``make l8_doc_picture`` reduces the picture to doc/images/congestion_corner_l8.png:

.. code-block:: text

   die: 78594 gcells outside macros, 62 at or above 85%, 12 at or above 95%, 0 over 100%, highest 100%
   window: 19474 gcells outside macros, 3 at or above 85%, 0 at or above 95%, 0 over 100%, highest 89%

The band between the map rows is 70.2 um against the block's 86.4 um, and the crossbar has 16 ports against 20. The
corner itself holds up: 3 gcells at or above 85% in its window, against 17 in revision A's. The die's hot gcells lie in
the crossbar column west of the maps, the tightest at 99% of what detailed routing can fill.

.. image:: ../doc/images/congestion_corner_l8.png

Cost against revision C
-----------------------

``make l8_cost`` compares the derivative's sign-off run with revision C's, as the grade's cost does: cells by threshold
voltage and SRAM macros in the final DEF (fill and taps left out), and from each sign-off report the cell and macro
area, the power of the locked bench's workload at TT and its parts, and the static IR drop. The SRAMs' power is an
estimate from their placeholder views and the 3 mW and 2 mW that the configuration adds for each map and bank. The
table below was written by flow/grade_cost.py from revision C's sign-off run of the release build of d14afb9 and the
derivative's of the development build.

======================================  ============  =======================  =================
figure                                  C, ten lanes  derivative, eight lanes  change
======================================  ============  =======================  =================
core clock period                       0.888 ns      0.888 ns                 +0.000 (+0.0%)
setup slack at SS, func                 52.7 ps       132.3 ps                 +79.6 (+150.9%)
hold slack at FF, func                  10.9 ps       10.1 ps                  -0.8 (-7.6%)
standard cells, RVT                     55,917        46,357                   -9,560 (-17.1%)
standard cells, LVT                     1,690         1,432                    -258 (-15.3%)
standard cells, SLVT                    353           447                      +94 (+26.6%)
standard cells, all                     57,960        48,236                   -9,724 (-16.8%)
SLVT share of cells                     0.61 %        0.93 %                   +0.32 (+52.2%)
standard-cell area                      8,879.3 um2   7,367.0 um2              -1,512.3 (-17.0%)
SRAM macros                             20            16                       -4 (-20.0%)
SRAM macro area                         9,831.4 um2   7,865.1 um2              -1,966.3 (-20.0%)
power in the workload, TT               174.386 mW    139.019 mW               -35.368 (-20.3%)
of it, the SRAMs (placeholder figures)  139.401 mW    111.710 mW               -27.690 (-19.9%)
of it, the rest                         34.986 mW     27.308 mW                -7.677 (-21.9%)
of it, the clock network                7.174 mW      5.685 mW                 -1.488 (-20.7%)
of it, leakage                          2.595 mW      2.078 mW                 -0.517 (-19.9%)
workload energy                         490.7 nJ      391.3 nJ                 -99.4 (-20.3%)
workload time                           2,814 ns      2,815 ns                 +1 (+0.0%)
static IR drop                          1.93 %        2.22 %                   +0.29 (+15.1%)
======================================  ============  =======================  =================

Eight lanes cost about four fifths of ten: cells, area, macros, power and leakage all fall by 17 to 22%, and the die
by 17.5% (38,660.6 against 46,837.5 um2). Static IR drop rises to 2.22% of the 3% allowed (VDD; VSS 1.97%), although
the current falls. The grid keeps the block's pitches on a smaller die.

IR drop and skew, read from the reports
---------------------------------------

Both figures were read from the release 1.3 reports of C and the derivative (the sign-off runs' IR voltage maps, and
their final layouts timed at SS with their extraction); nothing was changed or run again in the layout.

The worst static drop is at a weight bank's supply pin in both layouts, where the grid delivers the whole 2 mW that
each bank is given. The standard cells within 10 um of the worst pin see at most 1.2 mV in the derivative and 1.6 mV
in C, and the worst drop at any standard cell is 4.66 mV against 4.54 mV. So the figure is the resistance of the grid's
path into a single SRAM pin, not a share of the total current, which falls from 174 to 139 mW. The drops at the bank
pins (mV, VDD):

=================================  ==========================  ==========================
banks                              C                           derivative
=================================  ==========================  ==========================
east-most pair                     11.1, 11.2 (x = 260.0 um)   15.2, 15.6 (x = 235.8 um)
worst other pair                   13.3, 13.5 (x = 231.3 um)   9.2, 9.3 (x = 207.1 um)
the rest                           8.4 to 9.4                  8.4 to 9.1
=================================  ==========================  ==========================

The derivative's two worst pins belong to the east-most banks (lanes 3 and 7). Their pins lie 2.7 um east of the last
VDD strap on M9 (x = 233.08 um), because the next strap of the 10.8 um pitch (243.88 um) falls outside the 241.056 um
die, so their current arrives from one side only. C's east-most banks stand beyond their last strap too, 5.3 um east
of it, and see 11.2 mV, so the reports show where the drop is but do not separate why the derivative's pair sees
4.4 mV more. That would take a grid experiment, which was not run: the drop stays within the 3% limit and within two
SRAM pins, so it is no defect.

The derivative's ``clk`` skew at SS is 32.7 ps among its registers (own check; 33.4 ps by sign-off) against C's 21.5 ps.
The latest sinks are of the same kind in both: stage-buffer slot registers behind their clock gates at the west edge
of the L (x = 7 to 12 um), the far end of the tree, 248.0 ps in C and 246.9 ps in the derivative at SS in the
session that read the layouts. The earliest differ. C's earliest leaf reaches its registers at 222.3 ps, the
derivative's at 211.5 ps: the lanes' tag registers east of the south maps, around (167 to 175, 23 to 36) um, on leaves
that the tree builder left shorter than the rest. The builder holds skew under its target of 5% of the period (44 ps)
and spends the remaining margin on timing, so both trees are within what they were built for, and the early leaves
cost only hold margin, which the sign-off run met (10.1 ps at FF). No defect, so the layout was not changed.

Floorplan
---------

.. image:: ../doc/images/ermine_swc_l8.png

The picture (maps blue, banks green, crossbar outlined, cell density grey, pins by interface, no routing) is drawn by
the flow in ``make l8_gds`` from the derivative's final layout and reduced by ``make l8_doc_picture``.

Not checked
-----------

Sign-off's DRC check draws about a fifth of the die's 10 um windows a run. Further draws covered every window that
holds a notch pin (runs/drc_windows.rst); the other windows not drawn were not checked by other means.
