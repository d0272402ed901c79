Global-route congestion at the notch corner
===========================================

The plan expected the inner corner of the L to pinch the path from the crossbar to the banks, so we looked at the global
routes there on the routed base layout. It was built from commit 7910039, whose layout inputs are the same as those of
the signed-off layout of 0f2125f (the stage hashes match), with ``THREADS=8``. The picture is drawn by
``make congestion_picture`` from the global-route database saved after repair (``10_global_route.odb``) and reduced to
64 colours as doc/images/congestion_corner.png.

Router figures
--------------

From the route stage's report and log:

=============================================== ==========================================
figure                                          value
=============================================== ==========================================
overflow of the first global routes             20,973 tracks on 11,367 gcell edges
overflow after the router's own rerouting       12 tracks on 12 gcell edges
overflow in the final congestion report         0 on every layer, 13.44% of tracks used
tightest area that the router names             175.6 to 177.8 um by 106.0 to 108.3 um, 112%
die area above 100%                             0.0%
violations after detailed routing               0
=============================================== ==========================================

The tightest area sits on the corner itself, but its box reaches 1.1 um into the notch, and the router books the notch's
blocked tracks as used (every gcell inside the notch reads 36 of 36 horizontal tracks). We therefore read the gcells
ourselves.

Reading the gcells
------------------

For each 0.57 um gcell the picture takes the usage over the capacity of the horizontal layers (M2, M4, M6) and of the
vertical ones (M3, M5, M7), and shows the larger. A gcell's horizontal figure belongs to its edge to the east neighbour
and its vertical figure to the edge to the north, so edges that run into the notch or into a macro are left out for the
same reason as above. The window runs from 55 um west to 45 um east and from 50 um south to 35 um north of the corner
at (176.69, 105.84) um. The picture step printed:

.. code-block:: text

   die: 94250 gcells outside macros, 48 at or above 85%, 2 at or above 95%, 0 over 100%, highest 100%
   window: 18870 gcells outside macros, 17 at or above 85%, 0 at or above 95%, 0 over 100%, highest 92%

What the picture shows
----------------------

No gcell edge is over capacity. The hot spot of the window is a strip 1.7 um wide and 7 um tall along the notch's
vertical inner edge, right above the corner (x 175.0 to 176.7 um, y 105.5 to 112.3 um), where 14 gcells use 86 to 92%
of their tracks, nearly all of it on the vertical layers. A query of the global-route guides on M3, M5 and M7 in that
strip found 95 nets: 80 bits of ``dec_rdata`` of lanes 0 to 4, all of ``dec_raddr`` and ``dec_ren``, and seven nets
behind the input buffers of those ports. The strip is the decoder port itself. The read address enters at the corner and
runs south to the banks, and the read data of the lanes whose pins sit on the vertical edge climb past the corner to
their pins.

The path from the crossbar to the banks runs under the corner (x 150 to 198 um, y 56 to 105 um). Its gcells use 29% of
their tracks at the median and 47% at the 90th percentile, and 0.2% of them pass 70%. The die's highest gcells are not
at the corner at all. The one at 100% (75.2 to 75.8 um by 90.1 to 90.6 um, horizontal) and the one at 97% lie in the
crossbar, between the two map rows.

============================== ============ =============
gcells outside macros          whole die    corner window
============================== ============ =============
above 50%                      11,525       2,250
above 70%                      1,012        183
above 85%                      48           17
above 95%                      2            0
over 100%                      0            0
mean usage                     28%          32%
============================== ============ =============

Not checked: the database keeps only the routes after repair, so the 11,367 edges that overflowed in the first pass
cannot be placed on the picture. The net query in the strip was run once by hand on the same database and is not part
of the flow.
