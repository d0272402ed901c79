Release 1.1
===========

The release run of Ermine-SWC at one commit: revisions A (base), B (ECO 1) and C (ECO 2) of the ten-lane block, with
the 651 notch pins drawn to the edge of the L (finding F3).

Build
-----

A clean clone of commit 1a34af2, with build/ an empty folder, ran ``make signoff THREADS=8`` in 10,443 s: every stage
to GDS, both ECOs, the sign-off command on A, B and C in turn with ``--record``, the project's own checks, the
equivalence of each final netlist, the hand-off views of each revision, the worst-path report, the log excerpt and the
table of figures. All 17 steps passed:

.. code-block:: text

   PASS gds
   PASS eco
   PASS signoff_base
   PASS signoff_eco1
   PASS signoff_eco2
   PASS checks
   PASS eco1_checks
   PASS eco2_checks
   PASS final_equiv
   PASS eco1_equiv
   PASS eco2_equiv
   PASS handoff
   PASS eco1_handoff
   PASS eco2_handoff
   PASS worst_paths_all
   PASS signoff_excerpt
   PASS release_table

   signoff: 17 steps passed, 0 failed

The commits after 1a34af2 add ``make notch_trial`` (a target and a script that no step of ``make signoff`` runs) and
records; no stage, check or step of the release run changed.

Every layout stage before the new notch-pin stage gave the database of release 1.0. In the release build, each of the
eleven databases from floorplan to detailed routing (stages 1 to 10 and the global-route checkpoint) and the six DEFs
that they write had the sha256 of a build of a765a1e, the last commit of release 1.0, and the filled database that the
notch-pin stage starts from is release 1.0's final database:

.. code-block:: text

   11_fill.def   dffe2826ebb6fe9b78289b4ca04d51074dfd338622608d69dbb011d3504a603e   (release 1.0 final DEF: dffe2826...)
   11_fill.odb   4e7bc424edf1b1c871208003df630161259943f2a4473231e459bd64b7a3fa01   (release 1.0 11_finish.odb: the same)
   final DEF     895ef832c4083ec4347f50b857eb0cdea94552cf3c223dd7d46bd8aff1ac3089   A, release build and development build
   final DEF     f766ba6a5d8285044ba44718e9df80a4d6f0f718c82ac52933ba52a3ad7b6072   B, both builds
   final DEF     7e0841f07273931bbf44a2b0bb73ef4c4ed788897431f4d0ed9bc4e22372a2e1   C, both builds

Sign-off's frozen check holds A's final layout to that filled database: logic, base layers (the same cells in the same
places, fill too), outline, pin order and clock tree are kept, so the stage changed metal only (``PASS frozen 5 of 5``
in the recorded run). ECO 1 and ECO 2 added 100 / 0 / 0 and 400 / 0 / 0 cells (added / moved / removed), as in release
1.0 (runs/eco_revisions.rst).

Sign-off
--------

Verdict lines of the recorded runs in the release run (runs/signoff.csv holds their figures; runs/signoff_release.txt
an excerpt of their logs) and of ``signoff run CONFIG --release`` on each configuration of the same build, run one
after another once ``make signoff`` had ended. The lock was compared in every run (``PASS lock``).

.. code-block:: text

   SIGNOFF PASS ermine_swc-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ermine_swc-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ermine_swc-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ermine_swc-base: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)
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

Equivalence of each final netlist with its RTL (the patched RTL for B and C) passed in the release run (steps
``final_equiv``, ``eco1_equiv``, ``eco2_equiv``), besides sign-off's equiv and rtl checks.

Notch pins and hand-off checks
------------------------------

Each revision's ``make handoff`` step, in the release run:

