Ermine-SWC interface specification
===================================

Ermine-SWC turns one syndrome round of soft readout into 8-bit edge weights for the decoder beside it. Eight readout lanes
deliver up to 256 measurement magnitudes a round. When the round closes, every edge lane composes 256 edges, one a cycle:
it reads a map entry, gathers two magnitudes, merges them with two priors by boxplus, quantizes the result and writes it
into its own weight bank, where the decoder reads it. This document gives what is seen at the ports and in the registers,
fully enough to verify the block from. ``LANES`` is 10 (7 to 10 are legal builds, and the eight-lane derivative has 8;
the ``PARAM`` register reports it).

Numbers below count cycles of ``clk``. "Cycle 0" is the cycle in which a signal is on the pins, so it is sampled at
the rising edge that ends cycle 0 and its first effect can be seen in cycle 1.

Ports
-----

Every functional port other than the clocks and resets is registered next to its pin.

=================== ===== ============ ==================================================================
port                dir   clock        function
=================== ===== ============ ==================================================================
``clk``             in                 core clock, 1.125 GHz (0.888 ns)
``rst_n``           in    async        core reset, active low
``ro_valid[7:0]``   in    ``clk``      measurement valid, one bit per readout lane
``ro_llr[63:0]``    in    ``clk``      lane ``i`` at ``[8i+7:8i]``, signed, 3 fraction bits
``ro_index[39:0]``  in    ``clk``      lane ``i`` at ``[5i+4:5i]``, slot within the lane
``ro_close``        in    ``clk``      closes the current round
``dec_ren``         in    ``clk``      decoder read enable
``dec_raddr[6:0]``  in    ``clk``      decoder word address ``{round_slot[1:0], word[4:0]}``
``dec_rdata``       out   ``clk``      ``64*LANES`` bits, lane ``l`` at ``[64l+63:64l]``
``dec_round_done``  out   ``clk``      one-cycle pulse when a round's last weight is written
``dec_round_slot``  out   ``clk``      bank slot of the round that ``dec_round_done`` reports
``pclk``            in                 APB clock, 100 MHz, asynchronous to ``clk``
``presetn``         in    async        APB reset, active low
``psel``            in    ``pclk``     APB3
``penable``         in    ``pclk``     APB3
``pwrite``          in    ``pclk``     APB3
``paddr[15:0]``     in    ``pclk``     APB3, byte address
``pwdata[31:0]``    in    ``pclk``     APB3
``prdata[31:0]``    out   ``pclk``     APB3
``pready``          out   ``pclk``     APB3, low inserts wait states
``pslverr``         out   ``pclk``     APB3, error response
``scan_en``         in                 0 in functional mode, 1 in scan shift
``scan_in[11:0]``   in                 scan chain inputs
``scan_out[11:0]``  out                scan chain outputs
=================== ===== ============ ==================================================================

Readout and rounds
------------------

Slot ``s`` of readout lane ``i`` is measurement ``32*i + s``. A measurement on the pins is stored as the magnitude
``min(abs(llr), 63)``, unsigned with 3 fraction bits (an ``llr`` of -128 gives 63). Within one round, a later
measurement of the same slot replaces the earlier one. Slots that no measurement writes in a round read as 0 in it.

``ro_close`` ends a round. A measurement on the pins in the same cycle as ``ro_close`` belongs to the round that it
closes; a measurement in the next cycle belongs to the next round.

The composer only collects while it is enabled and primed:

- With ``CTRL.enable`` at 0, measurements and closes are discarded. A round that is already issuing finishes normally,
  with its weights and its ``dec_round_done``. A held close (below) is dropped when ``enable`` is cleared.
- When ``enable`` is set while ``primed`` is 0, the composer first primes its select pipeline (three cycles, only while
  nothing is issuing). ``STATUS.primed`` then reads 1. Measurements and closes before that are discarded. Writing
  ``enable`` with the value that it already has changes nothing.
- Once enabled and primed, the first close seen starts collection. That close, and every measurement up to and including
  its cycle, are discarded. The measurements after it form the first round, which the next close ends.

``primed`` is cleared by ``rst_n`` and by every accepted APB map access. Accepted map accesses need ``enable`` at 0 and
``STATUS.busy`` at 0, so priming never disturbs a round. ``presetn`` and refused accesses leave it alone.

