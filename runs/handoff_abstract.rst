Hand-off abstract and SDC views
===============================

Both runs are on the routed base layout at ten lanes and change only the hand-off, not the layout.

SDC views
---------

The hand-off used to copy the mode constraints as committed. Their port budgets call sign-off's clock arrival helper,
which is sourced from the sign-off installation, so the views did not load without it. The views are now written from
the routed layout at hand-off time by ``flow/handoff_sdc.tcl``. It reads the mode as sign-off does, with SS, TT and FF
loaded together, asks the helper once more for each clock, and writes the answer as a plain reference pin:

.. code-block:: text

   View func: clk counts from gen_lane[9].u_edge_lane.u_priors.sum[8]$_DFF_P_/CLK (mean arrival 217.3 ps at SS, 159.2 ps at TT, 127.2 ps at FF)
   View func: pclk counts from u_apb_slave.hold_low[29]$_DFFE_PP_/CLK (mean arrival 123.2 ps at SS, 92.3 ps at TT, 75.2 ps at FF)
   View shift: clk counts from gen_lane[0].u_edge_lane.tag_edge[0][6]$_DFF_P_/CLK (mean arrival 216.5 ps at SS, 158.3 ps at TT, 126.2 ps at FF)

The check times each mode at each corner twice. The first session reads the layout and the mode's own constraints with
the helper, one corner at a time, as sign-off does. The second runs in an empty folder and reads the hand-off netlist,
SPEF and view with the kit's Liberty. A trace of the second session's file accesses showed nothing else opened but the
script and the settings file that lists the Liberty. Worst slack of each port group, in ps, and the largest difference
at any single port of the group:

====== ====== ============ ===== ======== ======== ======= ======= ==========
mode   corner group        ports setup    view     hold    view    difference
====== ====== ============ ===== ======== ======== ======= ======= ==========
func   SS     readout      113   167.3    167.7    41.5    41.9    0.42
func   SS     decoder out  643   252.0    251.6    101.7   101.3   0.42
func   SS     APB in       51    5789.1   5789.2   72.6    72.5    0.02
func   TT     readout      113   243.4    242.7    22.2    21.4    0.82
func   FF     readout      113   278.4    277.8    9.4     8.7     0.63
shift  SS     readout      113   5761.5   5760.7   42.1    41.2    0.87
shift  TT     readout      113   5835.4   5835.7   20.4    20.6    0.29
shift  FF     readout      113   5871.2   5870.9   8.2     7.9     0.28
====== ====== ============ ===== ======== ======== ======= ======= ==========

The full table has 42 rows (7 groups, 2 modes, 3 corners) and stands in the hand-off's work folder as
``sdc_check.rpt``. Every group is within 1 ps, and the largest difference is 0.87 ps. The difference arises because one
register serves all three corners in the view, while a session with a single corner takes the register nearest that
corner's mean. Groups timed against ``pclk`` differ by 0.04 ps at most, and the resets and scan ports in the
functional mode not at all, since their bounds ignore clock latency.

Three broken copies of the functional view in tests/cases were each rejected by ``make handoff_sdc_bad`` at SS:

.. code-block:: text

   FAIL func at SS: the view moves port slack by more than 1.0 ps in readout (1.58 ps)
   FAIL view .../handoff_sdc_helper/views/ermine_swc_func.sdc reads other files: source /opt/signoff/sdc.tcl
   FAIL view .../handoff_sdc_reference/views/ermine_swc_func.sdc does not load: Error 130: ermine_swc_func.sdc line 46, pin  not found.
   handoff_sdc_bad: 3 of 3 bad views rejected

The readout budget raised by 2 ps shows as 1.58 ps, because the view's own offset at SS (0.42 ps) runs the other way.

Not checked: sign-off reads its own copy of the sequential cells' Liberty, and both sessions here read the kit's, so
the reference registers that sign-off picks on a given layout can differ from those of the first session. The views
were loaded in OpenSTA only.

Abstract
--------

The abstract's ``SIZE`` is the bounding box, and until now only the per-layer obstructions showed the L. It now also
carries the L as a polygon on the OVERLAP layer. The kit's technology LEF has that layer only in a comment, so the
abstract declares it ahead of the macro. OpenROAD ignores a layer declared outside the technology LEF and reported
``[WARNING ODB-0176] error: undefined layer (OVERLAP) referenced``, so the checks and the routing trial read a copy of
the technology LEF with the layer added. The hand-off check then reads the polygon back:

.. code-block:: text

   PASS 19 obstructed layers (OVERLAP LVTN LVTP ... M7 M8), 0 obstructions in the notch
   PASS outline on the OVERLAP layer OVERLAP, covering exactly the L

The layout's pins on the notch edges stop 0.1 um inside the L, because the block's router took the notch for an
obstruction. We tried drawing those pins out to the edge in the abstract only. No metal of another net lies between
any of the 651 pins and the edge, so the abstract writer found nothing in the way. The routing trial, which routes
every sixteenth notch pin across the notch to the ports of a small top, was extended to check that each wire lands on
the pin's metal as the layout has it.

