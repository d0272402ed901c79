Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and again later from
the same two documents. Each finding below is a case that they worked through and that failed on the plan as it stood.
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

Cases checked and found sound: the four-phase crossing under each reset alone and both together, LLR -128, magnitudes 0
and 63, priors 0 and 255, duplicate edge addresses, all-invalid maps, the map window at ten lanes, decoder pin capacity at
ten lanes, port budgets with registers at the pins, the map read path, and the scan chain lengths. Two consequences of the
requirements stand: revision A wraps at scales 6 and 7 (saturation comes with the second ECO), and a core reset loses
the decoder's view of finished rounds.
