Integration notes
=================

Ermine-SWC is one flat hard block, ``ermine_swc``, built with ten edge lanes. Its outline is an L: a 265.25 x 176.58 um
bounding box less the 88.56 x 70.74 um north-east corner, which the decoder occupies. The origin is the south-west
corner of the bounding box. Figures here come from the layout flow's reports of the ten-lane build.

Hand-off views
--------------

``make handoff`` writes the views of the routed block into one folder and lists each with its checksum in
``manifest.txt``.

======================== =====================================================================
file                     contents
======================== =====================================================================
``ermine_swc.gds``       layout
``ermine_swc.lef``       abstract: pins, the L outline and the obstructions of every layer
``ermine_swc.v``         routed netlist
``ermine_swc.spef``      extracted parasitics
``ermine_swc_SS.lib``    timing model at SS, and likewise at TT and FF
``ermine_swc_func.sdc``  constraints of the functional mode, and likewise of scan shift
======================== =====================================================================

Outline and supplies
--------------------

- The abstract gives the L as a polygon on the OVERLAP layer, which is how LEF describes a rectilinear block. Its
  ``SIZE`` is the bounding box, as LEF requires. Beside the outline, every layer that the block uses is obstructed over
  the L less the pin channels, so a tool that ignores OVERLAP still sees the notch as free.
- The kit's technology LEF has the OVERLAP layer only as a comment. The abstract therefore declares the layer itself,
  in a ``LAYER OVERLAP`` statement ahead of the macro. A tool that takes layers from the technology LEF alone, as
  OpenROAD does, warns that OVERLAP is undefined (ODB-0176) and drops the outline polygon but keeps the obstructions.
  To have the polygon read, we load a copy of the technology LEF in which the kit's three commented OVERLAP lines are
  enabled, and the abstract's checks and routing trial do the same.
- Signals use M1 to M7. The block's supply pins are its M9 straps (VDD and VSS). M8 and M9 inside the outline belong to
  the block's grid.
- The notch has no cells, no grid and no wires.
- Static IR drop inside the block is held to 3% per rail. A chip-level grid above it adds its own drop, which must be
  budgeted at the chip.

Pins on the notch edges
-----------------------

The pins on the notch's two inner edges reach the edge of the L: x = 176.688 um on the vertical edge (M6) and
y = 105.840 um on the horizontal one (M5), each 0.4 um long and of its layer's width, at the places and in the order
of the pin order below. The layout draws each pin's metal to the edge, and the abstract's pin shapes are the layout's,
so a wire that meets a pin anywhere on its shape lands on the block's metal. The abstract leaves a channel open from
each pin into the notch (the pin's width plus the wide-metal spacing on either side), and the notch itself is free.

The pins are placed 0.1 um inside the L and routed there, and a stage after detailed routing and fill draws their
last 0.1 um (flow/notch_pins.tcl). The floorplan command covers the notch, which lies outside the L-shaped die, with
an obstruction on every layer whose edges lie on the L's edges, so a pin at the edge would touch it and the block's
router would report a short and an end-of-line spacing violation at every such pin. The stage adds each pin's metal
as a special wire of its net over the whole pin shape, and on M5 and M6 moves the obstruction 0.2 um back from the
edge that holds that layer's pins, so that a later routing of the block (an ECO) finds no conflict at the pins and
the notch still closed. Only metal changes in that stage; cells, placement and the router's wires stay as they were.

In the routing trial of the hand-off, which routes every sixteenth notch pin across the notch to the ports of a small
top, each of the 42 wires lands on its pin's metal as the layout has it, with no DRC violation.

Clocks and resets
-----------------

``clk`` (0.888 ns) and ``pclk`` (10 ns) are asynchronous and enter on the south edge. Both resets are asynchronous,
active low, and must be held for at least 60 ns with both clocks running (interface specification, Resets). In scan shift
both clocks must run at 10 ns in phase.

Every functional port other than the clocks and resets is registered next to its pin. The budgets that the block meets
are those of the specification: readout inputs 480 ps, decoder address and read enable 320 ps, read data and round-done
350 ps with a 4 fF load, APB 4 ns each way against ``pclk``, and 4 ns on every port in shift.

Timing constraints
------------------

Each mode has one SDC view, ``ermine_swc_func.sdc`` and ``ermine_swc_shift.sdc``. The flow writes it from the mode's
own constraints when it builds the hand-off, with every file that the mode sources folded in, and its first line says
so. Clocks, uncertainty, case analysis, drivers, loads, derates and exceptions are exactly those of the mode.

Port budgets count from the mean clock arrival at the block's registers, not from the clock port, so that they follow
the block's own tree at every corner. Sign-off finds that mean with a helper of its own, which chip integration does
not have. The view names instead a reference pin for each clock: the clock pin of the register whose early and late
arrivals lie nearest, at the worst of SS, TT and FF, to those of the register that the helper picks at each corner
alone. A comment gives the mean arrivals. For example, in revision B's functional view ``clk`` counts from
``gen_lane[0].u_edge_lane.tag_edge[0][5]$_DFF_P_/CLK``, within 0.60 ps of the helper's pick at each corner (mean
arrival 217.4 ps at SS, 159.2 ps at TT and 127.3 ps at FF). The view ends with ``set_propagated_clock [all_clocks]``, because it times the routed block.

