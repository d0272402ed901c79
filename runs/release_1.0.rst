Release 1.0
===========

The release run of Ermine-SWC: revisions A (base), B (ECO 1) and C (ECO 2) of the ten-lane block.

Build
-----

A clean clone of commit 61ac55e, with build/ an empty folder, ran ``make signoff THREADS=8`` in 8,744 s (every stage
to GDS, both ECOs, the sign-off command on A, B and C in turn with ``--record``, the project's own checks, the
equivalence of each final netlist, the hand-off views of each revision, the worst-path report, the log excerpt and
the table of figures). Sixteen of its 17 steps passed. ``eco1_handoff`` failed: revision B's shift-mode SDC view
moved every ``clk`` port's slack at SS by 1.17 ps against the mode's own constraints, over the 1 ps bar. Its reference
pin had been picked with the three corners loaded in one session. Commit c69bd8b picks it from arrivals read one
corner a session, as sign-off times them, and the three hand-off steps were run again on the same build at that
commit; they passed (largest port difference 0.82 ps in A, 0.70 ps in B, 0.83 ps in C). The commits between
61ac55e and c69bd8b change only the hand-off SDC scripts and tools/README.rst and remove an old log excerpt, so no
stage, sign-off run or check other than the hand-off views was rebuilt. A whole ``make signoff`` at c69bd8b was not
run.

.. code-block:: text

   PASS gds   (61ac55e)
   PASS eco   (61ac55e)
   PASS signoff_base   (61ac55e)
   PASS signoff_eco1   (61ac55e)
   PASS signoff_eco2   (61ac55e)
   PASS checks   (61ac55e)
   PASS eco1_checks   (61ac55e)
   PASS eco2_checks   (61ac55e)
   PASS final_equiv   (61ac55e)
   PASS eco1_equiv   (61ac55e)
   PASS eco2_equiv   (61ac55e)
   PASS handoff   (61ac55e)
   FAIL eco1_handoff   (61ac55e)
   PASS eco2_handoff   (61ac55e)
   PASS worst_paths_all   (61ac55e)
   PASS signoff_excerpt   (61ac55e)
   PASS release_table   (61ac55e)
   PASS handoff   (c69bd8b, same build)
   PASS eco1_handoff   (c69bd8b, same build)
   PASS eco2_handoff   (c69bd8b, same build)

Sign-off
--------

Verdict lines of the recorded runs in the release run (runs/signoff.csv holds their figures; runs/signoff_release.txt
an excerpt of their logs) and of ``signoff run CONFIG --release`` on each configuration of the same build, which
also compared the lock and the recorded figures. The lock check had nothing to compare in the first two recorded runs,
because the locked files were not reachable from the clone until then; it passed in the third and in each
``--release`` run.

.. code-block:: text

   SIGNOFF PASS ermine_swc-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ermine_swc-eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ermine_swc-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ermine_swc-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS ermine_swc-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS ermine_swc-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)

Own checks
----------

Closing lines of ``make checks`` on each revision in the release run (scan shift through all 12 chains, four-state
reset simulation of the synthesis and the final netlist, SLVT share, clock tree, IR reading of the sign-off report):

.. code-block:: text

   A: scan_shift: 12 passed, 0 failed; reset_sim: 7 passed, 0 failed; reset_sim: 7 passed, 0 failed; slvt_share: 1 passed, 0 failed; clock_tree: 6 passed, 0 failed; ir_check: 2 passed, 0 failed; checks: 5 passed, 0 failed
   B: scan_shift: 12 passed, 0 failed; reset_sim: 7 passed, 0 failed; reset_sim: 7 passed, 0 failed; slvt_share: 1 passed, 0 failed; clock_tree: 6 passed, 0 failed; ir_check: 2 passed, 0 failed; checks: 5 passed, 0 failed
   C: scan_shift: 12 passed, 0 failed; reset_sim: 7 passed, 0 failed; reset_sim: 7 passed, 0 failed; slvt_share: 1 passed, 0 failed; clock_tree: 6 passed, 0 failed; ir_check: 2 passed, 0 failed; checks: 5 passed, 0 failed

Skew and SLVT per revision are in the README's table. Equivalence of each final netlist with its RTL (the patched RTL
for B and C) passed in the release run (steps ``final_equiv``, ``eco1_equiv``, ``eco2_equiv``), besides sign-off's
equiv and rtl checks.

DRC windows
-----------

Sign-off's drc check draws 98 of the 486 windows of 10 um in each run. Further draws with other seeds on the final
layouts of this build (runs/drc_windows.rst, counted by flow/drc_windows.py) found no violation:

