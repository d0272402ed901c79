Lane sweep at synthesis
=======================

The edge-lane count is chosen at the first synthesis, to come nearest the planned 50,000 cells. The full RTL was
synthesized at the slow corner with registers kept and before scan, once for each legal count (``make synth LANES=n``):

====== ======= ================
lanes  cells   change per lane
====== ======= ================
7      36,723
8      40,571  3,848
9      43,508  2,937
10     47,377  3,869
====== ======= ================

A lane costs about 3,550 cells against the 1,500 first estimated, because each lane brings two crossbar gather ports,
and each port has a 32:1 mux and six level-1 flops in every one of the eight tiles. Ten lanes come nearest 50,000, so the
design is built with ``LANES = 10``. At ten lanes synthesis reported 10,557 flops, 323 clock gates, 7,084 um2 of
standard cells and 9,831 um2 of macros, with synthesis's own estimate of -18.4 ps WNS, which placement then recovered.

The floorplan had to be redrawn for 20 macros: the fixed crossbar column of 0.26 W left room for only four maps in each
row, so the column is now sized from its own area (see the ten-lane record in first_route.rst).