================================ ============================= ================================
trial                            pins as in the layout         pins drawn out to the edge
================================ ============================= ================================
pins routed (each edge)          21 and 21                     21 and 21
unrouted, DRC violations         0, 0                          0, 0
wires on the layout's pin metal  42 of 42                      0 of 42
wire end at the pin (example)    60 nm over the metal          68 nm short of the metal
================================ ============================= ================================

With the drawn-out pins, the router took its access points on the drawn-out part. The wire to ``dec_ren`` on M6 began
at x = 176.656 um, where the layout's metal ends at 176.588 um, and the wire to ``dec_round_done`` on M5 ended at
y = 105.808 um against metal that ends at 105.740 um. The router reported no pin as inaccessible, but the merged layout
would have been open at every one of these pins. The abstract therefore keeps the pins as the layout has them, with
a channel open to the edge, and the routing trial now fails on any wire that misses the layout's metal:

.. code-block:: text

   PASS 42 of 42 wires land on the layout's own pin metal
   PASS 21 pins of the horizontal notch edge and 21 of the vertical one routed across the notch, 0 unrouted, 0 DRC violations

The hand-off check notes the setback rather than failing on it:

.. code-block:: text

   NOTE 651 of 651 notch pins stop short of the edge of the L, as their metal does in the layout

Pins that reach the edge need their last 0.1 um of metal in the layout, for example added to each notch pin after
detailed routing, where the block's router no longer sees it. That has not been tried, and neither DRC nor LVS has
been run on such a layout.

Notch pins drawn to the edge
----------------------------

The pin metal was later drawn to the edge in the layout itself, by a stage after fill (flow/notch_pins.tcl); the
abstract is written from that layout, so its pin shapes are the layout's. Why the pins had stood back was found by
``make notch_trial`` (flow/notch_trial.tcl), which routes the base's clock-tree database with the 651 notch pins
drawn out to the edge, once with the notch as the floorplan leaves it and once each without one kind of its objects:

.. code-block:: text

   TRIAL keep: 651 notch pins drawn to the edge, 0 notch objects removed; 1302 violations at the notch pins (651 Lef58SpacingEndOfLine, 651 Short), 1302 in all
   TRIAL no_blockages: 651 notch pins drawn to the edge, 2 notch objects removed; 1302 violations at the notch pins (651 Lef58SpacingEndOfLine, 651 Short), 1302 in all
   TRIAL no_flush_obstructions: 651 notch pins drawn to the edge, 30 notch objects removed; 0 violations at the notch pins (none), 0 in all
   TRIAL no_obstructions: 651 notch pins drawn to the edge, 40 notch objects removed; 0 violations at the notch pins (none), 0 in all

Each violation pair of the first two lines lies at one pin's end, against an obstruction whose edge is the L's edge.
The placement blockages are not the cause, nor are the per-layer obstructions that flow/floorplan.tcl adds 0.2 um into
the notch (they stay in the third trial). The floorplan command itself, given the L as a polygon die, covers the notch
with a placement blockage and with an obstruction on each of the technology's 30 layers, flush with the L's edges; a
pin that touches that obstruction breaks the router's rules. The router keeps no spacing of its own to the die's edge:
without those obstructions the pins at the edge routed with no violation. The new stage therefore draws each pin's
last 0.1 um after routing and fill, as a pin shape and as a special wire of its net over the whole pin, and on M5 and
M6 cuts the flush obstruction back from the edge that holds that layer's pins to the 0.2 um one, so that the ECO
stages route the block again without a conflict at the pins. Results on revision A in the release build:

.. code-block:: text

   notch pins drawn to the edge: 651
   router DRC violations: 0
   PASS 651 of 651 notch pins reach the edge of the L
   PASS 651 of 651 notch pin shapes the same as the final DEF's
   PASS 878 pins open to their edge, 0 blocked
   PASS 42 of 42 wires land on the layout's own pin metal
   PASS 21 pins of the horizontal notch edge and 21 of the vertical one routed across the notch, 0 unrouted, 0 DRC violations

The hand-off check now fails on a notch pin that stops short of the edge or whose shape is not the final DEF's. Run
on the abstract of release 1.0 (tests/cases/handoff_abstract_release_1.0.lef) with the new layout's DEF and views, as
``make handoff`` does each time, it fails on both:

.. code-block:: text

   FAIL 0 of 651 notch pins reach the edge of the L, 651 stop short of it, such as {dec_raddr[0]} ...
   FAIL 0 of 651 notch pin shapes the same as the final DEF's, not {dec_raddr[0]} ...
   PASS the hand-off check rejected tests/cases/handoff_abstract_release_1.0.lef: its notch pins stop short of the edge

In the GDS the pin of ``dec_ren`` now has metal on M6 (60/0) from x = 176.288 to 176.688 um, and its pin shape
(60/251) covers the same box; in release 1.0 the metal ended at 176.588 um.
