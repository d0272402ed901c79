Design review
=============

The plan was reviewed before design work from the requirements and the plan alone, and again later from the same two
documents. Each finding below is a case that was worked through and that failed on the plan as it stood.
The plan and doc/interface.rst carry the fixes. The last column names the bench run (``+test=NAME``) or the flow run
that covers the case. Bench runs are described in tb/test_plan.rst.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A measurement in the same cycle as ``ro_close`` reaches staging at the edge at which staging is copied and cleared, so it is lost or leaks into the next round.
     - high
     - The swap waits one more edge (edge 3) and a staging write wins over the clear on the same slot. Latency 268 of 270.
     - ``values``, ``rounds``, ``workload``
   * - R2
     - With a close every 256 cycles the last entries of round r are still in flight when round r+1 swaps, and a scale or slot switched at the swap reaches them.
     - high
     - Scale and bank slot travel down the pipeline with each entry.
     - ``rounds``, ``workload``
   * - R3
     - Entries 0 to 2 primed at reset come from unwritten SRAM, and a later map load or readback leaves stale entries in the select path for the first round.
     - high
     - ``primed`` is cleared by reset and by every accepted map access, priming is redone while enabled and idle, and closes are discarded until priming is done.
     - ``rounds``, ``contention``
   * - R4
     - APB map accesses at full rate steal issue cycles that the schedule doesn't have, so the lag grows round after round.
     - high
     - Map accesses only while disabled and idle, otherwise PSLVERR with no effect.
     - ``registers``, ``workload``
   * - R5
     - A core reset between the two half-writes clears the holding register and the high write commits zeros with OKAY; a high write to another entry commits a mixed entry.
     - high
     - The holding register keeps lane, entry and a valid flag, cleared by either reset; an unmatched or unheld high write answers PSLVERR and commits nothing.
     - ``registers``, ``core_reset``, ``apb_reset``
   * - R6
     - The upper arm east of the crossbar cannot hold both four maps and four banks.
     - high
     - All banks under the notch's horizontal inner edge in two rows, maps in one row along each of the north and south edges, fit checked by script before placement. With ten lanes the crossbar column is sized from its own area, so five maps fit in each row.
     - floorplan run and floorplan check (``make place``), placement picture
   * - R7
     - A bank has two clock pins; clocked every cycle its placeholder view draws three times the assumed 2 mW, which sign-off adds on top.
     - medium
     - Every macro clock pin is gated by its use (map by issue or APB access, bank write clock by the packer's strobe, read clock by the registered read enable).
     - power and IR in the full sign-off run, with the ``workload`` activity

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - An APB reset or a refused map access clears ``primed`` while rounds run; priming then waits for idle and every later swap is late, so measurements land in the wrong round.
     - high
     - Only ``rst_n`` and accepted map accesses (which need a disabled, idle composer) clear ``primed``.
     - ``apb_reset``, ``contention``
   * - S2
     - A reset asserted asynchronously reaches the D inputs of synchronous-reset flops at an arbitrary time, so the SRAM control flops can split and write the wrong map entry.
     - high
     - Both reset synchronizers pass assertion as well as release through two flops, so reset changes only on a clock edge and is timed as an ordinary one-cycle path to every flop and clock gate.
     - timing runs: the synchronizer outputs are timed as one-cycle paths; crossings check (``reset`` scheme)
   * - S3
     - Closes that arrive while the composer is disabled are held and can hang the block after enable, or mix every measurement since reset into the first round.
     - high
     - Measurements and closes are discarded while disabled or unprimed; the first close after priming only starts collection; disabling finishes the issuing round and drops a held close; ``busy`` means issue or pipeline activity.
     - ``contention``
   * - S4
     - One early close delays every later swap by a cycle, so measurements leak into the previous round with no error flag.
     - high
     - Closes at least 256 cycles apart is an integration rule, and a measurement staged while a close is held sets ``overrun``.
     - ``contention``
   * - S5
     - A core reset just after the acknowledge lets the APB side capture cleared read data and complete without an error.
     - medium
     - The core's answer registers have no reset and change only when a new request is served, so an acknowledged answer stays valid until the APB side takes it.
     - ``core_reset``

Review of the routed base
-------------------------

A third review read what the base revision landed with, without running the flow. Its findings and the two ECOs, which
change what is seen at the ports, are below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - ``psel`` and ``penable`` held high through ``presetn`` (a legal bus state in a reset of the APB domain alone) expose the slave's ``psel_q`` reset, which no test reached; a mutant without that reset survived.
     - medium
     - The specification states what the slave does with the bus in the first cycles after ``presetn`` and when a held transfer is answered, and the reference model follows it.
     - ``apb_reset`` (transfers across ``presetn``, each answer checked to its ``pclk`` cycle); mutants, control 18 of 20
   * - F2
     - The hand-off SDC views source a helper from the sign-off installation, so they do not load at chip level.
     - high
     - Each view is written from the routed layout with the helper resolved to a named reference pin and the sourced files folded in.
     - ``make handoff``: every port's slack under the view against the mode's own constraints, within 1 ps at SS, TT and FF; three broken views in tests/cases are rejected
   * - F3
     - The LEF abstract is a rectangle, so a chip-level placer sees the notch as part of the block; notch pins stop 0.1 um inside the edge.
     - medium
     - The abstract carries the L as a polygon on the OVERLAP layer. The notch pins reach the edge of the L in the layout, the GDS and the abstract: a stage after routing and fill draws each pin's last 0.1 um (the floorplan command's flush obstruction over the notch had kept them back), and the abstract's pin shapes are the layout's.
     - ``make handoff`` (651 of 651 notch pins at the edge, pin shapes as in the final DEF, release 1.0's abstract rejected, routing trial 42 of 42 wires on the layout's metal); ``make notch_trial``; sign-off's frozen, drc and lvs checks; runs/handoff_abstract.rst, runs/release_1.1.rst, runs/drc_windows.rst
   * - F4
     - The README picture shows only wires, so banks, maps and the crossbar cannot be told apart.
     - low
     - The picture shows outline, notch, macros by role, the crossbar, cell density and pins by interface, without routing; a congestion picture of the inner corner goes with a run record.
     - ``make doc_picture``; runs/congestion_corner.rst
   * - F5
     - No record shows which paths set the slack figures, including the two stages that the ECOs use.
     - low
     - ``make worst_paths`` reports the block's worst setup path and that of each datapath group at SS, and the worst hold paths at FF in both modes, from a sign-off run; the release run does so for revisions A, B and C.
     - runs/worst_paths.rst
   * - F6
     - The DRC check samples 98 of the die's 486 windows per draw, so a single run says nothing of the rest.
     - medium
     - Further draws with other seeds on the final layout of each revision, counted by flow/drc_windows.py; the README states the windows checked and does not claim the die.
     - runs/drc_windows.rst
   * - E1
     - ECO 1 limits each gathered magnitude to 48, so merged values and weights change wherever a slot holds 49 to 63.
     - change at the ports
     - Revision B; specified in doc/interface.rst (Revisions B and C).
     - ``arithmetic`` and the other runs on revision B's patched bench; equiv and rtl against the patched RTL
   * - E2
     - ECO 2 rounds half up, saturates at 255 and adds the ``SATURATION`` flags, so weights at scales 0 to 2, 6 and 7 and that register change.
     - change at the ports
     - Revision C; specified in doc/interface.rst (Revisions B and C). A clear that wins over a saturation in the same cycle is not seen at the ports, because the cycle in which the core serves a write is not specified.
     - ``arithmetic`` and the other runs on revision C's patched bench; equiv and rtl against the patched RTL

