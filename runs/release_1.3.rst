Release 1.3
===========

The release run of Ermine-SWC at one commit: revisions A (base), B (ECO 1) and C (ECO 2) of the ten-lane block at
1.125 GHz, the 1.25 GHz speed grade of revision C (level ``ermine_swc_1250``) and the eight-lane derivative of
revision C (level ``ermine_swc_l8``, runs/derivative.rst).

Build
-----

A clean clone of commit f760b03, with build/ an empty folder, ran ``make signoff THREADS=8`` in about 4.0 hours (14,544 s): every stage
to GDS, both ECOs, the grade's and the derivative's layouts; then three lanes side by side, the sign-off command on
each of the five configurations with ``--record``, the release bars (``--release``) on each once its recorded run had
ended, and the equivalence and hand-off views of each; then the project's own checks, the worst paths, revision C at
the grade's period, the grade's and the derivative's cost, the log excerpt and the table of figures.

.. code-block:: text

   PASS gds
   PASS eco
   PASS grade
   PASS l8
   PASS signoff_base
   PASS signoff_eco1
   PASS signoff_eco2
   PASS signoff_grade
   PASS signoff_l8
   PASS release_base
   PASS release_eco1
   PASS release_eco2
   PASS release_grade
   PASS release_l8
   PASS final_equiv
   PASS eco1_equiv
   PASS eco2_equiv
   PASS grade_equiv
   PASS l8_equiv
   PASS handoff
   PASS eco1_handoff
   PASS eco2_handoff
   PASS grade_handoff
   PASS l8_handoff
   PASS checks
   PASS eco1_checks
   PASS eco2_checks
   PASS grade_checks
   PASS l8_checks
   PASS worst_paths_all
   PASS grade_baseline
   PASS grade_cost
   PASS l8_cost
   PASS signoff_excerpt
   PASS release_table

   signoff: 35 steps passed, 0 failed

All 35 steps passed at one commit, the table step included, with the lock compared in each recorded run, and the
release bars of each level ran only after its recorded run had ended. Only a CI run of 15 minutes ran beside the
release, in the views lane after the last recorded run and release bars had ended. Memory was the limit: with two sign-off runs side by side and the views lane, the machine's 47 GB were in use
up to 48.1 of 48.3 GiB (at 23:18, a log of ``free`` every 30 s), without a process killed. A first start of this
release at 0156b8e was stopped after 45 minutes and thrown away, because revision A's release bars were killed by the
kernel's out-of-memory handling while a CI run and two timing sessions ran beside it. f760b03 adds to 0156b8e the
packer's unit bench (CI only) and the Liberty views' comparison with the layout in the hand-off step.

Layouts
-------

.. code-block:: text

   final DEF     895ef832c4083ec4347f50b857eb0cdea94552cf3c223dd7d46bd8aff1ac3089   A (release 1.2: the same)
   final DEF     f766ba6a5d8285044ba44718e9df80a4d6f0f718c82ac52933ba52a3ad7b6072   B (release 1.2: the same)
   final DEF     7e0841f07273931bbf44a2b0bb73ef4c4ed788897431f4d0ed9bc4e22372a2e1   C (release 1.2: the same)
   final DEF     5a294691e95000d5432b918e6cca2020badb25fd8d6fe7f3ec0fe1d8a6fbd4ea   grade (release 1.2: the same)
   final DEF     fb30d918c91945e7c23d34f52a9e28f7d4d58caf9560a5ca29b591148e2b8fc0   derivative, release and development builds

The pin and grid scripts changed for the derivative (``clk`` and ``rst_n`` move only where the middle of the south
edge lies under a macro, and the M8 straps take an offset of their own, the block's by default), and A, B, C and the
grade still give release 1.2's layouts.

Sign-off
--------

Verdict lines of the recorded runs and of the release bars, all of the same build (runs/signoff.csv holds the recorded
figures; runs/signoff_release.txt an excerpt of the logs). The lock was compared in every run (``PASS lock``), the
derivative's against its own limits (signoff/ermine_swc_l8.limits.toml).

.. code-block:: text

   SIGNOFF PASS ermine_swc-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ermine_swc-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ermine_swc-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ermine_swc_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ermine_swc_l8: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ermine_swc-base: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS ermine_swc-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS ermine_swc-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS ermine_swc_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS ermine_swc_l8: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)

