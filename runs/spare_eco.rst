Revisions D and E: spare cells and the metal-only change
=========================================================

Revision D (level ``ermine_swc_spare``) is revision B's function synthesized and laid out afresh with spare cells, and
revision E (level ``ermine_swc_spare_eco2``) is ECO 2 made on D's final database in metal and vias only
(doc/plan.rst, Spare cells and the metal-only revision). The figures below come from the development build of the
layout inputs of commit 9f09450 and the changes that followed it in this record, at ``THREADS=8``: sign-off runs of D
and E (``make signoff_spare``, ``make signoff_metal_eco``), the flow's reports, the spare reports and the worst-path
reports of those runs. Revision B's and C's figures are release 1.3's. Figures that touch an SRAM are estimates.
Release 1.4 rebuilt D's and E's layouts and hand-off views byte for byte and passed both with ``--release`` at
commit 2797ec3 with these figures (runs/release_1.4.rst).

The spare design
----------------

The kinds come from the ECO stages' netlist changes (flow/spare_kinds.py, committed as flow/spare_mix.tsv): ECO 1
added 100 cells (20 NOR2x2 and 80 OR2x2, LVT), ECO 2 400 (62 INVx1, 30 AND4x1, 10 OR3x1, 10 OA21x2, 12 NOR3x1, 60
XOR2x1, 62 AND2x2, 91 OR2x2, 41 NOR2x1, 10 NOR2x2 LVT, one NAND3x2 LVT, one NAND3x1, ten SDFHx1). Each cluster holds one
and a half times the need of its group, the cells that one unit took:

================ ================================================================ ===== =======
cluster          need (one unit)                                                  cells  count
================ ================================================================ ===== =======
lane             ECO 2's lane logic: 35 gates and one flop                         59     10
gather           ECO 1's two ports of a lane: 2 NOR2x2 and 8 OR2x2                16     10
register block   ECO 2's register-block part: 40 cells                              66      1
grid             one of each of the 14 kinds                                       15     57
================ ================================================================ ===== =======

Each cluster also holds a BUFx2 or two, the register block's two BUFx8 LVT, and its tie cells. D's spare report
(``make spare_report``):

.. code-block:: text

   spare cells: 1771 with 100 ties, 2.98 % of 59437 placed cells, in 78 clusters
   spare area: 207.9 um2
   PASS sites: 1771 spare cells on the sites and of the kinds that the spare stage gave them
   PASS reach: the farthest of 57666 standard cells is 21.2 um from a cluster's centre (_083998_); 20 (0.03 %) lie beyond 20 um
   PASS flop power at TT (default activity, an estimate): 77 of 77 spare flops, 0.1490 mW, of it 0.1368 mW inside the cells

The total is only reported; most of it is the grid, 57 clusters of 15 cells that keep every cell within about 20 um of
a spare of each kind.

.. image:: ../doc/images/ermine_swc_spare_eco2.png

Revision E's final layout (``make metal_eco_gds``, reduced by ``make spare_doc_picture``): the lane clusters stand in
the column of quantizer stages east of the crossbar, the gather clusters among the gathered registers, the register
block's cluster at its sequencer and answer registers, and the grid everywhere else. Red marks the spares that ECO 2
uses.

D's runs that decided something
-------------------------------

Ties. With the spare gates tied through one tie cell a cluster, repair at detailed placement gave each tied input a
tie cell of its own (nets of two pins each, about 2,800 cells more). The spare gates, the ties and their nets are now
held against repair. A spare flop's SI first sat on the tie, which the stitch cannot take off a held net, and then
open, which left an unconstrained endpoint at placement; it now reads the flop's own output until the stitch puts it
into its chain.

Lane clusters. The first clusters stood at the centre of each lane's quantizer and packer registers. The packer's 81
registers spread towards the banks, so the centre lay 10 to 55 um east of the quantizer's 8, and the first E run
mapped lane 8's weight logic onto spares 46 to 58 um away (setup -246.9 ps at SS in the flow). The lane clusters now
stand at each lane's quantizer stage: its merge result registers, which feed the quantizer logic that ECO 2 changes,
and its weight registers, which that logic loads.