.. code-block:: text

   A: 14 draws, 269 of 486 windows (the 63 wholly in the notch hold no layout and are never drawn)
   B: 8 draws, 46 of the 47 windows that hold an ECO 1 cell or rerouted wire
   C: 16 draws, 84 of the 107 windows that hold an ECO 2 cell or rerouted wire

Hand-off views
--------------

Each revision's folder (build/ermine_swc/handoff, build/ermine_swc_eco1/handoff, build/ermine_swc_eco2/handoff)
after the hand-off steps at c69bd8b, from its manifest.txt, with sizes in bytes:

Revision A:

.. code-block:: text

   ermine_swc.gds           127,386,980  98a338171ab2dcc37583af05829daa66b5ecbc57302109e97e413552889ccd7d
   ermine_swc.v               7,994,374  6c5b24ccf22f5fcbf5e18a1c4ce179a7c99d8537e61eacbf5583f23fcce2f916
   ermine_swc.spef           90,677,773  d61b9583fa5c1749d1d5ce45a4e9bf709e378f357e8c4ce764a3915749ad352a
   ermine_swc.lef               201,404  eed613541187c3f69c343977e9b46d6c4ef927e13c468b4145219d6ffb16e98f
   ermine_swc_SS.lib          2,152,044  f95594b217e30c3a374eeb22bb2fcd8649187cdcac40beef9c0b9cd512bd37b3
   ermine_swc_TT.lib          2,355,630  2e37bca27f3834df1f3f5d44176df53f6fde99cf04adb003ff0bffb2138002a9
   ermine_swc_FF.lib          2,301,314  8fb327625440b030dc32ad7093d2c472c76497c993b744520e3bd76ca9ea2a4c
   ermine_swc_func.sdc            6,373  c805725d150739fce5623d2295ed1b1171050860f4ec0e44ab1dc4cc8eee112a
   ermine_swc_shift.sdc           4,710  08acb4979cd7d3069d9d312e2f7436967b7f8cb6f09b4ca58317ba9b7048107e

Revision B:

.. code-block:: text

   ermine_swc.gds           127,557,514  befc02ca68fe411b201c8e3c9ca66bda52a103298725b5ce6fadd1d9b8761125
   ermine_swc.v               8,012,198  40ff92dce15daf34ddccd7d0b01c11a8ffdab2e0aed7b9e936e9d2f43e969acf
   ermine_swc.spef           90,893,800  669586c1f0a38ceab3f4e2c6ada8c51ba755e560354e6f94b4f3afbb20910d22
   ermine_swc.lef               201,404  eed613541187c3f69c343977e9b46d6c4ef927e13c468b4145219d6ffb16e98f
   ermine_swc_SS.lib          2,152,129  dcfa4c52eb12c6faa8c7799ee474627a976749f4c2b836cc579691110ace7334
   ermine_swc_TT.lib          2,356,223  d2e4980a53fb8af0f01e91690c866cf26b367687eca3edd936b13f289444f323
   ermine_swc_FF.lib          2,301,288  f650e364e830c962bfdc228c863d6a7898cb7020258996ffc5413ab0c1bc3406
   ermine_swc_func.sdc            6,373  146dbc4b0ed8c6fe6db38a761be4cef111adc0719f2b2545043469b8d3f5ad34
   ermine_swc_shift.sdc           4,710  9d84949e40c85b6868105f209a2dded2d309634d6e9b2a6cac0e89e3867c034a

Revision C:

.. code-block:: text

   ermine_swc.gds           127,950,448  a4d0fb2371f9de291f4dfdd8096830083fc0f1a7135f55d96e6c58ed461921f1
   ermine_swc.v               8,073,777  4a1da69de99f5a062a3f196f22f984bd03f518865c56a66670a3ac008d4de103
   ermine_swc.spef           91,450,193  b1447e9edcd15973b6b42e0c80f6a1c60eaf53db457d5f6b37d9f94d66c4270c
   ermine_swc.lef               201,404  eed613541187c3f69c343977e9b46d6c4ef927e13c468b4145219d6ffb16e98f
   ermine_swc_SS.lib          2,152,407  5255d6966d518608e41837696ecc40132a89dad3ea61ee850cb1dd42cfd637e4
   ermine_swc_TT.lib          2,357,803  acb84398db91b958389e8b69aa6594ad0e6649897c94e2e1a77a7670c32ac55b
   ermine_swc_FF.lib          2,300,937  0759b6381bf12affa007003ec71e24be9557d4fdc3848cdfd9be442387d495e9
   ermine_swc_func.sdc            6,367  43c947af8e2ea093b05ecc3defb58fd81139a299be9627d682b99d6ce9440cb1
   ermine_swc_shift.sdc           4,705  ae554d08073c030141a100efd91a26eb64310d049347af0d24255404bd770d8e