The derivative's recorded run: setup +132.3 ps at SS, +226.7 at TT and +267.3 at FF; hold +34.4, +19.5 and +10.1 ps;
shift +608.2 ps setup at SS and +10.1 ps hold at FF; 40,762 cells at synthesis of the 82,000 planned and 48,236
placed; die 38,660.6 um2 against the goal of 38,665; the locked bench at eight lanes with a round every 256 cycles and
268 cycles of latency; the frozen check against its own filled database. Sign-off's draw leaves the same three packer
mutants as survivors on the derivative as on the other levels, which no port shows; the packer's unit bench, in CI,
catches them and a fourth from another draw (tb/test_plan.rst, Packer unit bench).

Own checks
----------

Closing lines of each level's own checks in the release run. The derivative's (``make l8_checks``) read its own
databases and sign-off report and write into build/ermine_swc_l8/checks and checks_work, and include the floorplan
check on its placed layout:

.. code-block:: text

   A, B, C, grade:  checks: 5 passed, 0 failed   (each: scan_shift 12 of 12 chains, reset_sim 7 and 7, slvt_share,
                    clock_tree 6, ir_check 2)
   derivative:      floorplan_check: 7 passed, 0 failed; checks: 5 passed, 0 failed

   PASS outline: 6 corners, 241.056 x 160.380 um with the notch corner at (160.704, 96.120); fixed 241.056 x 160.380 at (160.704, 96.120)
   PASS utilization: 45.7% of the L's core (7064 um2 cells, 7865 um2 macros, 32635 um2 core); 42 to 50% allowed
   PASS pin_sides: 750 pins on their interfaces' edges
   PASS slvt_share: 447 of 48236 cells are SLVT, 0.93 % (limit 28 %)
   PASS skew/clk/ss: 32.7 ps among 8952 registers (limit 60 ps)
   PASS VDD: 2.2219 % of the supply, 15.6 mV (limit 3 %)
   PASS VSS: 1.9679 % of the supply, 13.8 mV (limit 3 %)

The derivative's twelve chains of 764 or 765 flops shift through, its reset simulation of the synthesis and final
netlists ran with ``LANES=8``, and A's results in build/checks are A's own (IR drop 1.93%). Equivalence of each final
netlist with its RTL passed (``final_equiv``, ``eco1_equiv``, ``eco2_equiv``, ``grade_equiv``, ``l8_equiv``), the
derivative's at eight lanes with 16 macros compared at their pins.

Hand-off checks
---------------

Each level's hand-off step:

.. code-block:: text

   PASS 651 of 651 notch pins reach the edge of the L                     (A, B, C and the grade)
   PASS 523 of 523 notch pins reach the edge of the L                     (derivative)
   PASS the hand-off check rejected tests/cases/handoff_abstract_release_1.0.lef: its notch pins stop short of the edge   (A, B, C, grade)
   PASS the hand-off check rejected tests/cases/handoff_abstract_l8_short.lef: its notch pins stop short of the edge     (derivative)
   PASS 42 of 42 wires land on the layout's own pin metal                 (A, B, C and the grade)
   PASS 34 of 34 wires land on the layout's own pin metal                 (derivative)
   handoff_sdc: 6 passed, 0 failed                                        (every level, every port within 1 ps)
   PASS abstract: MACRO ermine_swc_l8, FOREIGN ermine_swc_l8, 750 signal pins, supplies VDD VSS
   PASS stream: top cell ermine_swc_l8
   PASS netlist: module ermine_swc_l8, 750 ports, the abstract signal pins
   PASS extraction: *DESIGN ermine_swc_l8, 750 *PORTS, the abstract signal pins
   PASS stream: 44 layers and 752 texts of ermine_swc_l8 the same as the signed-off ermine_swc
   handoff_pin_order: 4 passed, 0 failed                                  (every level)
   handoff_liberty: 3 passed, 0 failed                                    (every level: SS, TT and FF, every port within 2 ps)
   PASS the Liberty comparison rejected tests/cases/handoff_liberty_slow_as_fast.sed                            (every level)

