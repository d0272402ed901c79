Crossbar tiles as placement regions (eight lanes)
=================================================

The plan puts the eight crossbar tiles in a column down the west edge, tile g beside readout lane g's pins. We tried
that as eight placement regions, one per tile with its staging, compose and level-1 cells, on the eight-lane netlist.

Global routing then put 15 to 21% of the die over routing capacity, against 0% without the regions, and the wirelength
doubled. The cause is the level-2 gather: every tile sends 16 ports x 6 bits to level 2, so pinning the tiles to the
west edge stretches 768 wires over the full height of the column, while the lanes' select replicas also have to reach
every tile.

Without regions the placer keeps each tile's cells together, clustered around level 2 in the middle of the column,
and the eight-lane placement reached +76.2 ps WNS and 0 TNS at SS after repair and detailed placement (ideal clocks,
hold -6.8 ps before the tree), with 5 overflowing gcell edges in the estimate and 0.2% of the die over 100%. The regions
were dropped, and the plan now says so.
