Closure of the 1.25 GHz speed grade
===================================

The speed grade (level ``ermine_swc_1250``) is revision C's function synthesized and laid out afresh for ``clk`` at
0.800 ns at SS, with everything else the 1.125 GHz block's (doc/plan.rst, Speed grade at 1.25 GHz). Every figure below
comes from the release build of commit d14afb9 (``make signoff THREADS=8`` from a clean checkout, runs/release_1.2.rst)
unless a row names another run; the development builds of the same layout inputs gave the same figures. Setup is at
SS with 5% OCV and 25 ps of uncertainty, hold at FF, both in the functional mode.

Start: revision C at 0.800 ns
-----------------------------

``make grade_baseline`` times revision C's routed layout, with sign-off's extracted parasitics, against the grade's
constraints. The release build gave:

.. code-block:: text

   == worst of the block: slack -35.3 ps, u_xbar.gen_port[15].u_port.gathered[4]$_DFF_P_ to gen_lane[7].u_edge_lane.u_measured.sum[5]$_DFF_P_
   # setup TNS at SS: -127.7 ps

Only one group fails, the gathered register to boxplus, where revision B's magnitude limit took 155 ps of the stage's
208 ps: it had 52.7 ps at 888 ps and misses by 35.3 ps at 800 ps. The quantizer (37.3 ps), the packer to the banks
(49.9 ps) and the readout inputs (80.8 ps) keep little. Hold at FF is revision C's, +10.9 ps, since no hold constraint
follows the period.

Revision C's layout misses the shorter period in its ECO stage, so the grade is a new implementation at the period,
not an ECO on C.

Runs that decided something
---------------------------

1. **Synthesis, first attempt.** The grade's mode SDC sets the core period and sources the block's SDC from the folder
   above it. Synthesis copies the SDC into its own folder and reads it there, so the ``source`` line could not run.
   Synthesis only warns of a line that it cannot run (SDC-002) and then built for area with no path timed, which its
   summary said in a note. No figures of that netlist were kept. Fix: synthesis reads SDC from ``constraints/`` beside
   the sign-off helper's folder and copies the constraints under their own paths, and make now fails synthesis on
   SDC-002 or on no path timed and removes the netlist (tools/README.rst); the guard was seen to fail on an SDC that
   sources a missing file.