Cases checked and found sound: the four-phase crossing under each reset alone and both together, LLR -128, magnitudes 0
and 63, priors 0 and 255, duplicate edge addresses, all-invalid maps, the map window at ten lanes, decoder pin capacity at
ten lanes, port budgets with registers at the pins, the map read path, and the scan chain lengths. Two consequences of the
requirements stand: revision A wraps at scales 6 and 7 (saturation comes with the second ECO), and a core reset loses
the decoder's view of finished rounds.

Review of the 1.25 GHz speed grade
----------------------------------

A fourth review read the plan of the speed grade (level ``ermine_swc_1250``, revision C's function at a core period of
0.800 ns) against the released constraints, configurations, worst paths and ECO patches. Its four findings and where
each is covered:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The mode SDCs, the crossing constraints, synthesis and layout all hold the core period at 888 ps (the clock, the
       one-period bounds on resets, scan ports, lockup latches and crossings, and the clock tree's 44 ps skew limit), so
       the grade would be built at 1.125 GHz and fail sign-off's constraint check against its 0.800 ns limits.
     - high
     - The core period is a variable of the constraints (constraints/period.tcl), 888 ps unless a level sets it; the
       grade's mode SDCs (constraints/ermine_swc_1250/) set 800 ps and source the block's, and synthesis, placement,
       clock tree (skew limit 5% of the period, 40 ps) and routing of the grade read them. A, B and C read the same
       constraints as in release 1.1.
     - the grade's sign-off run: timing in ``func`` and ``shift`` and the constraint check against the 0.800 ns limits;
       A's, B's and C's hand-off SDC views and final layouts with release 1.1's checksums in the release build
       (runs/release_1.2.rst)
   * - G2
     - The design description sets ``clk`` to 0.888 ns and the ECO copies carry it over, so the grade's bench runs,
       throughput and latency figures and power workload would run at 1.125 GHz.
     - high
     - The grade has its own design description with ``clk`` at 0.800 ns, written when its sources are assembled.
     - the grade's sign-off log: the bench, ``FIGURE round_cycles``, ``FIGURE round_latency_cycles`` and the power
       workload at 0.800 ns; power and IR drop of the grade's run (runs/speed_grade.rst)
   * - G3
     - A register stage added to fix a path moves ``dec_round_done`` to cycle 269 and the saturation spans, which the
       locked bench checks to the cycle.
     - medium
     - No stage is added and the latency stays 268 cycles. The grade closed at 0.800 ns without an RTL move, so its RTL
       is revision C's.
     - the locked bench on the grade's RTL and final netlist in its sign-off run (268 cycles, a round every 256)
   * - G4
     - A notch-pin ``[frozen]`` table started from revision A's filled database fails on the grade's other logic, and
       building the grade in A's folder would overwrite the databases that ECO 1 starts from.
     - medium
     - The grade builds in build/ermine_swc_1250/, and its ``[frozen]`` table starts from its own filled database.
     - the grade's frozen check in its sign-off run; A, B and C rebuilt at the release commit with release 1.1's
       checksums (runs/release_1.2.rst)

Review of the eight-lane derivative
-----------------------------------

A fifth review read the plan of the eight-lane derivative (level ``ermine_swc_l8``, revision C's function with eight
edge lanes and 16 macros in its own, smaller L) against the released make rules, floorplan, macro, pin and hand-off
scripts, own checks and locked bench. Its four findings and where each is covered:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The outline first planned, 241.0 x 160.65 um, is off the floorplan script's grid (widths and x in steps of
       0.432 um, heights and y in steps of 0.54 um), so the floorplan stage stops with an off-grid error, and snapping
       the height up gives 38,790.7 um2, over the die goal.
     - high
     - 241.056 x 160.38 um (558 by 297 steps), notch corner at (160.704, 96.12) um, notch 80.352 x 64.26 um, die
       38,660.6 um2 against a goal of at most 38,665 um2, set in the level's settings (flow/ermine_swc_l8.tcl).
     - the derivative's floorplan stage and floorplan check (outline as fixed, 44.5% on the L from synthesis and scan);
       the die-area goal in its sign-off run (runs/derivative.rst)
   * - D2
     - ``LANES = 8`` set only in the level's sources and design description never reaches make, whose ``LANES ?= 10``
       feeds synthesis, equivalence, the reset simulation and the hand-off check, so the level is synthesized at ten
       lanes; set only in make, the RTL default stays 10, which the locked bench elaborates.
     - high
     - Both. The level's patch (levels/ermine_swc_l8/lanes.patch, after both ECO patches) sets the top's ``LANES``
       default to 8 and its design description sets ``ERMINE_LANES`` to 8; its make variables (flow/derivative.mk)
       carry ``LANES=8`` into every sub-make.
     - the derivative's synthesis summary (16 macros) and netlist (512-bit ``dec_rdata``); the locked bench
       (``PARAM`` reads 8), gate simulation and equivalence in its sign-off run; ``make l8_equiv``; its reset
       simulation (``LANES=8``) and hand-off check (523 notch pins)
   * - D3
     - The hand-off check's failing case is release 1.0's ten-lane abstract, whose notch pins lie elsewhere and whose
       macro is ``ermine_swc``, so on the derivative the check finds no notch pins or no macro of the renamed cell, and
       the step that must see the check reject it fails.
     - medium
     - Each level has its own failing case. The derivative's is its own abstract with its notch pins cut short of the
       edge (tests/cases/); A, B, C and the grade keep release 1.0's.
     - ``make l8_handoff``: the check rejects the derivative's case and passes its views
   * - D4
     - The own checks write into fixed folders (build/checks, build/checks_work) and read revision A's sign-off report
       for IR drop, so the derivative's checks would overwrite A's results and report A's drop.
     - low
     - The derivative's checks read its own databases and sign-off report and write into build/ermine_swc_l8/checks
       and checks_work.
     - ``make l8_checks`` in the release run (floorplan check, 12 chains, reset simulation, SLVT share, clock tree, IR
       drop of its own run), beside A's unchanged results