The cross-view checks (names and shapes) and the pin-order check each rejected their broken copy on every level.

Each Liberty view against the routed layout at its own corner (doc/integration.rst, Timing models), the largest difference of a port's setup or hold slack:

.. code-block:: text

   A          SS 1.59 ps   TT 1.20 ps   FF 0.91 ps
   B          SS 1.59 ps   TT 1.20 ps   FF 0.92 ps
   C          SS 1.59 ps   TT 1.20 ps   FF 0.91 ps
   grade      SS 1.58 ps   TT 0.90 ps   FF 0.61 ps
   derivative SS 1.42 ps   TT 0.78 ps   FF 0.56 ps

DRC windows
-----------

The default draw of each recorded and ``--release`` run found no violation. The further draws on the derivative's
layout are in runs/drc_windows.rst: 12 draws cover 251 of its 425 windows and all 14 that hold a notch pin, each passing drc.

Hand-off views
--------------

A's, B's, C's and the grade's folders hold, file for file, release 1.2's views: all 36 files have the sha256 listed in
runs/release_1.1.rst and runs/release_1.2.rst. Nothing differs.

The derivative's folder, build/ermine_swc_l8/handoff, from its manifest.txt, with sizes in bytes:

.. code-block:: text

   ermine_swc_l8.gds         108,090,108  b241bdf1fd453939163c78d9e4536390d01773e807d39ec568cd8b0dc0ad3d94
   ermine_swc_l8.v             6,464,685  0c0e96be9d625fc1ee9b024bc53663e15870a6f7ef6aece499d1387bc83172cc
   ermine_swc_l8.spef         72,074,052  4710e9a4b4922bf5e2558672a8e64b3437bcd87b27ca14406c5fe069cab8b35a
   ermine_swc_l8.lef             168,534  bd0eed1c6b9745517b6097e40dc0b99d2ddf2e044cdf824f4a5d7a172f8d981e
   ermine_swc_l8_SS.lib        1,874,312  8270aed36ca3593db52ad597212a84e6314c855f9ec1e1c5d5e05af5a2883746
   ermine_swc_l8_TT.lib        1,898,936  b5cf4b8e3bcee73266ba6fb7f769624db6a77880fdd0c4de8a0468aa7b24ae45
   ermine_swc_l8_FF.lib        1,995,110  c8bbe7b36a6bf64ec90a00b375ae87b9ce815559fd49c525bbb04e3154c022c7
   ermine_swc_l8_func.sdc          6,383  701ea3194f43b9c21afb6907a849bbdc287faad6f84215cde9d70f48775700e4
   ermine_swc_l8_shift.sdc         4,717  6206721c196d46f72074f2ed20efb7eb001b62957f26392d63a540adff273532

These are the same files, byte for byte, as in the release build of 0d968d3. Every view names the cell ``ermine_swc_l8``. The renamed stream is written anew, so its bytes differ from the
signed-off stream's (build/ermine_swc_l8/final/ermine_swc.gds), while its shapes are the same on every layer.

Against release 1.2
-------------------

- A, B, C and the grade: final layouts and all hand-off files unchanged.
- New: the derivative, its configuration, limits, sources, layout, views and checks; the release bars run inside
  ``make signoff``; the hand-off checks of names across views, of the renamed stream's shapes and of the pin order, and of
  each Liberty view against the layout at its corner, with its failing case; the packer's unit bench in CI.
- The README's table gains the derivative's column and rows of the release bars, lanes and macros, outline and
  starting utilization; runs/worst_paths.rst gains the derivative's column.