Timing of an uncontended round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the close on the pins in cycle 0, the round is copied into the compose buffer at the edge that ends cycle 2, entry
``k`` of every lane is composed in cycle ``4+k``, the last weight is written at the edge that ends cycle 266, and
``dec_round_done`` is high in cycle 268. The round latency, from the last measurement on the pins to
``dec_round_done``, is therefore 268 cycles (the limit is 270). A round is uncontended when the previous round's
issue has ended by its swap, which holds whenever closes are at least 256 cycles apart.

Back-to-back rounds with a close every 256 cycles give a ``dec_round_done`` every 256 cycles. Closes must be at least
256 cycles apart (an integration rule).

Contention
~~~~~~~~~~

A close whose round cannot swap yet, because the previous round is still issuing, is held. Its round swaps right after
the previous round's last issue cycle, with no gap. Measurements that arrive while a close is held join the held round
and set ``STATUS.overrun``. A second close while one is held sets ``STATUS.overrun`` and merges into the held round.

In general, with round ``n`` closed on the pins in cycle ``c(n)``, its swap happens at the edge that ends cycle
``S(n) - 1``, where ``S(n) = max(c(n) + 3, S(n-1) + 256)``, and a measurement on the pins in cycle ``t`` belongs to the
round ``n`` for which ``S(n-1) <= t + 2 < S(n)``. For example, with closes in cycles 0 and 255, the second round swaps at
edge 259, so measurements up to cycle 256 join it, those in the cycles after its close (here cycle 256) set ``overrun``,
and those from cycle 257 on belong to the round after it. A close in cycle ``t`` ends the round that a measurement in
cycle ``t`` joins; if that round's close is already held, the new close merges into it and sets ``overrun``.
``STATUS.busy`` reads 1 while a close is held, while a round issues, and until the round's ``dec_round_done``.

Round slots
~~~~~~~~~~~

Rounds are numbered from 0 after ``rst_n``, counting only rounds that are composed. Round ``r`` writes bank slot
``r mod 4``, and ``dec_round_slot`` gives that slot with the round's ``dec_round_done`` and holds it until the next
pulse (0 after reset). ``STATUS.round_count`` counts ``dec_round_done`` pulses, modulo 65,536.

Edge maps and weights
---------------------

Each lane has its own map of 256 entries, composed in entry order 0 to 255. An entry is 64 bits:

========= ============ ==========================================================
bits      field        meaning
========= ============ ==========================================================
``7:0``   ``slot_a``   first measurement, 0 to 255
``15:8``  ``slot_b``   second measurement
``23:16`` ``prior_a``  first gate-error prior, unsigned, 3 fraction bits
``31:24`` ``prior_b``  second prior
``39:32`` ``edge``     decoder edge address within the lane, 0 to 255
``40``    ``valid``    0: the entry writes nothing
``63:41`` reserved     stored and read back, no effect
========= ============ ==========================================================

For a valid entry with magnitudes ``m_a`` and ``m_b`` of the round, the merged value is

``L = (m_a [+] m_b) [+] (prior_a [+] prior_b)``

in exactly that order, where ``a [+] b = max(0, min(a, b) + T(a + b) - T(abs(a - b)))`` and ``T`` is the log
correction ``8 * ln(1 + exp(-i/8))`` rounded to the nearest integer,
so that ``T(0) = 6``, ``T(1..2) = 5``, ``T(3..4) = 4``, ``T(5..8) = 3``, ``T(9..12) = 2``, ``T(13..21) = 1`` and 0 from 22 on.
Because boxplus never exceeds its smaller input, ``L`` fits 6 bits.

The weight is ``w = (L * 2^s) / 8`` rounded down, of which the low 8 bits are kept, with ``s`` the round's scale
(revision A does not saturate, so scales 6 and 7 can wrap). The scale of a round is ``SCALE`` as it stood when the
round was copied into the compose buffer; every entry of the round uses it, even where the next round has started.

Weight ``w`` of entry ``k`` goes to byte ``edge[2:0]`` (bits ``8b+7:8b``) of word ``{slot, edge[7:3]}`` of the lane's
bank. Where two valid entries of one round name the same ``edge``, the later entry's weight is the one that stays. A
byte that no valid entry of a round writes keeps its earlier content.

Decoder read port
-----------------

With ``dec_ren`` high in cycle ``t`` and ``dec_raddr`` on the pins, ``dec_rdata`` holds word ``dec_raddr`` of every
lane's bank in cycle ``t+3`` and keeps it until the next read's data arrives. ``dec_rdata`` is 0 after ``rst_n``.
Reads may come every cycle. A read of slot ``r mod 4`` issued from the swap of round ``r`` to the cycle before its
``dec_round_done`` returns undefined data. The other three slots are stable until they are reused four rounds later, so
with a close every 256 cycles the decoder has 758 cycles after ``dec_round_done`` to read a slot (three rounds less ten
cycles).