Spare cells and the metal-only revision
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A release that runs sign-off on D and E only, with A, B, C, the grade and the derivative standing on release
       1.3's verdicts by checksum, is not signed off: the requirements sign off a design when one ``make signoff``
       rebuilds every level and the command passes at each.
     - high
     - ``make signoff`` rebuilds all seven levels from one commit and runs the command with ``--release`` once on each,
       against the committed runs/signoff.csv. The five released levels' checksums stay as evidence that they did not
       change.
     - the release run of 2797ec3: 43 of 43 steps, seven ``SIGNOFF PASS`` verdicts with ``--release`` (runs/release_1.4.rst,
       Build and Sign-off)
   * - S2
     - Release 1.3 reached 48.1 of 48.3 GiB with two sign-off runs and the views beside each other. Fourteen runs
       (recorded and release) one at a time take about 8.2 hours, past a session, and two ten-lane runs side by side
       with D's larger layout may not fit.
     - high
     - One ``--release`` run a level, seven in all. D's and E's peaks measured on the development build first (24.7
       and 24.3 GB); so no two sign-off runs side by side, since beside a ten-lane run even the derivative's would
       leave too little room; the two view lanes' sessions beside the one run.
     - the development build's memory log (runs/spare_eco.rst); the release run of 2797ec3: peak 27,180 MB used, 3.5
       hours (runs/release_1.4.rst, Memory)
   * - S3
     - ECO 2 builds 40 of its 400 cells in the register block, among them 21 NOR2 and 11 OR2, and its clear path to the
       ten flags closed only after two cells became LVT x2. A lane-only mix without NAND3, AND4, OR3, NOR3 or OA21 and
       without threshold voltages cannot take the change, and E may not resize.
     - high
     - The mix is read from the ECO stages' netlist changes, kind, size and threshold voltage (flow/spare_mix.tsv, by
       flow/spare_kinds.py), with a strong LVT buffer for the ten-load clear; the register block's cluster holds one and
       a half times ECO 2's 40 cells there, and stands at its sequencer and read answer.
     - D's spare report (kinds and counts a cluster); E's stage report and sign-off timing (clear path and quantizer
       slack, runs/spare_eco.rst)
   * - S4
     - Spare flops "of the kind the design's registers use, reset included" cannot be stitched: the registers are plain
       flops that the scan swap turns into scan flops, neither with a reset pin; the only ASAP7 flop with one has no
       scan twin, and a raw ``rst_n`` on it breaks the reset crossing. Spares placed before the scan swap are rebuilt
       by it as new, unplaced instances.
     - medium
     - Spare flops are ``SDFHx1`` scan flops, placed by their own stage after the scan swap and before global placement
       at fixed sites, on ``clk`` and ``scan_en`` from the start and stitched by location. A reset is spare gate logic
       in front of D from the nearest buffered copy of the reset synchronizer's output.
     - D's scan shift through 12 chains and its crossing check; E's bench, scan shift and reset simulation with the flags
       in spare flops, and the reset simulation rejecting lane 0's flag with its reset cut
   * - S5
     - A plan that calls E a demonstration compared with C, and sizes spares to reach about 2% of cells, asks for a
       method comparison and for logic added to reach a size, which the requirements rule out.
     - medium
     - D is the production base of B's function and E the revision that ships ECO 2 on D's base masks, each with hand-off
       views and the block's pin order. The spares are sized from stated needs (the ECOs' kinds and the 20 um reach) and
       their total is only reported. The comparison with C is a run record, and the sign-off configurations give the
       reason that spares serve late changes of function.
     - D's and E's hand-off views and checks (E's layer list); runs/spare_eco.rst
