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

Release 1.1: the windows of the notch pins
------------------------------------------

In release 1.1 the notch pins reach the edge of the L, so the 16 windows of 10 um that hold a notch pin (column 17,
rows 11 to 17, on the vertical edge; row 10, columns 18 to 26, on the horizontal one) hold new metal. Draws were
added until each of them had been drawn on A's new layout (final DEF 895ef832..., GDS e7736a12...; the release build
of 1a34af2 and the development build of the same commit give both files byte for byte). Seeds were taken in turn; a
draw that held no notch pin window not yet drawn was stopped once its windows had been cut, and only whole runs are
counted below. ``flow/drc_windows.py --pins`` counts the windows that hold a notch pin:

=========  ==========================================================================================================
revision   draws on the release 1.1 layout, each passing drc
=========  ==========================================================================================================
A, base    11: the default draw of the release build's recorded run, of its ``--release`` run (the same windows) and
           of a development run on the same two files; seeds 101, 110, 151, 152, 157, 161, 301 and 302
B, ECO 1   2: the default draw of the recorded run and of the ``--release`` run (the same windows)
C, ECO 2   2: the default draw of the recorded run and of the ``--release`` run (the same windows)
=========  ==========================================================================================================

Seeds stopped after their draw, for want of a new notch pin window: 102 to 109, 153 to 156 and 158 to 160 on A, and
301 to 303 on C.

.. code-block:: text

   == A (11 runs)
   distinct windows over 11 runs: 258 of 486
   notch pin windows: 16 hold one of 651 notch pins; 16 of them drawn, 0 not
   == B (2 runs), --eco A.def B.def --pins B.def --same-gds A.gds B.gds
   distinct windows over 2 runs: 98 of 486
   ECO windows: 90 hold one of 100 added cells or a wire of 877 nets routed again; 42 of them drawn, 48 not
   notch pin windows in which ermine_swc.gds differs from the start's stream: 0 hold one of 651 notch pins; 0 of them drawn, 0 not
   == C (2 runs), --eco A.def C.def --pins C.def --same-gds A.gds C.gds
   distinct windows over 2 runs: 98 of 486
   ECO windows: 154 hold one of 500 added cells or a wire of 1526 nets routed again; 50 of them drawn, 104 not
   notch pin windows in which ermine_swc.gds differs from the start's stream: 1 hold one of 651 notch pins; 1 of them drawn, 0 not
   == C against B, --eco B.def C.def
   ECO windows: 99 hold one of 400 added cells or a wire of 649 nets routed again; 25 of them drawn, 74 not
   == A against the stream of its filled database (release 1.0's layout), --pins A.def --same-gds FILL.gds A.gds
   notch pin windows in which ermine_swc.gds differs from the start's stream: 16 hold one of 651 notch pins  (drawn counts omitted: no run of that stream)

B and C: where their layout differs from A's in a notch pin window, those windows needed draws of their own.
``flow/drc_windows.py --same-gds`` compares the merged shapes of two streams, layer by layer, in each of those windows:
B's GDS is the same as A's in all 16 (B's router moved the notch nets' wire ends onto the pin metal that A's stage had
drawn, runs/eco_revisions.rst), and C's differs from A's in one, column 18 row 10 at the inner corner, where ECO 2's
wiring runs. That window was drawn on C's own layout. The same comparison finds all 16 windows different between A and
the stream of A's filled database before the notch-pin stage (release 1.0's layout), so it does see a change of the
pins' metal.

The windows of the ECOs' own cells and wires were drawn only by the default draws of B and C in this release; the
further draws of release 1.0 were on the layouts before the notch pins changed. F6 stays open for the rest of the die.

Release 1.2: the 1.25 GHz grade
-------------------------------

The grade's final layout (level ``ermine_swc_1250``: final DEF 5a294691..., GDS f715cd77...; the release build of
d14afb9 and the development build of the same layout inputs give both files byte for byte) has its own cells and
wires, so its notch pin windows were drawn on it. Draws were run with ``signoff run signoff/ermine_swc_1250.toml --only
drc --seed N --out FOLDER`` in the development build, each naming those two files by their sha256 in its report, and
kept as before only where they drew a notch pin window not yet drawn; each kept draw ran whole and passed drc:

=========  ==========================================================================================================
run        notch pin windows drawn (column, row); new ones first
=========  ==========================================================================================================
default    18,10 24,10 (the development sign-off run; the recorded and ``--release`` runs of the release build draw
           the same windows)
seed 101   21,10 23,10 25,10; 18,10
seed 110   17,17 22,10 26,10; 21,10 24,10 25,10
seed 157   17,12 17,15 20,10; 21,10 23,10
seed 161   17,13; 21,10 24,10 25,10 26,10
seed 151   17,14; 21,10 23,10 26,10
seed 301   17,16; 24,10 25,10
seed 302   17,11; 21,10 22,10
seed 158   19,10; 17,11 17,15 20,10 22,10 24,10 26,10
=========  ==========================================================================================================

Seeds stopped after their windows were cut, for want of a new notch pin window: 152, 102 to 109, 153 to 156, 159
and 160. Window 19,10, on the horizontal edge east of the corner, holds little layout and so came up last.

.. code-block:: text

   == grade (9 runs), --pins build/ermine_swc_1250/final/ermine_swc.def
   distinct windows over 9 runs: 259 of 486
   notch pin windows: 16 hold one of 651 notch pins; 16 of them drawn, 0 not

Every kept draw reported only markers in the 13 rules that stock blocks break too (47,878 to 53,277 a draw), which
sign-off does not judge. F6 stays open for the rest of the grade's die, as for A, B and C: 259 of its 486 windows have
been drawn.