2. **Synthesis at 800 ps.** 47,828 cells, 10,567 registers, 16,759.8 um2, 2,214 of the cells LVT and none SLVT
   (revision C's synthesis at 888 ps: 47,969 cells, 858 LVT). Synthesis's estimate of the layout met 800 ps with 4 ps
   to spare; its timing without that estimate read -11.4 ps (TNS -83.2 ps). The layout was started on it.
3. **Layout with the block's stage scripts and nothing set by the level.** Judged at placement first: +24.1 ps of
   setup slack at SS after global placement and +72.9 ps after detailed placement, with scan flops, clock gates, OCV
   and uncertainty in, so no lever beyond synthesis at the period was needed before the tree. The clock tree held
   registers of ``clk`` within 21.3 ps (245.8 to 267.1 ps at SS, against the stage's limit of 40 ps, 5% of 800 ps) and
   left +34.9 ps of setup and +20.0 ps of hold at FF. Global routing's rerouting left 9 tracks over on 9 gcell edges
   (revision A: 12 on 12), and its final congestion report none on any layer; its tightest area is the inner corner,
   (175.6, 106.0) to (177.8, 108.3) um, at 106% (A: 112%). Detailed routing was then started and ended with no router
   violation and +43.1 ps; the flow's final report after fill and the notch-pin stage read +57.7 ps of setup, +29.4 ps
   of hold at SS and +14.6 ps at FF.
4. **Sign-off.** 67.7 ps of setup at SS and 10.3 ps of hold at FF in the functional mode, 498.3 ps and 10.3 ps in shift,
   with ``SIGNOFF PASS`` (runs/release_1.2.rst). The locked bench ran at 0.800 ns (its logs say ``clk 0.800 ns``) with a
   round every 256 cycles and 268 cycles of latency.
5. **Hand-off, first attempt.** The grade's SDC view of the shift mode failed the hand-off check by 0.20 ps: the
   nearest register to sign-off's mean-arrival picks was 1.20 ps off at SS and 1.18 ps at FF, over the check's 1 ps.
   The helper picks a register at each corner alone, and in shift its three picks differ in their early-to-late spread
   (34.3 ps at SS, 24.6 at TT, 21.5 at FF), so no one register lies within 1 ps of all three. Fix: where that happens
   the view takes the register whose differences from the picks span the least and carries the middle of that span
   (+3.69 ps) on the budgets against that clock; the shift view is then within 0.89 ps at every port and corner. Views
   with a register within 1 ps, which include all of revision A's, B's and C's, are written as before.

The later levers were not needed: the layout met 800 ps without a setting of the level, without LVT or SLVT cells
beyond those that synthesis and repair chose (0.33% SLVT), and without an RTL move between stages. The grade's RTL is therefore
revision C's, and the magnitude limit stays behind the gathered register.

Before and after
----------------

=================================================== ============ ========== ========== ============ ======== =======
run                                                 setup WNS,   TNS, SS    hold, FF   overflow     cells    SLVT
                                                    SS (ps)      (ps)       (ps)       (edges)               share
=================================================== ============ ========== ========== ============ ======== =======
revision C at 1.125 GHz, sign-off                   +52.7        0          +10.9      0            57,960   0.61%
revision C's layout at 0.800 ns (grade_baseline)    -35.3        -127.7     +10.9      0            57,960   0.61%
grade, synthesis at 0.800 ns (estimate)             +4           n/a        n/a        n/a          47,828   0%
grade, global placement                             +24.1        0          n/a        n/a          50,992   2.68%
grade, detailed placement                           +72.9        0          n/a        n/a          51,594   2.70%
grade, clock tree and its repair                    +34.9        0          +20.0      n/a          56,456   0.15%
grade, global route                                 n/a          n/a        n/a        9, then 0    n/a      n/a
grade, detailed route                               +43.1        0          +20.0      0            57,521   0.33%
grade, final (flow's extraction)                    +57.7        0          +14.6      0            57,521   0.33%
grade, sign-off                                     +67.7        0          +10.3      0            57,521   0.33%
=================================================== ============ ========== ========== ============ ======== =======

Cells are standard cells without taps and fill, counted in each stage's DEF; the SLVT share falls after placement
because the tree stage's repair takes back cells that the placer's repair had swapped. The global-route overflow is
the count after the router's rerouting and then in its final congestion report. The flow's figures come from the
stage reports in build/ermine_swc_1250/reports/.

Worst path of each group
------------------------

Setup slack at SS in ps, from ``make worst_paths`` on each sign-off run (runs/worst_paths.rst gives the paths) and from
``make grade_baseline``:

=================================  ==============  ===============  ==============
group                              C at 0.888 ns   C's layout at    grade at
                                                   0.800 ns         0.800 ns
=================================  ==============  ===============  ==============
worst of the block                 52.7            -35.3            67.7
readout input to capture           168.8           80.8             75.3
crossbar level 1                   173.2           85.2             105.2
crossbar level 2                   201.0           113.0            149.1
gathered register to boxplus       52.7            -35.3            100.0
quantizer                          125.3           37.3             158.9
packer to bank                     137.9           49.9             86.5
map SRAM to map register           534.8           446.8            445.7
map register to select replicas    297.2           209.2            258.2
decoder address to bank            484.2           396.2            421.1
bank to read-data register         483.9           395.9            408.7
read data to pin                   254.6           166.6            160.9
APB crossing, request side         518.0           430.0            498.3
APB crossing, answer side          688.4           600.4            599.6
=================================  ==============  ===============  ==============

The grade's worst path is in boxplus (``u_merge.difference`` to ``u_merge.result`` of lane 3), as revision A's is; the
stage behind the gathered registers, C's worst, has 100.0 ps in the grade, because synthesis at 800 ps built the
limit and the first boxplus stage for speed (2,214 LVT cells at synthesis against C's 858). The readout inputs and the
read data to the pins lose about 90 ps each, as the 88 ps shorter period takes from the block's side of a fixed
budget. The APB rows are ``set_max_delay`` bounds of one core period on the crossings.

Congestion at the inner corner
------------------------------

``make grade_congestion`` draws the global routes around the notch's inner corner from the grade's saved global-route
database, as runs/congestion_corner.rst does for revision A; ``make grade_doc_picture`` reduces it to
doc/images/congestion_corner_1250.png. It printed:

.. code-block:: text

   die: 94102 gcells outside macros, 16 at or above 85%, 0 at or above 95%, 0 over 100%, highest 89%
   window: 18844 gcells outside macros, 10 at or above 85%, 0 at or above 95%, 0 over 100%, highest 89%

Revision A's figures were 48, 2 and 0 gcells, highest 100%, over the die, and 17, 0 and 0, highest 92%, in the window.
The strip along the vertical notch edge above the corner is again the hottest part of the window.

.. image:: ../doc/images/congestion_corner_1250.png

Cost against revision C
-----------------------

``make grade_cost`` compares the grade's sign-off run with revision C's at 1.125 GHz: cells by threshold voltage in the
final DEF (fill and taps left out), and from each sign-off report the cell area, the power of the locked bench's
workload at TT and its parts, and the static IR drop. The SRAMs' power is an estimate from their placeholder views and
the 3 mW and 2 mW that the configuration adds for each map and bank.

.. Generated by flow/grade_cost.py from the build of commit d14afb9.

======================================  ==============  =================  ===============
figure                                  C at 1.125 GHz  grade at 1.25 GHz  change         
======================================  ==============  =================  ===============
core clock period                       0.888 ns        0.800 ns           -0.088 (-9.9%)
setup slack at SS, func                 52.7 ps         67.7 ps            +15.0 (+28.4%)
hold slack at FF, func                  10.9 ps         10.3 ps            -0.6 (-5.7%)
standard cells, RVT                     55,917          56,072             +155 (+0.3%)
standard cells, LVT                     1,690           1,259              -431 (-25.5%)
standard cells, SLVT                    353             190                -163 (-46.2%)
standard cells, all                     57,960          57,521             -439 (-0.8%)
SLVT share of cells                     0.61 %          0.33 %             -0.28 (-45.8%)
standard-cell area                      8,879.3 um2     8,857.4 um2        -21.9 (-0.2%)
power in the workload, TT               174.386 mW      187.372 mW         +12.985 (+7.4%)
of it, the SRAMs (placeholder figures)  139.401 mW      149.003 mW         +9.602 (+6.9%)
of it, the rest                         34.986 mW       38.369 mW          +3.383 (+9.7%)
of it, the clock network                7.174 mW        7.861 mW           +0.687 (+9.6%)
of it, leakage                          2.595 mW        2.593 mW           -0.002 (-0.1%)
workload energy                         490.7 nJ        471.2 nJ           -19.5 (-4.0%)
workload time                           2,814 ns        2,515 ns           -299 (-10.6%)
static IR drop                          1.93 %          2.10 %             +0.17 (+8.7%)
======================================  ==============  =================  ===============

The grade spends its power on the clock rate, not on cells: it has fewer LVT and SLVT cells and less cell area than
revision C, and its leakage is the same. Power in the workload rises 7.4% at TT (9.7% outside the SRAMs, near the
11% of the clock rate), while the workload's energy falls 4.0%, since the same rounds take 10.6% less time. IR drop
rises with the current, to 2.10% of the 3% allowed.
