Release 1.4
===========

The release run of Ermine-SWC at one commit: revisions A (base), B (ECO 1) and C (ECO 2) of the ten-lane block at
1.125 GHz, the 1.25 GHz speed grade of revision C (level ``ermine_swc_1250``), the eight-lane derivative of revision
C (level ``ermine_swc_l8``), revision D (level ``ermine_swc_spare``, revision B's function built afresh with spare
cells) and revision E (level ``ermine_swc_spare_eco2``, ECO 2 on D's base in metal and vias only; runs/spare_eco.rst).

Build
-----

A clean clone of commit 2797ec3, with build/ an empty folder, ran ``make signoff THREADS=8`` in about 3.5 hours
(12,521 s, 07:17 to 10:46): every stage to GDS, both ECOs, the grade's, the derivative's and D's layouts and E's
metal-only stage (23 minutes); then three lanes side by side: the sign-off command with ``--release`` on each of
the seven configurations in turn, each compared with the committed runs/signoff.csv, and the equivalence and hand-off
views of each level in two view lanes; then the project's own checks, the spare reports, the worst paths, revision C
at the grade's period, the grade's, the derivative's and the spares' cost, the log excerpt and the table of figures.

.. code-block:: text

   PASS gds
   PASS eco
   PASS grade
   PASS l8
   PASS spare
   PASS metal_eco
   PASS release_base
   PASS release_eco1
   PASS release_eco2
   PASS release_grade
   PASS release_spare
   PASS release_metal_eco
   PASS release_l8
   PASS final_equiv
   PASS handoff
   PASS eco1_equiv
   PASS eco1_handoff
   PASS eco2_equiv
   PASS eco2_handoff
   PASS grade_equiv
   PASS grade_handoff
   PASS l8_equiv
   PASS l8_handoff
   PASS spare_equiv
   PASS spare_handoff
   PASS metal_eco_equiv
   PASS metal_eco_handoff
   PASS checks
   PASS eco1_checks
   PASS eco2_checks
   PASS grade_checks
   PASS l8_checks
   PASS spare_checks
   PASS metal_eco_checks
   PASS spare_report
   PASS metal_eco_report
   PASS worst_paths_all
   PASS grade_baseline
   PASS grade_cost
   PASS l8_cost
   PASS spare_cost
   PASS signoff_excerpt
   PASS release_table

   signoff: 43 steps passed, 0 failed

All 43 steps passed at one commit, the table step included, with the lock compared in each run. runs/signoff.csv
holds the figures that each ``--release`` run was compared with (its ``record`` check): A's, B's, C's, the grade's and
the derivative's rows are release 1.3's, and D's and E's rows were recorded with ``--record`` on a development build of
the same layouts and committed (3cd4f58, 3d9ae85) before this run. Nothing else ran on the machine beside the release,
and CI ran after it. The closing lines of the run:

.. code-block:: text

   memory peak: 27180 MB used at 08:15:30 (build/signoff/memory.log)
   signoff: 43 steps passed, 0 failed

Memory
------

``make signoff`` logs the machine's used memory (``free``) every 20 s: 626 samples, with the peak of 27,180 MB at
08:15:30, three minutes into revision C's sign-off run with both view lanes at work, and about 10 to 22 GB for most
of the three lanes (07:39 to 09:47). A sign-off run's processes reached about 25 GB on the development build (D 24.7, E 24.3 GB), so the seven
sign-off runs go one at a time; the peak leaves about 21 GB of the machine's 48.3 GiB free.

Layouts
-------

.. code-block:: text

   final DEF     895ef832c4083ec4347f50b857eb0cdea94552cf3c223dd7d46bd8aff1ac3089   A (release 1.3: the same)
   final DEF     f766ba6a5d8285044ba44718e9df80a4d6f0f718c82ac52933ba52a3ad7b6072   B (release 1.3: the same)
   final DEF     7e0841f07273931bbf44a2b0bb73ef4c4ed788897431f4d0ed9bc4e22372a2e1   C (release 1.3: the same)
   final DEF     5a294691e95000d5432b918e6cca2020badb25fd8d6fe7f3ec0fe1d8a6fbd4ea   grade (release 1.3: the same)
   final DEF     fb30d918c91945e7c23d34f52a9e28f7d4d58caf9560a5ca29b591148e2b8fc0   derivative (release 1.3: the same)
   final DEF     517cf16df01a43de1cfcc4a8a3ccf858f7b79a971508abbf98a8f3f827988222   D (the development build: the same)
   final DEF     3aa0002069d2868a1c5469fb274382f1d3123b7c038d7969a5b6c83f1c0dda82   E (the development build: the same)

Sign-off
--------

Verdict lines of the seven ``--release`` runs, all of the same build (runs/signoff_release.txt holds an excerpt of
their logs). The lock was compared in every run (``PASS lock``), the derivative's against its own limits
(signoff/ermine_swc_l8.limits.toml), D's and E's against the block's.

.. code-block:: text

   SIGNOFF PASS ermine_swc-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ermine_swc-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ermine_swc-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ermine_swc_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ermine_swc_l8: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ermine_swc_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ermine_swc_spare_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

D: setup +68.1 ps at SS, +232.0 at TT and +270.2 at FF; hold +33.1, +18.6 and +7.3 ps; shift +456.3 ps setup at SS
and +7.3 ps hold at FF; 47,439 cells at synthesis and 59,437 placed; its frozen check (5 items) against its own filled
database. E: setup +42.7, +231.6 and +271.1 ps; hold +33.3, +18.2 and +8.3 ps; shift +456.3 and +8.3 ps; its frozen
check (6 items: base layers, ports, pins, pin order, outline and clock tree, against D's final DEF) and its goals (4,
``cells_added + cells_moved + cells_removed`` at 0 among them) pass. Sign-off's draw leaves the same three packer
mutants as survivors on D and E as on the other levels (96.7% and 90.0%); the packer's unit bench, in CI, catches them
(tb/test_plan.rst, Packer unit bench).

Own checks
----------

Closing lines of each level's own checks in the release run. D's and E's (``make spare_checks``, ``make
metal_eco_checks``) read their own databases and sign-off reports and write into their own checks and checks_work
folders; D's include the floorplan check on its placed layout, and E's the reset simulation's failing case with lane
0's flag reset cut.