A view needs only the hand-off folder and the kit's Liberty of one corner, the cells in all three Vts and the two SRAM
views. In OpenSTA, from any folder:

.. code-block:: tcl

   foreach lib $corner_liberty_files {
     read_liberty $lib
   }
   read_verilog ermine_swc.v
   link_design ermine_swc
   read_sdc ermine_swc_func.sdc
   read_spef ermine_swc.spef

``make handoff`` loads each view so, at SS, TT and FF, and compares the worst setup and hold slack at every port with
the slack that the mode's own constraints give on the routed layout, read as sign-off reads them. It fails when a view
does not load cleanly or any port differs by more than 1 ps. In the release build the largest differences are 0.82 ps
(A), 0.70 ps (B) and 0.83 ps (C), because one reference pin serves all three corners where sign-off takes the nearest
register at each corner alone.

The drivers (``BUFx4_ASAP7_75t_R``) and loads in the views are those assumed for the block on its own. At the chip
level the real drivers and loads replace them, and the Liberty views, which are written without the drivers, carry the
block's timing arcs.

Timing models
-------------

Each Liberty view is written in a session that has only its own corner's libraries loaded, from the functional mode's
constraints without the drivers, so that no other corner's delays and no assumed driver reach its arcs. The arcs are
nominal: the chip's on-chip variation derates apply to the block's cell as to any other. With 5% early and late on
it, each view gives every port's setup and hold slack within 3 ps of the routed layout at the same corner (at most
1.59 ps in release 1.3's views, 2.44 ps for revision D's ``dec_round_done`` hold at SS). For
revision A's views, ``clk`` to ``dec_rdata`` reads 468.1 ps latest and 284.1 ps earliest at SS, and 244.1 ps and 162.5
ps at FF, on the layout and on the view alike.

``make handoff`` checks this at SS, TT and FF. Both sides take the same plain constraints, which a model can carry:
each clock at 10 ns on its port, every clocked port at a delay of 0 against its own clock, the mode's loads and
derates, and no drivers. The layout is read with its extraction and the view on a top that holds only the block's
cell. The comparison must also reject the SS view renamed as the FF view, which is the error of a fast view written
with the slow corner loaded. It moves the read data's slack by about 227 ps.

Pin order
---------

The pins are placed by interface. Positions along an edge are the pin centres in um; across it, the notch pins' extent.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - edge
     - layer
     - order
   * - west (x = 0.15)
     - M4
     - Readout lane 0 at the north. Each lane ``g`` from south to north: ``ro_index[5g..5g+4]``,
       ``ro_llr[8g..8g+7]``, ``ro_valid[g]``, beside its crossbar tile. Lane 0 spans y = 156.49 to 172.72 and
       lane 7 y = 3.90 to 20.08, at a lane pitch of 21.8 um. ``ro_close`` at y = 88.28.
   * - notch, vertical inner edge (x = 176.288 to 176.688)
     - M6
     - From the inner corner going north: ``dec_ren`` (y = 108.94), ``dec_raddr[0..6]`` (109.14 to 110.35), then
       ``dec_rdata[0..319]`` ascending (lanes 0 to 4, 110.54 to 173.46).
   * - notch, horizontal inner edge (y = 105.440 to 105.840)
     - M5
     - From the inner corner going east: ``dec_round_done`` (x = 180.20), ``dec_round_slot[0..1]`` (181.21, 182.17),
       then ``dec_rdata[320..639]`` ascending (lanes 5 to 9, 194.46 to 262.19), each lane above its bank.
   * - south (y = 0.15)
     - M5
     - From the west: ``paddr[15..0]``, ``psel``, ``penable``, ``pwrite``, ``presetn``, ``pclk``, ``pready``,
       ``pslverr``, ``pwdata[31..0]``, ``prdata[31..0]`` (x = 3.18 to 31.93), ``scan_en``, ``scan_in[11..0]``,
       ``scan_out[11..0]`` (32.32 to 41.63), then ``rst_n`` (132.11) and ``clk`` (133.12) in the middle.

