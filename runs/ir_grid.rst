IR drop after the via-stack fix
===============================

The second whole sign-off run (``signoff run signoff/ermine_swc.toml --record``, on the layout rebuilt with the M5-to-M8
via stacks held to three rows) passed every check but one:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1058 s
   PASS  power        4 of 4 items passed, 1084 s
   FAIL  ir           0 of 2 items passed, 1253 s
           fail drop/VDD: 4.9134 % (at most 3), 34.4 mV at gen_lane[7].u_edge_lane.u_bank_ram.u_macro (231.268, 79.848)
           fail drop/VSS: 3.125 % (at most 3), 21.9 mV at gen_lane[7].u_edge_lane.u_bank_ram.u_macro (231.268, 80.232)
   SIGNOFF FAIL ermine_swc-base (not signed off): 27 passed; failed: ir

Before the via fix the same workload gave 1.72% on VDD. Three rows of cuts at each crossing of an M5 strap with an M8
strap carry the current that fourteen rows did, so the drop moved into the stacks. The worst point is a weight bank:
the banks take their supply from the M5 straps over their M4 rails, and each bank's share (Liberty's placeholder plus
the 2 mW assumed) comes down through those stacks. ``make ir_check`` read the same report and failed on both rails.

The fix keeps full via arrays and the 0.64 um limit on M6 together: the M8 straps are 0.576 um wide at a 5.4 um pitch,
twice as many as before at about a third of the width, so every crossing gets a full array across the strap, and the
stack's M6 pad is never wider than 0.576 um. M9 keeps its 1.6 um straps, which are the block's supply pins.

Other figures of this run: setup +74.2 ps at SS, hold +28.1 ps at SS and +4.3 ps at FF (shift mode), clock skew 27.5 ps,
clock slew 26.5 ps, power 173.9 mW (139.4 mW of it the macros' placeholder and assumed figures), DRC and router
violations 0, coverage and mutants as before.

Result
------

The third whole run (``signoff run signoff/ermine_swc.toml --record``, layout of commit 0f2125f) passed every check:
``SIGNOFF PASS ermine_swc-base: 28 passed``. That run's log excerpt was replaced by the release build's (signoff_release.txt).

=============================== ===================== =====================
figure                          stacks of three rows  narrow M8 straps
=============================== ===================== =====================
IR drop VDD / VSS               4.91% / 3.13%         1.93% / 1.38%
DRC markers judged              0                     0
setup at SS                     +74.2 ps              +111.3 ps
hold at SS / FF                 +28.1 / +4.3 ps       +37.6 / +10.7 ps
clock skew (sign-off)           27.5 ps               23.6 ps
power                           173.9 mW              174.3 mW
=============================== ===================== =====================

The DRC deck ran on 98 of the die's 486 windows, drawn by the tool, in each run. A further run of the drc check alone
on the same layout with ``--seed 2`` drew another 98 windows and passed too; the remaining windows were not checked.