Trial placement. The clusters were first placed from a global placement in the spare stage's own session, which
differed from the placement stage's (no timing-driven repair, no held SRAM clock gates), so the register block's
cluster stood 22 um from its sequencer. The timing-driven trial changed the netlist and could not be undone in the same
session. The trial is now the placement stage itself, run without spares in a folder of its own.

Reach. With one grid cluster a 28 um square where its cells lay over 14 um from another cluster, 1.0% of the final
cells lay beyond 20 um, the farthest 57.4 um (input port buffers, which come in at detailed placement). Pins now count
as cells of the trial, and a square gets a cluster for every group of its cells that no cluster reaches, up to four:
the farthest final cell is 21.2 um from a cluster, and 20 cells (0.03%) lie beyond 20 um. The report fails above 25 um.

E's stage runs
--------------

All three attempts were changes of the spare mapping and of D's cluster places, made before D's release:

============================================================== ============ ==========================================
run                                                            setup, SS    cause and fix
============================================================== ============ ==========================================
each cell onto its nearest free spare; lane clusters at the    -246.9 ps    a lane's logic spread over other lanes'
quantizer and packer                                                        clusters; clusters moved to the quantizer
                                                                            stage
the same, lane clusters at the quantizer stage                 -26.9 ps     the register block's cells spread over
                                                                            grid clusters (slews to 640 ps); one
                                                                            cluster a unit, the register block's at
                                                                            its sequencer, the trial as the placement
one cluster a unit, nearest covering cluster first             +33.0 ps     sign-off: one write data bit's new branch
                                                                            of about 90 um missed the 320 ps slew
                                                                            limit at SS (338.2 ps); a spare buffer
the same, with a spare BUFx2 beside the write data register    +32.9 ps     none: sign-off passes
============================================================== ============ ==========================================

The stage maps the change's 400 cells onto spares, adds one spare buffer, and routes 640 nets again (the change's
nets and the ties that lost loads), with no router violation. Instances added, moved, resized and removed: 0, 0, 0 and
0 of 648,699, fill and ties included. E's sign-off frozen check (base layers, ports, pins, pin order, outline, clock
tree, against D's final DEF) passes, and its goal ``cells_added + cells_moved + cells_removed`` reads 0.

Spares used, from the stage's report:

================ ======= ======= ================ ======= =======
kind             used    of      kind             used    of
================ ======= ======= ================ ======= =======
INVx1            62      150     NOR2x1           41      124
AND2x2           62      150     NOR2x2 LVT       10      102
AND4x1           30      107     NOR3x1           12       80
OA21x2           10       77     OR2x2            91      194
OR3x1            10       77     NAND3x1           1       59
XOR2x1           60      147     NAND3x2 LVT       1       59
SDFHx1           10       77     BUFx2             1       89
OR2x2 LVT         0      177     BUFx8 LVT         0        2
================ ======= ======= ================ ======= =======

Each lane cluster keeps 23 of its 59 cells and the register block's 26 of its 66; the gather clusters are all left, and
grid12 gave its buffer. The final placement orders the ten quantizer stages in their column a little differently from
the trial, so a lane takes the nearest cluster that covers it: lane 1 its own, the others a neighbour's, 1.8 to 31.7 um
from the cells each connects.