The exact positions of every pin are in the LEF abstract.

Scan
----

Twelve chains of 879 or 880 flops are stitched by location after placement. The flow writes their order beside the
layout (``scan_chains.txt``: chain, position, cell, instance, clock). The ASAP7 scan flop has only an inverted output,
so data may be inverted along a chain; the listing gives each element's cell, from which the polarity at
``scan_out`` follows. Chain 0 passes from ``pclk`` registers to ``clk`` registers through one lockup latch.

Revisions
---------

Three revisions are built from one repository: A (the base), B (A with the first ECO) and C (B with the second). ``make
eco1_handoff`` and ``make eco2_handoff`` write B's and C's views into ``build/ermine_swc_eco1/handoff`` and
``build/ermine_swc_eco2/handoff``, with the same files as above. Ports, pins, pin order, outline, macros and the clock
tree are the same in all three, so the pin table above holds for each, and the same abstract and SDC views apply apart
from their timing figures.

==================== ====================================================================================
revision             change at the ports and in the registers
==================== ====================================================================================
B                    Gathered magnitudes above 48 are taken as 48 before boxplus, so weights change
                     wherever a slot held 49 to 63. No register or port changes.
C                    Weights round half up and saturate at 255 instead of wrapping. ``SATURATION``
                     (``0x800C``) holds one sticky flag a lane, cleared by writing 1 and by ``rst_n``.
                     Ten flops are added, on existing clock-tree leaves and in chains 2, 5 and 7, so those
                     chains grow to 885, 884 and 881 flops.
==================== ====================================================================================

Revisions D and E
-----------------

Revision D (level ``ermine_swc_spare``) is revision B's function built afresh with spare cells, and revision E (level
``ermine_swc_spare_eco2``) is revision C's function made from D by a change of metal and vias only. They are the
production pair: a chip carries D until ECO 2 is wanted and then E, which reuses every base mask of D. ``make
spare_handoff`` and ``make metal_eco_handoff`` write their views into ``build/ermine_swc_spare/handoff`` and
``build/ermine_swc_spare_eco2/handoff``, with the same files and checks as the block's. Their cell name stays
``ermine_swc``, since D and E replace B and C on a chip rather than sit beside them; no chip carries two of B, C, D and
E.

- At its ports D is revision B and E is revision C (the table under Revisions): the same ports, pin order on every
  edge, outline, supplies, notch pins, registers at the pins, reset and scan behavior and a round every 256 cycles.
  ``SATURATION`` reads 0 on D and holds the ten flags on E.
- D's crossbar column is sized from its own synthesis, which includes ECO 1's limit and is 0.4% larger than A's, so
  the APB and scan pins on the south edge lie 0.05 to 0.14 um east of B's and C's. Their order does not change, and the
  west, notch, ``clk`` and ``rst_n`` pins keep their places. D's abstract gives every position.
- D's twelve chains hold 886 or 887 elements, its 77 spare flops among them, and E's chains are D's, with the ten flags
  in spare flops. Each level's ``scan_chains.txt`` lists them.
- E's stream differs from D's only in metal and via layers. E's hand-off check lists every GDS layer on which a shape
  differs and fails on any layer below the first metal; in release 1.4 that is M2 to M7 and V1 to V6, as in the
  development build. E's abstract is D's, byte for byte (release 1.4); the timing views and SDC views are E's own.

Speed grade at 1.25 GHz
-----------------------

The speed grade (level ``ermine_swc_1250``) is revision C's function built afresh for ``clk`` at 0.800 ns. ``make
grade_handoff`` writes its views into ``build/ermine_swc_1250/handoff``, with the same files and checks as above; they
belong to the grade alone and do not mix with revision C's, whose cells, placement and routing differ.

- At its ports the grade is revision C: the same ports, pin order on every edge (the table above), outline, supplies,
  notch pins and their places, registers at the pins, reset and scan behavior, ``SATURATION`` register and a round every 256 cycles, with the round-done pulse
  268 cycles after the last measurement. Only the chains' contents differ, since scan is stitched by location on the
  grade's own placement: its twelve chains hold 880 or 881 elements each (chain 0 with its lockup latch), and the
  grade's ``scan_chains.txt`` lists them.
- The floorplan script sizes the crossbar column from the synthesized area, which is 0.3% larger in the grade, so the
  column is 0.23 um wider: the map rows stand 0.23 um further east, and the APB and scan pins, spread over the column
  on the south edge, lie up to 0.24 um east of revision C's (APB x = 3.18 to 32.12, scan 32.46 to 41.82 um). Their
  order does not change; the banks, the west and notch pins, ``clk`` and ``rst_n`` keep their places. The grade's
  abstract gives every position.
