DRC windows of the final layouts
================================

Sign-off's drc check runs the flow's KLayout deck on windows of 10 um: the die's bounding box of 265.2 x 176.6 um is
cut into 27 x 18 = 486 windows, and each run draws 98 of them (a fifth), ``--seed`` giving another draw. Further draws
were run with ``signoff run CONFIG --only drc --seed N --out FOLDER`` on the final layout of each revision, and
flow/drc_windows.py counts the distinct windows over the runs (the window of each ``drc/window*.gds`` by the centre of
its clipped layers) and, with ``--eco START.def FINAL.def``, the windows that hold a cell that an ECO added or a wire
of a net whose routing it changed (the net's routing in the final DEF differs from the start's).

Every run below passed drc (no marker outside the rules that stock blocks break too). Each run's report names the
final DEF by its sha256, and all are on the layouts of the release build:

=========  ===================  ===================================================================================
revision   final DEF (sha256)   draws
=========  ===================  ===================================================================================
A, base    dffe2826ebb6fe9b...  14: the default draw of the build of 19ae6c4, of the release build and of its ``--release`` run; seeds 2 to 8 and 21 to 24
B, ECO 1   70a928549c5b6776...  8: the default draw of both builds, the ``--release`` run; seeds 1 to 5
C, ECO 2   fbf7c018f1026165...  16: the default draw of the release build and of its ``--release`` run; seeds 1 to 14
=========  ===================  ===================================================================================

The GDS streamed from one DEF in two builds differs only in the structures' date records (1,230 bytes of
127,386,980).

Result
------

.. code-block:: text

   == A
   distinct windows over 14 runs: 269 of 486
   == B
   distinct windows over 8 runs: 230 of 486
   ECO windows: 47 hold one of 100 added cells or a wire of 226 nets routed again; 46 of them drawn, 1 not
   not drawn: 12,5
   == C
   distinct windows over 16 runs: 286 of 486
   ECO windows: 107 hold one of 400 added cells or a wire of 648 nets routed again; 84 of them drawn, 23 not
   not drawn: 1,2 2,2 5,2 5,3 6,3 7,2 7,3 8,2 9,2 10,2 10,3 11,2 12,2 12,3 14,2 14,3 15,2 15,3 16,3 17,2 17,7 20,6 23,5

- **A.** 269 of the 486 windows were drawn. The 63 windows that lie wholly in the notch (columns 18 to 26, rows
  11 to 17) hold no layout and were never drawn; of the 423 others, 154 were not drawn either. The draw favours
  windows with more layout: those over the SRAM macros, which the deck takes as black boxes, and along the top and
  bottom edges came up least. The goal of drawing every window of A was not reached.
- **B.** 46 of the 47 windows that hold one of ECO 1's 100 cells or a wire of its 226 rerouted nets were drawn.
- **C.** 84 of the 107 windows of ECO 2's 400 cells and 648 rerouted nets were drawn. Most of those left out lie
  in row 2 (y 19.6 to 29.4 um), where the ten-lane clear and flag nets cross the banks.

A window that an ECO did not touch holds the same cells in the same places and the same wires as in the revision
before it, since the stage locks every start cell and only reroutes the nets counted here, so A's draws stand for
those windows of B and C as well.

The windows not drawn were not checked by any other means; the README does not claim the whole die.
