Estoril-RRT design review
=========================

The plan of Estoril-RRT was reviewed before any design work, by working concrete cases
through it step by step: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the hazards of the pipeline and of
the PSN tracking. Every finding below comes with the case that fails, and the plan was
fixed as the row says. Rows 14 to 17 were found when the plan was reviewed a second time,
and rows 18 to 21 by the protocol models (Model checking, in the specification).

Each row is covered by the testbench run (``+test=NAME``) or the layout run named beside
it, and its status changes when that run passes. Sections named in the table are those of
the *Estoril-RRT specification* and the *Estoril-RRT interface*.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 24 6

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A response taken at edge *k* passed eight registers (P0 to P7), so the sink took
       its descriptor at *k* + 8.
     - High
     - Each lane compares its RAM output in the access cycle, so the pipeline is P0 to P6.
       Latency is counted handshake to handshake, as for the pass-through.
     - ``+test=sustained`` prints ``match_latency_cycles``. The testbench checks 7 cycles for
       each uncontended descriptor in every run.
     - passes: bench function-3 (87a587f)
   * - 2
     - A response on QP 1, responses on other QPs, and QP 1 again four cycles later. The
       second read B on the edge at which the first wrote it, without forwarding, so the
       expected PSN went stale, the slot never retired and the QP wedged.
     - High
     - Each header replaces its carried rows on every write ahead of it to the same row,
       up to and including one on its own read edge (Forwarding).
     - ``+test=hazard``: two headers on one QP at every distance from 1 to 7, for each
       pair of kinds, against the reference model.
     - passes: bench function-3 (87a587f)
   * - 3
     - A request on QP 4, then a header on QP 5 two cycles later. The two QPs share a
       context row, forwarding compared QP numbers, and QP 5 used a read of the row on the
       edge that wrote it.
     - High
     - Forwarding compares rows (QP bits 7 to 1) and carries and writes whole 64-bit rows.
     - ``+test=hazard``, repeated with QPs 2\ *m* and 2\ *m* + 1 at every distance.
     - passes: bench function-3 (87a587f)
   * - 4
     - The plan offered a freed slot to requests 4 or more cycles after the retiring
       response, but requests read B without forwarding, which gave 6.
     - High
     - B is forwarded into P1 from P4 and P5, and the rule is 3 or more cycles (Where
       headers meet).
     - ``+test=hazard``: a retiring response, then a request on the full QP at distances 2
       and 3. The first gets OVERFLOW and the second NEW.
     - passes: bench function-3 (87a587f)
   * - 5
     - A core reset alone while a ring QP setup crossed. The setup was granted during the
       context initialization and overwritten by it, after the ring had seen it done.
     - High
     - No source is granted until the initialization ends, the ring's setup included, and
       the initialization counts in the core reset's effective length.
     - ``+test=reset``: a core reset in each cycle of a setup's crossing, then traffic on
       that QP.
     - passes: bench function-3 (87a587f)
   * - 6
     - An atomic's acknowledge lost, or placed out of order. Every retry was at or ahead of
       the expected PSN and was dropped, the target never answered again, and the QP
       wedged.
     - High
     - Such a retry gets DUP_ATOMIC_PENDING and is forwarded. Only an acknowledge that
       retires its slot writes the cache.
     - ``+test=retry`` with a lost and with an early acknowledge. The message model checks
       it for deadlock (Model checking).
     - passes: bench function-3 (87a587f)
   * - 7
     - ``m_dsc_tready`` registered at the boundary. The head register held a taken
       descriptor one cycle longer, so each was sent twice or the rate halved.
     - High
     - ``m_dsc_tready`` and ``m_rpl_tready`` drive the head registers' load enables
       directly.
     - ``+test=backpressure`` with random ``tready`` on both sinks, no record lost or
       repeated. ``+test=sustained`` for the rate.
     - passes: bench function-3 (87a587f)
   * - 8
     - A 1 GiB read at PMTU 1024 covers 2\ :sup:`20` packets and overflowed a 20-bit
       count, so its slot never retired.
     - Medium
     - The packet count is 24 bits, the local address 43 and the length 32 (Lane row).
     - ``+test=wrap``: reads of 2\ :sup:`31` - 1 bytes at every PMTU match their first,
       middle and last PSN, and 2\ :sup:`31` + 1 bytes is INVALID. Retiring such a read takes
       8.4 million responses, over the bench's time, so ``+test=ring`` retires a read of
       65,544 packets instead.
     - passes: bench function-3 (87a587f)
   * - 9
     - A reset asserted within a cycle in which ``tvalid`` and ``tready`` were high. The
       flops kept ``tready`` high to the next edge, and a header was taken into logic in
       reset.
     - Medium
     - ``s_*_tready``, ``m_*_tvalid`` and ``ring_out_valid`` are gated by the
       asynchronously asserted reset.
     - ``+test=reset``: resets asserted at random points within a cycle, with an assertion
       that no handshake completes while a reset is asserted.
     - passes: bench function-3 (87a587f)
   * - 10
     - A RAM clock lead of 50 ps built at SS shrinks to about 25 ps at FF, against the
       RAMs' 50 ps hold and the 10 ps hold uncertainty, on about 1,400 RAM inputs.
     - Medium
     - The lead is at least 50 ps at FF (about 100 ps at SS), and the P1 write-enable path
       is checked at SS with it (RAM clock lead).
     - Post-CTS timing at FF, with SS for the write-enable path. The run record gives the
       hold buffers on RAM inputs.
     - passes: after the tree no RAM input needed a hold buffer (0 of the hold buffers stand in front of a macro input); the routed lead at FF is 75.2 ps at its least (lane 0) and 115.1 ps at most, 127.1 ps at SS, with the macro branch's long nets at double width (route-4, d5e7e2b), and 75.0 ps after the ECO; the worst macro-input hold is +42.4 ps. Before that change the least lead was 35.3 ps (route-2) and 46.7 ps (route-3). On the clean-checkout run release-1 (6860166, repeated tree) no RAM input has a hold buffer, the least lead at FF is 51.7 ps in the flow's routed report and 61.9 ps in the own clock check, and the worst macro-input hold is +27.9 ps. On release-3 (0a2a45c, clean checkout, leaves split and weak tree drivers upsized) the least lead at FF is 63.0 ps in the flow's routed report and 73.3 ps in the own clock check, and the worst macro-input hold is +20.5 ps
   * - 11
     - At ``SLOTS`` 9 or 10 the band of face-to-face RAM pairs is about 20 um longer than
       a 52%, 1.5:1 core is wide.
     - Medium
     - The band is derived from ``SLOTS``. At 9 or 10 the channels narrow to 8 um, the
       pairs' backs abut, and the aspect stays at most 1.6:1. The floorplan script stops
       if the band does not fit (Macro band).
     - Floorplan run at the chosen ``SLOTS``, with the fit check seen to fail once on a
       too-narrow outline.
     - passes: floorplan run place-slots10 (2ba2bd2), fit check refuses a 200 um core
   * - 12
     - The pass-through was planned on M4 and M6 over the RAMs, which block M1 to M4.
     - Medium
     - Over the RAMs the bus uses M6 only, and the M6 straps there leave at least 300
       tracks free (Pass-through).
     - Global-route congestion map over the macro band.
     - passes: global route without overflow, M6 at 31.7% and no hot spot over the band in the M6 usage map (runs/grt_usage_M6.png), detailed route with 0 violations (route-2, 4fe2f84)
   * - 13
     - One rail's bumps are about 71 um apart in the checkerboard, and 10 um pads gave an
       estimated 2.3 to 2.6% against the 2.4% limit.
     - Medium
     - 20 um pads, with sources where M9 straps cross under them, and M8 and M9 straps
       sized from the first grid (Power grid and IR drop).
     - IR run on the first routed database, virus and sustained workloads, with the drop
       maps.
     - passes: sign-off read VDD 1.62% and VSS 1.69% at 54.2 mW on the routed database of route-4 and 54.4 mW after the ECO (28.0 mW of it macro power), with the memories' Liberty power left out as the specification says (signoff-base-4, signoff-full-3, d5e7e2b); the own check on the final database read 1.12% and 1.28% for the virus and 1.04% and 1.22% for the sustained workload (estimate, RTL activity), and on release-1 (6860166) sign-off read VDD 1.59% and VSS 1.62% at 54.7 mW and the own check 1.13% and 1.24% for the virus and 1.05% and 1.21% for the sustained workload, whose drop maps are in runs/ir/. The first two runs read VSS 3.12% and 2.63% with the kit's macro power counted on top. With M8 and M9 every 6 um and M5 pairs over the pass-through columns and between the register files, sign-off read VDD 0.92% and VSS 0.90% at 55.3 mW for the virus and 0.77% and 0.70% at 47.9 mW for the sustained workload, each from its own configuration, on release-3 (0a2a45c); the maps are drawn from sign-off's voltage files (runs/ir/)
   * - 14
     - A read at PSN 10, a send at PSN 11 that never reaches the tracker, then a read at
       PSN 12. The second read was not taken as new, and the expected response PSN waited
       for PSN 11, so the QP wedged.
     - High
     - The proxy marks a retried request with the header's ``retry`` bit, and any other
       request is new whatever its PSN. The expected PSN loads from the head slot's start
       PSN when a response first reaches that slot (context B, bit 30). The first fix,
       which took any request at or ahead of the next request PSN as new, failed in the
       message model (rows 18 and 19).
     - ``+test=wrap``: reads separated by PSN gaps, also across the PSN wrap.
     - passes: bench function-3 (87a587f)
   * - 15
     - A read of four packets at PSN 20 retires its slot, and the requester retries it. The
       responses at PSNs 20 to 23 found no outstanding slot and left as NO_MATCH, with no
       placement address.
     - High
     - A response that matches no outstanding slot is compared with the retired slots
       written since the setup (context A written bit and tail). A match is DUPLICATE
       with that slot's address, without retirement.
     - ``+test=retry``: a read retried after its slot retired, with every response placed.
     - passes: bench function-3 (87a587f)
   * - 16
     - Atomics at PSNs 30, 31 and 32 are acknowledged and retire, then the requester
       retries PSN 30. The two-entry cache holds only 31 and 32, and the retry went
       unanswered.
     - High
     - A cache miss gives DUP_ATOMIC_MISS, and the proxy forwards the atomic with its PSN
       so that the target answers from its saved result. The retired slot stays
       matchable, so that acknowledge is placed as DUPLICATE.
     - ``+test=retry``: three and more atomics outstanding, with a retry of the oldest.
     - passes: bench function-3 (87a587f)
   * - 17
     - A full QP. A response retires a slot, and the proxy sends a legal request 1 or 2
       cycles later, which is counted as OVERFLOW.
     - Medium
     - Fixed in the specification. A request is outstanding until the descriptor that
       retires it has left, which its ``retire`` bit marks. That descriptor leaves 7 cycles
       after its response at the earliest, so a compliant proxy's next request comes 8 or
       more cycles after the response, and the tracker sees retirements from 3 cycles on.
     - ``+test=hazard``: a proxy model that frees slots only on retiring descriptors never
       gets OVERFLOW on a legal stream.
     - passes: bench with the OVERFLOW assertion in ``+test=sustained`` (96c1f1b)
   * - 18
     - Found by the message model. A read at PSN 0 is logged, an atomic at PSN 2 is lost
       before the proxy, and a read at PSN 3 is logged as new across the gap. The atomic's
       retry is then a duplicate, its acknowledge finds no slot, and the QP wedges.
     - High
     - The ``retry`` bit of row 14. The proxy, which forwards every request of the QP,
       drops a request ahead of its next PSN and marks one behind it.
     - Message model (``make model``); ``+test=retry``: a new request whose PSN is behind
       the previous one is logged when ``retry`` is clear.
     - passes: make model (35c81ae) and bench function-3 (87a587f)
   * - 19
     - Found by the message model. The next request PSN moved only with reads and atomics,
       so after 2\ :sup:`23` PSNs of sends and writes a new atomic was judged behind it and
       replayed the value of an older atomic that it had never executed.
     - High
     - The ``retry`` bit of row 14. The context no longer keeps a next request PSN.
     - Message model; ``+test=wrap``: new requests 2\ :sup:`23` and more PSNs ahead.
     - passes: make model (35c81ae) and bench function-3 (87a587f)
   * - 20
     - Found by the message model. A requester with more reads and atomics outstanding than
       ``SLOTS`` retried a read whose lane had been written again, and every response got
       NO_MATCH.
     - Medium
     - The proxy keeps each QP at no more than ``SLOTS`` reads and atomics outstanding at
       the requester, counted until the requester has completed it, which it does in PSN
       order.
     - Message model (a variant with a deeper requester must fail); ``+test=retry`` records
       the NO_MATCH outcome of the case.
     - passes: make model (35c81ae) and bench function-3 (87a587f)
   * - 21
     - Found by the pipeline model. A setup that applied its B half-row in P1 lost it when a
       response on the same row, granted 1 to 4 cycles before it, wrote B.
     - High
     - A setup applies its B half-row in P3 over the row that it carries there.
     - Pipeline model; ``+test=hazard``: a setup 1 to 4 cycles after a response on the same
       QP and on its row partner, then traffic on the QP.
     - passes: make model (35c81ae) and bench function-3 (87a587f)
