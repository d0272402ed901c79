Release 1.2
===========

The release run of Ermine-SWC at one commit: revisions A (base), B (ECO 1) and C (ECO 2) of the ten-lane block at
1.125 GHz, and the 1.25 GHz speed grade of revision C (level ``ermine_swc_1250``, runs/speed_grade.rst).

Build
-----

A clean clone of commit d14afb9, with build/ an empty folder, ran ``make signoff THREADS=8`` in 8,562 s: every stage to
GDS, both ECOs and the grade's layout; then the sign-off command on A, B, C and the grade in turn with ``--record`` in
one lane, and beside it the equivalence of each final netlist and the hand-off views of each; then the project's own
checks, the worst paths, revision C timed at the grade's period, the grade's cost, the log excerpt and the table of
figures. 23 of its 24 steps passed and the last failed:

.. code-block:: text

   PASS gds
   PASS eco
   PASS grade
   PASS signoff_base
   PASS signoff_eco1
   PASS signoff_eco2
   PASS signoff_grade
   PASS final_equiv
   PASS eco1_equiv
   PASS eco2_equiv
   PASS grade_equiv
   PASS handoff
   PASS eco1_handoff
   PASS eco2_handoff
   PASS grade_handoff
   PASS checks
   PASS eco1_checks
   PASS eco2_checks
   PASS grade_checks
   PASS worst_paths_all
   PASS grade_baseline
   PASS grade_cost
   PASS signoff_excerpt
   FAIL release_table

   signoff: 23 steps passed, 1 failed

**The release table step failed, and this release is one step short of the rule that every step passes at one
commit.** The step reads the list of step outcomes (build/signoff/steps.txt), and at d14afb9 ``make signoff`` wrote
that list only after its last steps, so the table found no list: ``FAIL build/signoff/steps.txt: No such file or
directory``. Every sign-off, check, view and record step before it passed. Once ``make signoff`` had ended, ``make
release_table`` on the same build wrote the table from that build's reports (26 rows; the README's table is that file).
Commit 74ccc24 writes the list before the last steps and adds each last step to it as it ends; that fix was tried on a
short run of the same recipe (its list held each step, the last ones too) but a whole release run at that commit was
not made, since it takes about 2.4 hours. The commits after d14afb9 change only that recipe and records.

Layouts
-------

A's, B's and C's final DEFs have release 1.1's checksums, and the grade's is the same in the release build and in the
development build of the same layout inputs (on which its further DRC draws ran):

.. code-block:: text

   final DEF     895ef832c4083ec4347f50b857eb0cdea94552cf3c223dd7d46bd8aff1ac3089   A (release 1.1: the same)
   final DEF     f766ba6a5d8285044ba44718e9df80a4d6f0f718c82ac52933ba52a3ad7b6072   B (release 1.1: the same)
   final DEF     7e0841f07273931bbf44a2b0bb73ef4c4ed788897431f4d0ed9bc4e22372a2e1   C (release 1.1: the same)
   final DEF     5a294691e95000d5432b918e6cca2020badb25fd8d6fe7f3ec0fe1d8a6fbd4ea   grade, release and development builds

The core period became a variable of the constraints (888 ps unless a level sets it), flow/notch_trial.tcl now takes
its notch box and its drawing of the pins from the procedures that flow/notch_pins.tcl uses, and the notch-pin
stage's script changed with that; A, B and C still give release 1.1's final DEFs, GDS and hand-off files (below).

Sign-off
--------

Verdict lines of the recorded runs in the release run (runs/signoff.csv holds their figures; runs/signoff_release.txt
an excerpt of their logs) and of ``signoff run CONFIG --release`` on each configuration of the same build, run two at
a time once the sign-off lane had ended. The lock was compared in every run (``PASS lock``), the grade's against its
own limits (signoff/ermine_swc_1250.limits.toml).

.. code-block:: text

   SIGNOFF PASS ermine_swc-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ermine_swc-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ermine_swc-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ermine_swc_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ermine_swc-base: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS ermine_swc-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS ermine_swc-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS ermine_swc_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)