.. code-block:: text

   A, B, C, grade:  checks: 5 passed, 0 failed   (each: scan_shift 12 of 12 chains, reset_sim 8 and 8, slvt_share,
                    clock_tree 6, ir_check 2)
   derivative:      floorplan_check: 7 passed, 0 failed; checks: 5 passed, 0 failed
   D:               floorplan_check: 7 passed, 0 failed; checks: 5 passed, 0 failed
   E:               checks: 5 passed, 0 failed; reset_sim rejected the bad input, as it must

   D  PASS outline: 6 corners, 265.248 x 176.580 um with the notch corner at (176.688, 105.840); fixed 265.248 x 176.580 at (176.688, 105.840)
   D  PASS utilization: 46.7% of the L's core (8688 um2 cells, 9831 um2 macros, 39623 um2 core); 42 to 50% allowed
   D  PASS pin_sides: 878 pins on their interfaces' edges
   D  PASS slvt_share: 433 of 59437 cells are SLVT, 0.73 % (limit 28 %)
   D  PASS skew/clk/ss: 29.4 ps among 10415 registers (limit 60 ps)
   D  PASS VDD: 1.9303 % of the supply, 13.5 mV (limit 3 %)
   D  PASS VSS: 1.3757 % of the supply, 9.63 mV (limit 3 %)
   E  PASS slvt_share: 433 of 59437 cells are SLVT, 0.73 % (limit 28 %)
   E  PASS skew/clk/ss: 29.3 ps among 10415 registers (limit 60 ps)
   E  PASS VDD: 1.9303 % of the supply, 13.5 mV (limit 3 %)
   E  PASS VSS: 1.3759 % of the supply, 9.63 mV (limit 3 %)
   E  FAIL SATURATION read: answered, pslverr 0, data 0000000X   (the failing case: spare_lane4_1 on lane 0's flag, reset cut)

The reset simulation now has 8 checks on every level (the ``SATURATION`` read joined the 7 of release 1.3). D's and E's
twelve chains of 886 or 887 flops shift through, with D's 77 spare flops and E's ten used ones in them. Equivalence of
each final netlist with its RTL passed (``final_equiv``, ``eco1_equiv``, ``eco2_equiv``, ``grade_equiv``, ``l8_equiv``,
``spare_equiv``, ``metal_eco_equiv``), E's against revision C's RTL. The spare reports (``spare_report``,
``metal_eco_report``) each pass 3 of 3 and reject their failing case:

.. code-block:: text

   D  spare cells: 1771 with 100 ties, 2.98 % of 59437 placed cells, in 78 clusters
   D  PASS reach: the farthest of 57666 standard cells is 21.2 um from a cluster's centre (_083998_); 20 (0.03 %) lie beyond 20 um
   D  PASS flop power at TT (default activity, an estimate): 77 of 77 spare flops, 0.1490 mW, of it 0.1368 mW inside the cells
   E  PASS flop power at TT (default activity, an estimate): 77 of 77 spare flops, 0.1968 mW, of it 0.1449 mW inside the cells
   PASS the spare report rejected tests/cases/spare_listing_kind.sed

E's spare flops draw more: ten of them now hold lane flags, whose D inputs carry logic, while D's spare flops have
their D inputs tied, so the timer's default activity toggles E's ten and none of D's.

Hand-off checks
---------------

Each level's hand-off step:

.. code-block:: text

   PASS 651 of 651 notch pins reach the edge of the L                     (A, B, C, the grade, D and E)
   PASS 523 of 523 notch pins reach the edge of the L                     (derivative)
   PASS the hand-off check rejected tests/cases/handoff_abstract_release_1.0.lef: its notch pins stop short of the edge   (every ten-lane level)
   PASS the hand-off check rejected tests/cases/handoff_abstract_l8_short.lef: its notch pins stop short of the edge     (derivative)
   PASS 42 of 42 wires land on the layout's own pin metal                 (A, B, C, the grade, D and E)
   PASS 34 of 34 wires land on the layout's own pin metal                 (derivative)
   handoff_sdc: 6 passed, 0 failed                                        (every level, every port within 1 ps)
   handoff_pin_order: 4 passed, 0 failed                                  (every level)
   handoff_liberty: 3 passed, 0 failed                                    (every level: SS, TT and FF, every port within 3 ps)
   PASS the Liberty comparison rejected tests/cases/handoff_liberty_slow_as_fast.sed                            (every level)
   PASS stream: 44 layers and 880 texts of ermine_swc the same as the signed-off ermine_swc                    (D and E)
   PASS stream of ermine_swc against build/ermine_swc_spare/final/ermine_swc.gds: 12 of 44 layers differ, all of them metal or via   (E)
   PASS the view check rejected tests/cases/handoff_stream_instance_moved.py                                   (E)

The cross-view checks (names and shapes), the pin-order check and E's layer list each rejected their broken copy.
The layers of E's stream that differ from D's, from build/ermine_swc_spare_eco2/handoff/work/layers.rpt: M2, V1, V2,
M3, V3, M4, V4, M5, V5, M6, V6 and M7 (20/0 to 70/0); none below the first metal. With one NAND2 instance moved by one
site, 25 layers differ, 12 of them below the first metal, and the check fails as it must.

Each Liberty view against the routed layout at its own corner (doc/integration.rst, Timing models), the largest
difference of a port's setup or hold slack:

.. code-block:: text

   A          SS 1.59 ps   TT 1.20 ps   FF 0.91 ps
   B          SS 1.59 ps   TT 1.20 ps   FF 0.92 ps
   C          SS 1.59 ps   TT 1.20 ps   FF 0.91 ps
   grade      SS 1.58 ps   TT 0.90 ps   FF 0.61 ps
   derivative SS 1.42 ps   TT 0.78 ps   FF 0.56 ps
   D          SS 2.44 ps   TT 1.77 ps   FF 1.32 ps
   E          SS 2.43 ps   TT 1.75 ps   FF 1.32 ps

Each view is written in a session of its own corner, from the functional SDC without ``set_driving_cell``
(flow/handoff.tcl). D's largest difference, ``dec_round_done`` at SS, is why the tolerance is 3 ps since 1.4
(doc/integration.rst, Timing models).

DRC windows
-----------

The default draw of each ``--release`` run found no violation (each draw 98 of the die's 486 windows of 10 um, its
other markers in the 13 rules that stock blocks break too, which sign-off does not judge). flow/drc_windows.py on D's
and E's default draws of this build:

.. code-block:: text

   == D, --pins build/ermine_swc_spare/final/ermine_swc.def
   distinct windows over 1 runs: 98 of 486
   notch pin windows: 16 hold one of 651 notch pins; 2 of them drawn, 14 not
   not drawn: 17,11 17,12 17,13 17,14 17,15 17,16 17,17 19,10 20,10 21,10 22,10 23,10 25,10 26,10
   == E, --eco D.def E.def --pins E.def --same-gds D.gds E.gds
   distinct windows over 1 runs: 98 of 486
   ECO windows: 134 hold one of 0 added cells or a wire of 1293 nets routed again; 44 of them drawn, 90 not
   notch pin windows in which ermine_swc.gds differs from the start's stream: 1 hold one of 651 notch pins; 1 of them drawn, 0 not

D is a new layout, so its default draw stands for 98 of its 486 windows and 2 of its 16 notch pin windows. E's
windows that its change did not touch hold D's cells and wires. Of the 134 windows with a wire that differs from D's
(1,293 nets whose routing in E's DEF differs from D's: the 640 that the stage destroyed and routed again, and 653
others whose wires differ too, which the detailed router changed while it routed the 640; not traced net by net), E's draw covered 44; E's stream differs from D's in one notch pin window, which the draw
covered.

After the release run, further draws on the same build's layouts (runs/drc_windows.rst, Release 1.4), each passing
drc: 8 seeds on D drew all 16 of its notch pin windows (258 of 486 windows over 9 runs), and 5 seeds on E drew 104 of
its 134 windows with changed wiring (235 of 486 over 6 runs). The windows left out were not checked by any other
means; F6 stays open for them.

Hand-off views
--------------

A's, B's, C's, the grade's and the derivative's folders hold, file for file, release 1.3's views: all 45 files have the
sha256 listed in runs/release_1.1.rst, runs/release_1.2.rst and runs/release_1.3.rst. Nothing differs.

D's folder, build/ermine_swc_spare/handoff, from its manifest.txt, with sizes in bytes:

.. code-block:: text

   ermine_swc.gds          126,711,416  d548f37db7b715a22898a25d81f33fbad3cd069c06eb134079d78e9e26a681dc
   ermine_swc.v              8,184,859  1fc73ded1e631cd35a6c58cf4004a739773b84c1c28ecad8c501e6982f32464d
   ermine_swc.spef          91,114,541  31e3eea8ce24d91dfcc31e60efcd564ecc6efdbda192b5a801c4897ef3425402
   ermine_swc.lef              200,382  e416b1b8a1850460ce141bbe28c64743b2b7d8eaec59fd01deff42df1e3e3db5
   ermine_swc_SS.lib         2,199,419  a34283730bf68d40438c4abadd8eaf7d67339c87d62d832cd666800cb28905b4
   ermine_swc_TT.lib         2,213,783  d65faa795a63fc928f59af8d0d769296e97836d66bc08039739804fcfb5e7dd5
   ermine_swc_FF.lib         2,328,553  b663dcbd5319ac7b9bd6d87e77988822b83096ae667788f179a996445a5dfdfc
   ermine_swc_func.sdc           6,367  6a0603a348461841ee6a50955db93dcff27bfaac9cc4370a6ca07c04b745f262
   ermine_swc_shift.sdc          4,669  9d6bcc355a374c52fed83475a4ca3830baa28c1a314e547afaed38d511087a79

E's folder, build/ermine_swc_spare_eco2/handoff:

.. code-block:: text

   ermine_swc.gds          127,077,226  5acbbf5313ceae48535e976f8e6db6007ad4fb2dfbcdc0076d52c0c6cd72cc8f
   ermine_swc.v              8,205,837  813debd9352bc84fdd12beff030715a293b2bca448f1d613ee0f9b52dcfaedf3
   ermine_swc.spef          91,736,998  1f0cc5d79cf0792f2ee171c0f04b171eb4bf77321fb837698c4f5a232904e23d
   ermine_swc.lef              200,382  e416b1b8a1850460ce141bbe28c64743b2b7d8eaec59fd01deff42df1e3e3db5
   ermine_swc_SS.lib         2,195,884  8aa6f31e8b9b6bbf9fd4efbc98a62d2c5050b00f496195fbf0421c775db43220
   ermine_swc_TT.lib         2,213,469  c6ab9644d6aac8769ce19aa3492486572524e1fc68b6b687991a9e500f609b94
   ermine_swc_FF.lib         2,327,208  b546e442a6f3a66a81a9dd6565b2323ce2a0427d0e70414cc4f79d56fc151f42
   ermine_swc_func.sdc           6,582  7bff2903710c392b9a0db95ba0f5e8b59c7d72ceea490696bda3b4be2622cbd6
   ermine_swc_shift.sdc          4,669  25f39683d45e81036324d8ab3d9c659551c71d9f9ab8aa5494569bd0923a0963

These are the same files, byte for byte, as in the development build. Every view names the cell ``ermine_swc``, since
D and E replace B and C on a chip (doc/integration.rst). E's abstract is D's, byte for byte.

Against release 1.3
-------------------

- A, B, C, the grade and the derivative: final layouts and all hand-off files unchanged. The reset simulation reads
  ``SATURATION`` too (8 checks where release 1.3 had 7), and the Liberty comparison's tolerance is 3 ps (2 ps before).
- New: revisions D and E, their configurations, sources, spare and metal-only stages, layouts, views, checks, spare
  reports and costs; E's hand-off list of the layers that differ from D's, with its failing case.
- ``make signoff`` runs one ``--release`` run a level, without the recorded runs, which the development builds made,
  and logs memory; the release took 3.5 hours for seven levels where release 1.3's took 4.0 for five.
- The README's table gains D's and E's columns; runs/worst_paths.rst gains D's and E's columns.