.. code-block:: text

   PASS 651 of 651 notch pins reach the edge of the L                      (A, B and C)
   PASS 651 of 651 notch pin shapes the same as the final DEF's            (A, B and C)
   PASS the hand-off check rejected tests/cases/handoff_abstract_release_1.0.lef: its notch pins stop short of the edge
   PASS 42 of 42 wires land on the layout's own pin metal                  (A, B and C)
   PASS 21 pins of the horizontal notch edge and 21 of the vertical one routed across the notch, 0 unrouted, 0 DRC violations
   handoff_sdc: 6 passed, 0 failed    largest port difference 0.82 ps (A), 0.70 ps (B), 0.63 ps (C)
   handoff_check: 0 failed            Liberty views of SS, TT and FF written again, one corner a session

Sign-off's lvs check (ports, opens, shorts and the rest, 7 of 7) and drc check passed in each recorded run.

DRC windows
-----------

The default draw of each recorded run and of each ``--release`` run, and further draws with other seeds on A's final
layout (runs/drc_windows.rst, counted by flow/drc_windows.py), found no violation. Every run names A's, B's or C's
final DEF and GDS of this build by their sha256:

.. code-block:: text

   A: 11 draws, 258 of 486 windows; all 16 windows that hold a notch pin drawn
   B: 2 draws (the recorded run and --release, the same windows); its stream equals A's in all 16 notch pin windows
   C: 2 draws (the same windows); its stream differs from A's in 1 notch pin window (column 18, row 10), which they drew
   B: 42 of the 90 windows in which B's DEF differs from A's (100 added cells, 877 nets: 226 of the ECO, 651 notch nets)
   C: 25 of the 99 windows that hold an ECO 2 cell or a net that it routed again (400 cells, 649 nets)

Hand-off views
--------------

Each revision's folder (build/ermine_swc/handoff, build/ermine_swc_eco1/handoff, build/ermine_swc_eco2/handoff)
after the release run, from its manifest.txt, with sizes in bytes:

Revision A:

.. code-block:: text

   ermine_swc.gds           127,437,726  e7736a126102dde699eb29459d9e0ca5c1741bc84061fcbf265d2db52cd2a059
   ermine_swc.v               7,994,374  6c5b24ccf22f5fcbf5e18a1c4ce179a7c99d8537e61eacbf5583f23fcce2f916
   ermine_swc.spef           90,680,204  dec39b5449272b7beaab4325cb58c0cc783b98c15ccd897ee11d8997ea7b3d51
   ermine_swc.lef               201,404  7d5b26800ac4e0725d186ab3c351829a39a30cc4a9d194d25a48a8dd814a14c0
   ermine_swc_SS.lib          2,149,888  da1bf7720fd5c090ce081f4d80aa4e50975c6f8efe03592dda4b5afc078ead44
   ermine_swc_TT.lib          2,353,106  39270e72e952e7ccb77e8dfbec256ec8ae02b48e630f9a5e5802bfcbf4766f61
   ermine_swc_FF.lib          2,299,401  d543d4cfb00138e8abf33b15549425d22ce412e5bfb0f2f51881fbbc724b38cd
   ermine_swc_func.sdc            6,373  c805725d150739fce5623d2295ed1b1171050860f4ec0e44ab1dc4cc8eee112a
   ermine_swc_shift.sdc           4,710  08acb4979cd7d3069d9d312e2f7436967b7f8cb6f09b4ca58317ba9b7048107e

Revision B:

.. code-block:: text

   ermine_swc.gds           127,607,284  9ce160c29a88e3ce8655bc4ef529267111b02ae0392d9b4977bd6e9258541188
   ermine_swc.v               8,012,198  40ff92dce15daf34ddccd7d0b01c11a8ffdab2e0aed7b9e936e9d2f43e969acf
   ermine_swc.spef           90,892,228  4c5d668c94a2b692a2847130619ccd548f9a446becd3e822046c09b5c8838b55
   ermine_swc.lef               201,404  7d5b26800ac4e0725d186ab3c351829a39a30cc4a9d194d25a48a8dd814a14c0
   ermine_swc_SS.lib          2,150,097  7cffc80fcbaec065f7fc6de8d2c7ffe6b351011b3280a8dcde024113f4a06598
   ermine_swc_TT.lib          2,353,437  406072f204dd3befde6fd40c25d6a783d8028433a4f7bbd4f55d5c8fc8bc9193
   ermine_swc_FF.lib          2,299,613  ff23613e4f23d596e895f5daddf5aa840672724e211072befba410090865714a
   ermine_swc_func.sdc            6,373  146dbc4b0ed8c6fe6db38a761be4cef111adc0719f2b2545043469b8d3f5ad34
   ermine_swc_shift.sdc           4,710  9d84949e40c85b6868105f209a2dded2d309634d6e9b2a6cac0e89e3867c034a

Revision C:

.. code-block:: text

   ermine_swc.gds           127,998,626  2459b44172f91c71741c16898221220a21b29371cf3aea86f6226e5c9fcac72b
   ermine_swc.v               8,073,777  4a1da69de99f5a062a3f196f22f984bd03f518865c56a66670a3ac008d4de103
   ermine_swc.spef           91,448,190  be689c4ff6e6bc51d8fddeedfc572ea91bbd5458c9d3295836c0ba4a91a5eeea
   ermine_swc.lef               201,404  7d5b26800ac4e0725d186ab3c351829a39a30cc4a9d194d25a48a8dd814a14c0
   ermine_swc_SS.lib          2,150,705  5d4976a147ee95bf6d165a59033bd8367482b9f12dd27cb51a786edca79e462b
   ermine_swc_TT.lib          2,354,483  6f84915f635fbb4700bcacef174ce6ad31161afddcb32b1f04558a83154313ad
   ermine_swc_FF.lib          2,297,940  86f528917f2a3595ff9a2fef435b8aca7a2be231849e5acd91c0fd4e2e52b1f7
   ermine_swc_func.sdc            6,372  00f2bc3ae34b2c0cc9e4b5a43ea01c09f5519b1ff44b47a1f6de8b520d95ed1d
   ermine_swc_shift.sdc           4,703  ac47a4a95459c30f734c9ed4d406b5abce05d4c1b222b5dce0070e542078a3cb

Against release 1.0 (runs/release_1.0.rst):

- **Netlists** (``ermine_swc.v``) of A, B and C are byte for byte those of release 1.0: the notch-pin stage adds metal
  only, and the ECOs added the same cells.
- **GDS** differs in all three: the notch pins' metal and pin shapes reach the edge, and the streams carry no date
  records any more, so a rebuild of this release gives the same checksum (A's GDS was streamed twice from one DEF with
  the same sha256, e7736a12...).
- **Abstract** (``ermine_swc.lef``, the same for A, B and C) differs: its 651 notch pin shapes reach the edge, as the
  layout's do. Its size is unchanged.
- **SPEF** differs in all three: each notch pin's special wire adds a little metal to its net, and in B and C the
  ECO's routing took the notch nets' wires out to the new pin ends.
- **Liberty views** of all three differ, written again from the new extraction, one corner a session.
- **SDC views** of A and B are byte for byte those of release 1.0; C's two views differ (6,372 and 4,703 bytes against
  6,367 and 4,705), because the register that stands for the clock arrival helper's pick at every corner was chosen
  again from the new extraction's arrivals. Each view is within 1 ps of sign-off's port slacks.

Rebuilds
--------

- The stamps of the SDC views (``sdc_func.sha256``, ``sdc_shift.sha256``) and the arrival marks stay in each hand-off
  work folder (12 files in the release build, none removed by make). ``make handoff`` again on a built tree ran no
  session and took 3.8 s.
- The GDS is streamed without date records, so the same DEF gives the same file: A's GDS had the same sha256 when
  streamed twice, and the release build's three GDS files equal those of the development build of the same commit.
- The mode session that both the arrival and the slack sessions load is in one file, flow/handoff_session.tcl.

