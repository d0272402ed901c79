Integration notes
=================

Ermine-SWC is one flat hard block, ``ermine_swc``, built with ten edge lanes. Its outline is an L: a 265.25 x 176.58 um
bounding box less the 88.56 x 70.74 um north-east corner, which the decoder occupies. The origin is the south-west
corner of the bounding box. Figures here come from the layout flow's reports of the ten-lane build.

Outline and supplies
--------------------

- Signals use M1 to M7. The block's supply pins are its M9 straps (VDD and VSS); M8 and M9 inside the outline belong to
  the block's grid.
- The notch has no cells, no grid and no wires. The block's pins on the notch edges stand 0.1 um inside the outline,
  because the router treats everything outside the L as an obstruction, so the decoder's wires must reach 0.1 um into
  the block.
- Static IR drop inside the block is held to 3% per rail. A chip-level grid above it adds its own drop, which must be
  budgeted at the chip.

Clocks and resets
-----------------

``clk`` (0.888 ns) and ``pclk`` (10 ns) are asynchronous and enter on the south edge. Both resets are asynchronous,
active low, and must be held for at least 60 ns with both clocks running (doc/interface.rst, Resets). In scan shift
both clocks must run at 10 ns in phase.

Every functional port other than the clocks and resets is registered next to its pin. The budgets that the block meets
are those of the specification: readout inputs 480 ps, decoder address and read enable 320 ps, read data and round-done
350 ps with a 4 fF load, APB 4 ns each way against ``pclk``, and 4 ns on every port in shift.

Pin order
---------

The pins are placed by interface. Positions are the pin centres in um.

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
   * - notch, vertical inner edge (x = 176.44)
     - M6
     - From the inner corner going north: ``dec_ren`` (y = 108.94), ``dec_raddr[0..6]`` (109.14 to 110.35), then
       ``dec_rdata[0..319]`` ascending (lanes 0 to 4, 110.54 to 173.46).
   * - notch, horizontal inner edge (y = 105.59)
     - M5
     - From the inner corner going east: ``dec_round_done`` (x = 180.20), ``dec_round_slot[0..1]`` (181.21, 182.17),
       then ``dec_rdata[320..639]`` ascending (lanes 5 to 9, 194.46 to 262.19), each lane above its bank.
   * - south (y = 0.15)
     - M5
     - From the west: ``paddr[15..0]``, ``psel``, ``penable``, ``pwrite``, ``presetn``, ``pclk``, ``pready``,
       ``pslverr``, ``pwdata[31..0]``, ``prdata[31..0]`` (x = 3.18 to 31.93), ``scan_en``, ``scan_in[11..0]``,
       ``scan_out[11..0]`` (32.32 to 41.63), then ``rst_n`` (132.11) and ``clk`` (133.12) in the middle.

The exact positions of every pin are in the LEF abstract, which the layout flow writes with the other views.

Scan
----

Twelve chains of 879 or 880 flops are stitched by location after placement. The flow writes their order beside the
layout (``scan_chains.txt``: chain, position, cell, instance, clock). The ASAP7 scan flop has only an inverted output,
so data may be inverted along a chain; the listing gives each element's cell, from which the polarity at
``scan_out`` follows. Chain 0 passes from ``pclk`` registers to ``clk`` registers through one lockup latch.