- ``clk`` runs at 0.800 ns; ``pclk`` and scan shift stay at 10 ns. The port budgets are the same absolute times as the
  1.125 GHz block's (readout inputs 480 ps, decoder address and read enable 320 ps, read data and round-done 350 ps
  with 4 fF), so the block's side of each port path is 88 ps shorter. The one-period bounds of the SDC views (resets,
  scan ports, lockup latch, crossings) are 800 ps.
- The grade's views name their own reference pins, found on the grade's tree as described under Timing constraints.
  Where no register's arrival lies within 1 ps of the helper's pick at every corner, the view takes the register whose
  differences from the picks span the least and states the middle of that span as an offset in its comments; the
  budgets against that clock carry it, less at inputs and more at outputs. In the development build that was so for
  ``clk`` in the grade's shift view, and the release record gives the views as built.

Eight-lane derivative
---------------------

The derivative (level ``ermine_swc_l8``) is revision C's function with eight edge lanes and 16 macros in its own,
smaller L: a 241.056 x 160.38 um bounding box less the 80.352 x 64.26 um north-east corner, with the notch's inner
corner at (160.704, 96.12) um. ``make l8_handoff`` writes its views into ``build/ermine_swc_l8/handoff`` with the same
kinds of file and checks as the block's. Every view names the cell ``ermine_swc_l8`` (``ermine_swc_l8.gds``,
``ermine_swc_l8.lef``, ``ermine_swc_l8.v``, ``ermine_swc_l8.spef``, ``ermine_swc_l8_SS.lib`` and likewise at TT and FF,
``ermine_swc_l8_func.sdc`` and ``ermine_swc_l8_shift.sdc``), so that it can sit beside the ten-lane block on one chip.
The layout inside is built as ``ermine_swc`` and renamed at hand-off, and the hand-off check compares the cell name and
the pins across the views and the renamed stream's shapes with the signed-off stream's.

At its ports the derivative is revision C with ``LANES = 8``:

- ``dec_rdata`` has 512 bits, lane ``l`` at ``[64l+63:64l]`` for lanes 0 to 7, and ``dec_raddr``, ``dec_ren``,
  ``dec_round_done`` and ``dec_round_slot`` are the block's. A round is 2,048 edges every 256 cycles, with the
  round-done pulse 268 cycles after the last measurement.
- ``PARAM`` reads 8. Map windows of lanes 8 to 15 (``paddr[14:11]`` of 8 or more, ``0x4000`` to ``0x7FFF``) answer
  PSLVERR with no effect, as doc/interface.rst gives for lanes at or above ``LANES``. ``SATURATION`` holds eight flags,
  and its bits 31 to 8 read 0.
- Clocks, budgets, drivers, loads, resets, supplies on M9, and signals on M1 to M7 are the block's. The twelve scan
  chains hold 764 or 765 elements each (chain 0 with its lockup latch), as the derivative's ``scan_chains.txt`` lists.

Pins are placed by the block's rule. Positions along an edge are pin centres in um:

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - edge
     - layer
     - order
   * - west (x = 0.15)
     - M4
     - Readout lane 0 at the north, each lane ``g`` from south to north as in the block: lane 0 spans y = 142.04 to
       156.78 and lane 7 y = 3.61 to 18.30, at a lane pitch of 19.78 um. ``ro_close`` at y = 80.17.
   * - notch, vertical inner edge (x = 160.304 to 160.704)
     - M6
     - From the inner corner going north: ``dec_ren`` (y = 99.22), ``dec_raddr[0..6]`` (99.47 to 100.75), then
       ``dec_rdata[0..255]`` ascending (lanes 0 to 3, 101.01 to 157.26).
   * - notch, horizontal inner edge (y = 95.720 to 96.120)
     - M5
     - From the inner corner going east: ``dec_round_done`` (x = 164.22), ``dec_round_slot[0..1]`` (165.23, 166.19),
       then ``dec_rdata[256..511]`` ascending (lanes 4 to 7, 184.67 to 238.00), each lane above its bank.
   * - south (y = 0.15)
     - M5
     - From the west: the APB ports in the block's order (x = 3.13 to 29.87), ``scan_en``, ``scan_in[11..0]``,
       ``scan_out[11..0]`` (30.20 to 38.84), then ``rst_n`` (131.39) and ``clk`` (132.40), just east of south map 7.

The middle of the south edge, where the block has ``clk`` and ``rst_n``, lies under south map 7 in the derivative, so
the two pins stand at the nearest stretch of edge clear of the macros. The derivative's abstract gives every position.