E's own checks (``make metal_eco_checks``) pass: scan shift through the 12 chains, which hold the ten used spare flops
where the stitch put them, the reset simulation with the ten flags in spare flops (``SATURATION`` reads 0 after
reset; with lane 0's flag reset cut the check fails, data ``0000000X``), 0.73% SLVT, ``clk`` skew 29.3 ps at SS and IR
drop within 3%. E's final netlist is equivalent to revision C's RTL (``make metal_eco_equiv``, 10 s): the job's copy
names each used spare flop after its register, without which the search found no relation between the registers.

The layers of E's stream that differ from D's (``make metal_eco_handoff``): M2 to M7 and V1 to V6, 12 of the stream's
44 layers, none below the first metal. E's abstract is D's, byte for byte. The check rejects E's stream with one NAND2 instance moved by one site: 12
layers below M1 then differ, from the wells to V0 and the cell boundaries.

Before and after
----------------

Sign-off figures at SS in the functional mode, hold at FF; overflow and utilization from the flow.

============================== =============== =============== =============== ===============
figure                         B               D               C               E
============================== =============== =============== =============== ===============
setup WNS / TNS, SS            +52.7 / 0 ps    +68.1 / 0 ps    +52.7 / 0 ps    +42.7 / 0 ps
hold, FF                       +11.6 ps        +7.3 ps         +10.9 ps        +8.3 ps
global-route overflow          12, then 0      12, then 0      12, then 0      D's routes
cells, synthesis / placed      47,439 / 57,560 47,439 / 59,437 47,949 / 57,960 47,949 / 59,437
SLVT share                     0.61%           0.73%           0.61%           0.73%
utilization on the L, start    44.7%           45.9% (spares)  44.7%           45.9%
utilization on the L, final    47.8%           48.3%           47.9%           48.3%
static IR drop                 1.93%           1.93%           1.93%           1.93%
power at TT (workload)         174.294 mW      174.293 mW      174.386 mW      174.386 mW
of it, the clock network       7.168 mW        6.942 mW        7.174 mW        6.945 mW
============================== =============== =============== =============== ===============

D's start on the L counts the spares (44.8% from its synthesis and scan alone, 0.1 point above B's because ECO 1's
limit is synthesized in place). The spares cost D 1,771 cells and 207.9 um2 (2.98% of placed cells, 2.3% of cell
area), and about 0.15 mW at TT in the 77 spare flops' clock pins (own estimate with default activity). D's tree came
out 0.23 mW lighter than B's all the same, so the difference is within the tree builder's spread.

D's own checks (``make spare_checks``) pass: the floorplan check on the L (46.7% after placement, pins on their
sides, 12 chains of 886 or 887 flops traced), scan shift through all 12 chains with the 77 spare flops in them, the
reset simulation (8 of 8, ``SATURATION`` reading 0), 0.73% SLVT, ``clk`` skew of 29.4 ps at SS among 10,415 registers
(insertion 199.9 to 229.2 ps, against B's 21.7 ps) and IR drop within 3% on both rails. D's final netlist is
equivalent to its RTL (``make spare_equiv``). The development runs' processes reached 24.7 GB (D) and 24.3 GB (E), the
sum of their resident sizes sampled every 10 s, so no two sign-off runs go side by side in the release run.

Worst path of each group, setup at SS (ps; worst-path reports of the four sign-off runs):

=================================== ======= ======= ======= =======
group                               B       D       C       E
=================================== ======= ======= ======= =======
worst of the block                  52.7    68.1    52.7    42.7
readout input to capture            168.9   152.0   168.8   151.9
crossbar level 1                    173.1   160.7   173.2   160.9
crossbar level 2                    200.9   210.5   201.0   210.5
gathered register to boxplus        52.7    165.6   52.7    165.5
quantizer                           422.4   438.7   125.3   98.3
packer to bank                      138.3   130.8   137.9   131.0
read data to pin                    254.7   253.2   254.6   253.0
APB crossing, answer side           688.4   688.6   688.4   688.5
=================================== ======= ======= ======= =======

D's gathered-register stage keeps 165.6 ps where B's keeps 52.7, because the magnitude limit is synthesized into the
stage rather than added to a routed layout. E's worst path is the register block's read answer (``u_csr.address[2]``
to ``u_csr.xfer_rdata[8]``, +42.7 ps), through the spare OR2 that ECO 2 puts in front of the answer register. The
quantizer stage keeps 98.3 ps with ECO 2 on spares as placed, against C's 125.3 ps with its cells placed beside their
loads. ECO 2's clear path to the ten flags (``make clear_paths``) keeps 278.3 ps in E and 198.8 ps in C: E's clear gates
sit in the register block's cluster beside the decode, where C's stood beside the write data registers.

Not checked
-----------

Sign-off's DRC check draws 98 of the die's 486 windows of 10 um on each level; the windows of D and E that its draws
left out were not checked by other means. The clusters' placement follows a trial, so their distance from the logic
that they serve is what the report states, not a bound.
