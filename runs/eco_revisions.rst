ECO revisions B and C
=====================

Both ECOs run as a scripted stage (flow/eco.tcl with eco/eco1/change.tcl and eco/eco2/change.tcl) on the routed final
database of the revision before, at ten lanes and ``THREADS=8``. The start's cells are locked, new cells go to free
sites beside their loads, and only the nets whose pins changed are routed again. Each stage takes under three minutes.
These runs were made on the layout of the base as rebuilt from commit 699c570 (same layout inputs as 0f2125f).

Placement of the limit cells (revision B)
-----------------------------------------

The first run placed each new cell at the centre of every placed cell on its nets. The NOR2 that detects a magnitude
of 48 or more then sat beside the gathered registers in the crossbar, about 85 um from boxplus, and drove its four
OR2s over that distance:

.. code-block:: text

   gen_lane[7].u_edge_lane.u_measured.sum[5]$_DFF_P_/D     slack 15.7 ps
   eco1_port15_both_high/Y (NOR2x1_ASAP7_75t_R)   fanout 4   9.1 fF   slew 155.2   92.9 ps

The stage now places a new cell at the centre of the cells it drives, once those are placed, so the five cells of a
port stand beside boxplus and the gathered register's own output carries the long wire as before. The cells are LVT
NOR2x2 and OR2x2. Worst setup in the stage went to +39.0 ps in the flow and +52.6 ps in sign-off's extraction (the
stage had +202.5 ps in the base).

The first run also called ``repair_timing`` for setup and hold after the change. With the base's hold margin of 20 ps it
inserted 89 hold buffers and resized 58 cells on paths that the change did not touch, so the stage no longer repairs:
no path through a new cell misses.

First sign-off of revision B
----------------------------

The first whole run read no netlist: each new cell had the same name as its output net, which Verilog does not allow
(``Cannot add cell \eco1_port0_both_high because a signal with the same name was already created``). New nets now take
the suffix ``_net``. The ``[frozen]`` table's exception for fill matched nothing (``frozen.except names that match no
change: FILLER_*``), since the frozen check does not count fill, and was removed. Bench and coverage failed in that run
because the patched bench did not exist yet.

Register decode of revision C
-----------------------------

Sign-off's equiv and rtl checks found the ten flags and the ten low bits of ``xfer_rdata`` differing from the patched
RTL. The flag registers had also been named with the plain-flop suffix where synthesis gives them the enabled-flop one
(``saturated$_DFFE_PP_``). To find the cause, the flag's D cone was evaluated for all 65,536 states of its 16 source
registers against the patched synthesis netlist. It differed in 118 of them: the change script took the register window
as address bit 15 clear, where the map window is. With that fixed, a random comparison of ``xfer_rdata``'s cone found a
second case: the answer register also loads at the end of a map wait (state 2, wait count 3), which the RTL's read of
``SATURATION`` follows even though only a map access reaches it. The read term now follows both cycles. Equiv and rtl
then passed (6 of 6 each).

Timing of revision C
--------------------

The decode first sat where its loads pulled it, east of the register block, and the write register drove it over a
long wire: ``u_csr.xfer_rdata[5]`` missed by 6.7 ps. The decode now starts beside the block's state register. The clear
to the ten lanes then left lane 5's flag at -7.5 ps, through a NAND3x1 with ten loads (352 ps slew) and a NOR2x1 driving
24.6 fF. Both became LVT x2 cells, and the worst setup path of revision C is again revision B's at +38.9 ps.

======================================== ================== ==========================================
figure (flow, after the stage)           revision B         revision C
======================================== ================== ==========================================
cells in the start (fill excluded)       66,422             66,522
cells added / moved / removed            100 / 0 / 0        400 / 0 / 0
share of the start                       0.15%              0.60%
nets routed again                        220                622
router DRC violations                    0                  0
setup WNS at SS                          +39.0 ps           +38.9 ps
hold WNS at SS / FF                      +42.3 / +11.1 ps   +40.6 / +11.1 ps
scan chains                              as the base        10 flops added, 879 to 885 flops a chain
======================================== ================== ==========================================

Scan shift through all 12 chains and the four-state reset simulation passed on revision C's final netlist. Not checked
here: the sign-off figures of the release run, which are in the README and runs/signoff.csv.

Parasitics of revision C
------------------------

The clean build of 19ae6c4 failed revision C's parasitics check on 42 of 59,900 nets, and power and IR could not read
the extraction (``net gen_lane\[1\].u_edge_lane.saturated$_DFFE_PP_ not found``). The 42 nets are exactly the nets
on a pin of the ten new flops, read from that run's DEF:

=================================== ===== ===========================================================
class                               nets  examples
=================================== ===== ===========================================================
clock leaf (CLK)                    5     ``clknet_leaf_203_clk``, ``clknet_leaf_224_clk``
scan input (SI, the host's net)     10    ``_002519_``, ``_002825_``, ``net10508``
scan enable (SE)                    7     ``scan_en_0_222``, ``scan_en_0_305``
flop D                              10    ``eco2_lane0_flag_d_net``
flop output (QN)                    10    ``eco2_lane0_flag_n_net``
=================================== ===== ===========================================================

No other net fails, and no net of revision B did. ``scan_en_0_222`` (two new flops among 35 pins) against
``scan_en_0_224`` (all pins of synthesised flops), which passes:

- In the DEF every synthesised flop is written with its generate brackets escaped
  (``gen_lane\[1\].u_edge_lane.u_quantizer.weight\[7\]$_DFF_P_``), the new flops with bare ones
  (``gen_lane[1].u_edge_lane.saturated$_DFFE_PP_``).
- The written netlist gives both the same form (``\gen_lane[1].u_edge_lane.saturated$_DFFE_PP_``), and so does the
  extraction's name map (``*691928 gen_lane\[1\]\.u_edge_lane\.saturated\$_DFFE_PP_``); the net is fully extracted.
- Read back against the database, the name of a synthesised flop is found in either form, and a new flop's only in
  the bare one: a bare bracket in the database marks a bus bit. Each of the 42 nets therefore lost its pins on the
  new flops when the parasitics were loaded.

Cause: the ECO stage created the flops under the register's RTL name as given (``eco_cell`` in flow/eco.tcl), where
the netlist reader escapes every bracket before a level of hierarchy. Revision B's cells have no bracket in their
names. The stage now escapes new cell and net names the same way (``db_name``), and checks every instance and net of
the final database for a bare bracket before a hierarchy level (``check_names`` in flow/common.tcl). That check
rejected the old revision C database (``10 names with a bare bracket``) and passes revisions B and C as now built.
The rerun of both ECO stages gave the same revision B layout (final DEF and netlist byte for byte) and the same
placement and timing in revision C (setup +38.9 ps, hold +11.1 ps at FF). Sign-off's parasitics, power and IR checks
on the rebuilt revision C (``--only parasitics,power,ir``) then passed every item; their only failure was the stale
pending rows, which were removed.

Power of revision B
-------------------

Revision B's ``power_mw`` in the clean build of 19ae6c4 was 174.2944 mW against the base's 174.2940 mW. The activity
does reach the new cells: power/instances.tsv of B's run gives each of the 100 ``eco1_*`` cells between 0.3 and 2.1 uW,
60.6 uW together (28.7 internal, 31.8 switching, 0.1 leakage), and the activity file sets all 300 of their pins. The
same workload, now limited at the ports, changes the data downstream: the cells common to both runs drew 60.2 uW less,
mostly in the edge lanes (named lane cells -28.8 uW, unnamed gates -26.1 uW, repair buffers -11.1 uW, banks -5.6 uW)
against +12.8 uW in the gathered registers, whose next state the limit now drives. The total moved by +0.35 uW, which
the three decimals of the recorded figure do not show.

B and C on the base with the notch pins at the edge
---------------------------------------------------

From release 1.1 the base's final database has every notch pin drawn to the edge of the L (flow/notch_pins.tcl), and
B and C were built again on it with their configurations and change scripts as they were. In the release build of
that release and in the development build of the same commit, whose final DEFs are byte for byte the same:

.. code-block:: text

   B: cells added: 100, moved: 0, removed: 0, together 0.15 % of the start; nets routed again: 220; router DRC violations: 0
   C: cells added: 400, moved: 0, removed: 0, together 0.60 % of the start; nets routed again: 622; router DRC violations: 0

The counts of cells are those of release 1.0. One thing differs in B: its detailed routing, which the stage runs over
the whole block, also took the wire of each of the 651 notch nets out to the new end of its pin, 0.1 um further. The
final DEFs of A and B differ in 877 nets' routing (226 of them the ECO's own and 651 the notch nets), against 226 in
release 1.0. Each such wire now ends on the special wire that the notch-pin stage drew over the whole pin, so the
metal is the same: the merged shapes of A's and B's GDS are the same on every layer in all 16 windows of 10 um that
hold a notch pin (``flow/drc_windows.py --same-gds``; the same comparison finds all 16 different between A and the
stream of A's database before the notch-pin stage). C's routing changes no notch net again (649 nets differ from B);
one of the 16 windows, column 18 row 10 at the inner corner, holds ECO 2 wiring and differs from A's there.