APB port and registers
----------------------

The port is an APB3 slave on ``pclk``. ``pready`` stays low until the transfer is answered. Transfers to the map and the
registers cross into ``clk`` through a four-phase request and acknowledge handshake and take several ``pclk`` cycles.
``pclk`` may stop between transfers. A transfer refused for its address, or a high-half map write that does not match
the held low half, is answered after at most two wait states. ``prdata`` is 0 on writes and on errors. ``pslverr`` means
that the transfer had no effect.

Address map (byte addresses; ``paddr[1:0]`` must be 0):

================== ============== ====== ===================================================================
address            name           access bits
================== ============== ====== ===================================================================
``0x0000-0x7FFF``  map window     RW     lane ``paddr[14:11]``, entry ``paddr[10:3]``, half ``paddr[2]``
``0x8000``         ``CTRL``       RW     ``[0]`` enable; reset 0
``0x8004``         ``SCALE``      RW     ``[2:0]`` scale ``s``; reset 0
``0x8008``         ``STATUS``     mixed  ``[0]`` busy (RO), ``[1]`` overrun (W1C), ``[2]`` primed (RO),
                                         ``[31:16]`` round_count (RO); reset 0
``0x800C``         ``SATURATION`` RO     reserved, reads 0 in revisions A and B (see Revisions B and C)
``0x8010``         ``PARAM``      RO     ``[7:0]`` LANES
================== ============== ====== ===================================================================

Unused bits read 0 and ignore writes. A register read returns its fields as they stand in one ``clk`` cycle, when the
core serves the request. Writes to ``SATURATION``, ``PARAM`` and the read-only bits of ``STATUS`` have no
effect and answer OKAY. Any other address, a misaligned address (``paddr[1:0]`` not 0) and a map lane at or above
``LANES`` answer PSLVERR.

Map access
~~~~~~~~~~

The map is reached over APB only while the composer is disabled and idle (``CTRL.enable`` = 0 and ``STATUS.busy`` = 0). A
map access at any other time answers PSLVERR and has no effect, including on ``primed``.

- A write to the low half (``paddr[2]`` = 0) goes to a holding register, which also keeps its lane, entry and a valid flag.
- A write to the high half of the held lane and entry commits both halves in one memory write and clears the holding
  register's valid flag. A high-half write with no low half held, or to another lane or entry, answers PSLVERR,
  commits nothing and leaves the holding register as it was.
- A read fetches the whole entry and returns the half asked for. It does not use or change the holding register.
- Either reset clears the holding register.

Where requests meet
-------------------

=============================================================== ===================================================
case                                                             outcome
=============================================================== ===================================================
measurement and close in one cycle                               the measurement belongs to the closing round
measurement in the cycle after a close                           belongs to the next round
two measurements of one slot in a round                          the later one is kept
close while the previous round still issues                      held, swaps right after the last issue cycle
measurement while a close is held                                joins the held round, sets ``overrun``
second close while one is held                                   merges into the held round, sets ``overrun``
close while disabled or not yet primed                           discarded, with its measurements
first close after enable and priming                             discarded, starts collection
``enable`` cleared during a round                                the round finishes, a held close is dropped
close around the ``CTRL`` write that clears ``enable``           the round is composed, with its weights and
                                                                 ``dec_round_done``, or dropped with its measurements,
                                                                 never in part
two valid entries with one ``edge`` in a round                    the later entry's weight stays
entry with ``valid`` = 0                                         writes nothing
decoder read of the slot being composed                          undefined data
decoder read of another slot                                     the stored weights
``SCALE`` written while rounds run                               applies from the next swap, never within a round
map access while enabled or busy                                 PSLVERR, no effect
high-half write not matching the held low half                   PSLVERR, nothing committed
=============================================================== ===================================================

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and are synchronized into their own clock, both on assertion and
on release. Each must be held low for at least 60 ns (six ``pclk`` cycles) with both clocks running. That covers the two
synchronizer stages of each domain, the core's reset state crossing to the APB side, and the handshake in flight.

``rst_n`` alone:

- Within three cycles of ``rst_n`` falling, readout is ignored, ``dec_rdata``, ``dec_round_done`` and ``dec_round_slot``
  are 0, and every register returns to its reset value. Maps and banks keep their contents, but ``primed`` is
  cleared, so the decoder's view of finished rounds is lost.
