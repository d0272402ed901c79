First whole sign-off runs
=========================

The first whole run of ``signoff run signoff/ermine_swc.toml`` on the ten-lane layout of commit 512b5d0 passed 25
checks and failed four:

.. code-block:: text

   FAIL  power        3 of 4 items passed, 723 s
           fail period/pclk: the workload test=workload runs pclk at 1.3 ns, and the mode func signs it off at 10 ns
   FAIL  drc          3 of 4 items passed, 1127 s
           fail rule/M6.W.2: 432 of 'Max. vertical width of M6 : 640nm' at (110.08, 78.68) in ermine_swc, ...
   SIGNOFF FAIL ermine_swc-base (not signed off): 25 passed; failed: power, ir, drc, record

- power: the bench loads the maps with a 1.3 ns ``pclk`` to keep its runs short, and sign-off takes the activity of the
  whole workload run. The bench now takes ``+load_pclk_ns``; the power run loads at 10 ns, and its activity window is
  the steady rounds (``FIGURE workload_start_ns`` to ``workload_end_ns``). ir failed only because it needs power.
- drc: every marker sat on a via stack from the M5 straps to the M8 mesh. The stack's M6 pad took the full 1.6 um width of
  the M8 strap, and M6 allows 0.64 um across its direction. The stacks are now held to three rows of cuts.
- record: runs/signoff.csv did not exist yet.

With both fixes, on a rebuild:

=============================== ================== ==================
figure                          first run          after the fixes
=============================== ================== ==================
power                           refused            173.9 mW
static IR drop VDD / VSS        not run            1.72% / 1.32%
DRC M6.W.2 markers              432                0
setup at SS (flow's report)     +116.6 ps          +65.5 ps
hold at FF (flow's report)      +15.4 ps           +12.6 ps
=============================== ================== ==================

Of the power, 139.4 mW is the macros' placeholder Liberty plus the 3 mW and 2 mW assumed for each map and bank, so the
power and IR figures are estimates. The DRC deck ran on 98 of the die's 486 windows, drawn by the tool; the other
windows were not checked in these runs. Antennas were not judged, because the kit's technology LEF has no antenna rules.
The setup figure moved with the rebuild: the via stacks block less of M6 and M7, and repair took other decisions.

Also from the first run: 36 slack items, clocks (skew 25.2 ps, clock slew 33.6 ps, port skew 11.6 ps), electrical,
LVS, equivalence, rtl, crossings, gate-level simulation of all twelve bench runs on both netlists, coverage (100% of
lines, 99.3% of branches) and mutants (96.7% and 85%) passed. Four mutants survived: the packer's write strobe stuck
at 1 in two places and its entry-valid test in the flush branch, and the APB slave's reset of ``psel_q``. None of them
changes an output: the first three only repeat a bank write of the same word or write an empty byte mask, and the last
shows only if ``psel`` stays high through ``presetn``, which an APB master doesn't do. They are listed in tb/test_plan.rst.