The grade's recorded run: setup +67.7 ps at SS, +153.0 at TT and +189.0 at FF; hold +27.8, +17.9 and +10.3 ps; shift
+498.3 ps setup at SS and +10.3 ps hold at FF; ``period_ns`` 0.8 and ``max_delays_ns`` 0.8; the bench at ``clk 0.800
ns`` with ``FIGURE round_cycles 256`` and ``FIGURE round_latency_cycles 268``; the frozen check against its own filled
database, 5 of 5. Mutants: the same three packer mutants survive on the grade as on A, B and C (tb/test_plan.rst,
Mutants), which no port can see; the bench is locked and was not changed.

Own checks
----------

Closing lines of ``make checks`` on each level in the release run (scan shift through all 12 chains, four-state
reset simulation of the synthesis and the final netlist, SLVT share, clock tree, IR reading of the sign-off report):

.. code-block:: text

   A:     scan_shift: 12 passed, 0 failed; reset_sim: 7 passed, 0 failed; reset_sim: 7 passed, 0 failed; slvt_share: 1 passed, 0 failed; clock_tree: 6 passed, 0 failed; ir_check: 2 passed, 0 failed; checks: 5 passed, 0 failed
   B:     scan_shift: 12 passed, 0 failed; reset_sim: 7 passed, 0 failed; reset_sim: 7 passed, 0 failed; slvt_share: 1 passed, 0 failed; clock_tree: 6 passed, 0 failed; ir_check: 2 passed, 0 failed; checks: 5 passed, 0 failed
   C:     scan_shift: 12 passed, 0 failed; reset_sim: 7 passed, 0 failed; reset_sim: 7 passed, 0 failed; slvt_share: 1 passed, 0 failed; clock_tree: 6 passed, 0 failed; ir_check: 2 passed, 0 failed; checks: 5 passed, 0 failed
   grade: scan_shift: 12 passed, 0 failed; reset_sim: 7 passed, 0 failed; reset_sim: 7 passed, 0 failed; slvt_share: 1 passed, 0 failed; clock_tree: 6 passed, 0 failed; ir_check: 2 passed, 0 failed; checks: 5 passed, 0 failed

The grade's figures: 190 of 57,521 cells SLVT (0.33%); ``clk`` skew 20.4 ps among 10,348 registers at SS (insertion
211.2 to 231.6 ps) and 14.7 ps at FF, ``pclk`` 7.6 and 7.1 ps; IR drop 2.10% on VDD and 1.48% on VSS. The clock-tree
check's own skew limit is 60 ps for every level; the tree stage holds the grade's registers to 40 ps (5% of 800 ps).

Equivalence of each final netlist with its RTL (the patched RTL for B, C and the grade) passed in the release run
(steps ``final_equiv``, ``eco1_equiv``, ``eco2_equiv``, ``grade_equiv``), besides sign-off's equiv and rtl checks.

Hand-off checks
---------------

Each level's hand-off step in the release run:

.. code-block:: text

   PASS 651 of 651 notch pins reach the edge of the L                      (A, B, C and the grade)
   PASS 651 of 651 notch pin shapes the same as the final DEF's            (A, B, C and the grade)
   PASS the hand-off check rejected tests/cases/handoff_abstract_release_1.0.lef: its notch pins stop short of the edge
   PASS 42 of 42 wires land on the layout's own pin metal                  (A, B, C and the grade)
   PASS 21 pins of the horizontal notch edge and 21 of the vertical one routed across the notch, 0 unrouted, 0 DRC violations
   handoff_sdc: 6 passed, 0 failed    largest port difference 0.82 ps (A), 0.70 ps (B), 0.63 ps (C), 0.89 ps (grade)
   handoff_check: 0 failed            Liberty views of SS, TT and FF, one corner a session