- A weight word that the packer holds when ``rst_n`` falls may still be written to its bank in those first cycles, into
  the slot of the round being composed. No write follows once the registers are reset. That slot's words are then a mix
  of old and new weights, and the decoder must not read it, since no round-done pulse announced it.
- While the APB side sees the core in reset, every transfer answers PSLVERR with no effect. A transfer already waiting
  on the core when it enters reset ends with PSLVERR, unless the core had already answered it, in which case it ends with
  that answer. After such a PSLVERR a map write may or may not have been committed.
- A transfer set up in the ``pclk`` cycle in which ``rst_n`` rises or in the two after it may answer PSLVERR with no
  effect. Later transfers are served normally.
- Decoder reads in the ``clk`` cycle in which ``rst_n`` rises and in the two after it may be ignored; later reads are
  served.

``presetn`` alone:

- The APB slave and the holding register are reset. ``prdata``, ``pready`` and ``pslverr`` are 0.
- The core keeps composing, and its registers keep their values. A request that has already reached the core is
  carried out there. The handshake recovers because a new request waits for the previous acknowledge to fall.
- The slave ignores the bus until its reset synchronizer has released it. Take cycle 0 as the ``pclk`` cycle that
  ends with the first rising edge at which ``presetn`` is high. The bus of cycles 0 and 1 is ignored, and a transfer
  with ``psel`` high in cycle 2 is taken up there in whichever phase it is, with the address, direction and write
  data of cycle 2. A master that held ``psel`` and ``penable`` high through the reset is therefore answered, and a
  transfer set up in cycle 0 or 1 is served like one set up in cycle 2.
- A transfer taken up in cycle 2 that the slave refuses by itself (an address error, a high-half write, since the
  holding register is empty, or any transfer while the APB side sees the core in reset) has ``pready`` and ``pslverr``
  high in cycle 4. Any other transfer is served after the handshake, later than that.

Both together: the registers start as after power-up, with ``enable`` and ``primed`` at 0, and maps and banks keep their
contents.

Revisions B and C
-----------------

The base design is revision A. Two later revisions change the arithmetic of the edge lanes and add one register. Both
keep every port, pin and timing relation above, and everything not named here is as in revision A.

Revision B limits each gathered magnitude to 48 (6.0) before it enters boxplus, because readout calibration is not
approved above that confidence. The merged value becomes

``L = (min(m_a, 48) [+] min(m_b, 48)) [+] (prior_a [+] prior_b)``

The priors are not limited. Magnitudes of 0 to 48 are unchanged, and 49 to 63 are taken as 48.

Revision C contains revision B and changes the quantizer. The weight is rounded to the nearest integer, with halves
rounded up, and saturates at 255:

``w = min(255, floor((L * 2^s + 4) / 8))``

For example, with ``s`` = 0, ``L`` = 3 gives 0, ``L`` = 4 gives 1 and ``L`` = 12 gives 2. Halves occur only at
scales 0 to 2, where no weight comes near 255, so rounding alone never reaches 256. A weight saturates at ``s`` = 6
when ``L`` is 32 or more, and at ``s`` = 7 when ``L`` is 16 or more.

A valid entry whose rounded weight is above 255 (so that 255 is written) sets the saturation flag of its lane. Flag
``l`` is bit ``l`` of ``SATURATION`` (``0x800C``), which becomes a read and write-one-to-clear register in revision C:

- A flag is set in the cycle in which its entry's weight is formed, which is before that weight is written to the bank
  and so before the round's ``dec_round_done``. An entry with ``valid`` = 0 never sets a flag.
- Writing 1 to bit ``l`` clears flag ``l``. Bits written with 0, and bits ``31:LANES``, have no effect. Writes are
  accepted at any time, during rounds too, and answer OKAY.
- Where an entry saturates in the same cycle as the write that clears its flag, the flag stays set, so no saturation is
  lost.
- ``rst_n`` clears every flag. ``presetn`` alone leaves the flags as they are.
- Bits ``31:LANES`` read 0.

Scan
----

``scan_en`` at 1 selects scan shift, in which both clocks run at 100 MHz in phase. ``scan_in[i]`` feeds chain ``i``
and ``scan_out[i]`` ends it. The chains are stitched by the layout flow, and their order is written beside the layout.
In functional mode ``scan_en`` must be 0, and ``scan_out`` carries no function.