Release 1.3: the eight-lane derivative
--------------------------------------

The derivative's die of 241.1 x 160.4 um is cut into 25 x 17 = 425 windows, and each run draws 85 of them. Its final
layout (level ``ermine_swc_l8``, final DEF fb30d918...; the development build and the release build of 0d968d3 give
the same file) has 14 windows that hold a notch pin: column 16, rows 10 to 16, on the vertical edge, and row 10,
columns 17 to 23, on the horizontal one. Draws were run with ``signoff run signoff/ermine_swc_l8.toml --only drc
--seed N --out FOLDER`` on the development build and kept, as before, only where they drew a notch pin window not yet
drawn; each kept draw below ran whole and passed drc:

=========  ==========================================================================================================
run        notch pin windows drawn (column, row); new ones first
=========  ==========================================================================================================
default    18,10 (the development sign-off run)
seed 107   16,10; 18,10
seed 201   (none new); 18,10
seed 202   16,11 16,15; 16,10 18,10
seed 111   16,13; 18,10
seed 207   19,10 22,10; 16,13 18,10
seed 208   16,14 16,16 20,10; 18,10
seed 209   16,12; 18,10
seed 175   21,10; 16,10 18,10
seed 124   (none new); 18,10 22,10
seed 161   17,10; 18,10 20,10
seed 268   23,10; 18,10 20,10 22,10
=========  ==========================================================================================================

Seeds 101 to 106, 108, 109, 112 to 123, 151 to 160, 162 to 174, 203 to 206, 210 to 267 and 269 were stopped once
their windows had been cut, for want of a new notch pin window (a few were stopped by a full disk or for memory while
the release ran, and their draws are not counted). Seed 124 ran whole after an earlier attempt that the full disk
stopped.

.. code-block:: text

   == derivative (12 runs), --pins build/ermine_swc_l8/final/ermine_swc.def
   distinct windows over 12 runs: 251 of 425
   notch pin windows: 14 hold one of 523 notch pins; 14 of them drawn, 0 not

Every kept draw reported only markers in the 12 or 13 rules that stock blocks break too (40,334 to 42,490 a draw),
which sign-off does not judge. F6 stays open for the rest of the derivative's die: 251 of its 425 windows have been
drawn.

Release 1.4: revisions D and E
------------------------------

D's final layout (level ``ermine_swc_spare``, final DEF 517cf16d..., GDS d548f37d...) is a new implementation, so its
16 notch pin windows were drawn on it. Draws were run on the release build of 2797ec3 after the release run had ended,
with ``signoff run signoff/ermine_swc_spare.toml --only drc --seed N --out FOLDER -j 3``, each naming those two files by
their sha256 in its report. The grade's kept seeds were taken first, and they sufficed; each draw below ran whole and
passed drc:

=========  ==========================================================================================================
run        notch pin windows drawn (column, row); new ones first
=========  ==========================================================================================================
default    18,10 24,10 (the ``--release`` run)
seed 101   21,10 23,10 25,10; 18,10
seed 110   17,17 22,10 26,10; 21,10 24,10 25,10
seed 157   17,12 17,15 20,10; 21,10 23,10
seed 161   17,13 19,10; 21,10 24,10 25,10 26,10
seed 151   17,14; 19,10 21,10 23,10 26,10
seed 301   17,16; 24,10 25,10
seed 302   17,11; 18,10 21,10 22,10
seed 158   (none new); 17,11 17,15 19,10 20,10 22,10 24,10 26,10
=========  ==========================================================================================================

.. code-block:: text

   == D (9 runs), --pins build/ermine_swc_spare/final/ermine_swc.def
   distinct windows over 9 runs: 258 of 486
   notch pin windows: 16 hold one of 651 notch pins; 16 of them drawn, 0 not

E's final layout (level ``ermine_swc_spare_eco2``, final DEF 3aa00020..., GDS 5acbbf53...) holds D's cells on D's
sites, and differs from D's stream in metal and via layers only (runs/release_1.4.rst, Hand-off checks). Its windows
that matter are those where its wiring differs from D's, and the one notch pin window where its stream differs.
Draws on it were run the same way with signoff/ermine_swc_spare_eco2.toml, on the seeds 101, 110, 157, 161 and 151;
each ran whole and passed drc:

.. code-block:: text

   == E (6 runs), --eco D.def E.def --pins E.def --same-gds D.gds E.gds
   distinct windows over 6 runs: 235 of 486
   ECO windows: 134 hold one of 0 added cells or a wire of 1293 nets routed again; 104 of them drawn, 30 not
   not drawn: 4,2 5,2 5,3 6,2 6,3 6,4 7,2 7,3 8,1 8,2 8,3 8,4 9,0 10,0 10,4 11,0 11,4 12,0 13,0 14,4 16,7 16,13 16,14
              16,15 16,16 16,17 17,11 17,16 20,2 20,9
   notch pin windows in which ermine_swc.gds differs from the start's stream: 1 hold one of 651 notch pins; 1 of them drawn, 0 not

Every draw on D and E reported only markers in the 13 or 14 rules that stock blocks break too (45,923 to 50,648 a
draw on D, 46,038 to 50,040 on E), which sign-off does not judge. 104 of E's 134 windows with changed wiring were drawn; of the 30 left out, 21 lie in
rows 0 to 4 (y below 50 um), 6 in column 16 west of the notch's vertical edge, and 3 elsewhere (17,11, 17,16 and
20,9; the first two hold notch pins, where E's stream is the same as D's, and were drawn on D). F6 stays open for the
rest of D's die (258 of its 486 windows drawn) and for E's 30 windows left out, which were not checked by any other
means.