The grade's shift view counts ``clk`` from ``gen_lane[3].u_edge_lane.u_packer.address[2]$_DFFE_PP_/CLK`` with an
offset of +3.69 ps on its budgets, since no register lay within 1 ps of sign-off's picks at all three corners
(runs/speed_grade.rst, run 5); every other view of the four names a register within 1 ps and no offset. The pin order
of doc/integration.rst holds for the grade on every edge (its abstract's pins sorted along each edge give the same
sequence as A's); the APB and scan pins on the south edge stand up to 0.24 um further east, as the grade's crossbar
column is 0.23 um wider (doc/integration.rst, Speed grade at 1.25 GHz).

DRC windows
-----------

The default draw of each recorded and ``--release`` run found no violation, and neither did the further draws on A
(release 1.1) and on the grade (this release), runs/drc_windows.rst:

.. code-block:: text

   A:     11 draws on the same layout as release 1.1, 258 of 486 windows; all 16 windows that hold a notch pin drawn
   B, C:  the same layouts as release 1.1 and its stream comparisons with A
   grade: 9 draws, 259 of 486 windows; all 16 windows that hold a notch pin drawn (seeds 101, 110, 151, 157, 161, 301,
          302 and 158 beside the default draw)

Hand-off views
--------------

A's, B's and C's folders (build/ermine_swc/handoff, build/ermine_swc_eco1/handoff, build/ermine_swc_eco2/handoff)
hold, file for file, release 1.1's views: every one of their 27 files has the size and sha256 listed in
runs/release_1.1.rst (GDS, netlist, SPEF, abstract, Liberty at SS, TT and FF, and both SDC views). Nothing differs.

The grade's folder, build/ermine_swc_1250/handoff, from its manifest.txt, with sizes in bytes:

.. code-block:: text

   ermine_swc.gds          128,514,728  f715cd77432758b47b637a656c7d5ae7ab2036dbad453bd12dbd88ca5c8ffb75
   ermine_swc.v              7,991,447  04c6f54fe14f5b6e4a6b753c8ef8360d7dec0588968745a839e89391e1607e92
   ermine_swc.spef          89,189,634  d84983aa0c961ec0b6eec2c50c109477ac57329f18fe2bc46c1912220fb3a2e3
   ermine_swc.lef              201,632  5ee816c0d5fe8842cef77fd2b65aa615df90522627f4e1576f37e2ca910f3a38
   ermine_swc_SS.lib         2,259,276  dfec795cde02a234e71dfc4cc22d8955deba5f58963e6652ce62e52d3f48d6fc
   ermine_swc_TT.lib         2,338,964  dbe24c2f1f81e178372e685e7fbac190cd8984303d45fe547cb876586bd564e9
   ermine_swc_FF.lib         2,377,779  d7bdef16ef28395082a7b98656179dd280ee11a70bf4fb1f22c2d26694d40b9a
   ermine_swc_func.sdc           6,535  55a85917a0e3a1adc7f0aca4b95183a12aa7c2496fc1dc507c9956744926bffc
   ermine_swc_shift.sdc          5,085  a1b8735d769dce158fa436a9104356d1570e66e78b38565b83ad58b2fbf20fd0

Against revision C's views, the grade's differ in every file, since its cells, placement and routing are its own. Its
SDC views set ``clk`` to 800 ps with one-period bounds of 800 ps. Its abstract has the same outline and the same notch and
west pins as A's; 104 APB and scan pin shapes on the south edge lie 0.05 to 0.24 um further east, and the
obstructions of the south edge leave those pins' channels open where they now stand.

Against release 1.1
-------------------

- A, B and C: final layouts, GDS and all hand-off files unchanged (checksums above and in runs/release_1.1.rst).
- runs/worst_paths.rst: the crossbar level 1 row of A, B and C read 627.1 / 627.1 / 625.1 ps in release 1.1, the
  one-period bound of a scan input, because the script took the first path of a report that holds one path for each
  path group. It now takes the least slack: 173.1 / 173.1 / 173.2 ps, a register path in the crossbar. The other
  rows are unchanged. The table gains the grade's column.
- The README's table gains the grade's column and a row of the core clock.
