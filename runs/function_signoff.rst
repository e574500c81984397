Function sign-off
=================

``signoff run signoff/estoril_rrt.toml --only lock,design,bench,coverage,mutants``.

The first run failed to build the bench: Verilator's split output declared the bench's
pure helper functions outside their class::

    Vbench___024root__0_long0.cpp:7:6: error: declaration of 'void Vbench___024root::__VnoInFunc_estoril_rrt_tb__DOT__random_fraction_TOP(...)' outside of class is not definition

The helpers moved from the bench's top module into its traffic package, and the bench
built and passed (commit 9ab3612).

The second run (9ab3612) passed every check, with six surviving mutants out of 50. Four
were answered with new bench cases (commit c662ad2): both cache entries holding one PSN,
long reads in every lane, responses that hit several retired slots, and a counter snapshot
that must stay clear across 65,536 counts and a reset. Each new case was seen to fail on
its mutant, in a copy of the RTL.

The third run, at commit 87a587f after the change to the retry bit, gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 11 runs pass; ``FIGURE header_rate_mps 900.09``, ``FIGURE match_latency_cycles 7``
   * - coverage
     - lines 99.8%, branches 98.7% (limit 90%)
   * - mutants
     - 30 of 30, and 18 of 20 in control logic (limits 85% and 70%)

Two control mutants survive, and neither changes a port:

- ``rrt_sequencer.sv``: ``is_response_p1`` stuck at 1 in the lane enable makes every
  request read every lane. The extra reads only reload compare registers that a request
  never uses.
- ``rrt_ring_node.sv``: the read-data capture enabled on writes reloads a register at
  times when nothing uses it.

Checks for the two control survivors
------------------------------------

Both survivors change only state inside the block, so no check at the ports can see them.
Two checks were written that look inside the design, each against a rule of the
specification.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Check
     - Rule (*Estoril-RRT specification*)
   * - 99, ``rrt_sequencer.sv:220``, ``is_response_p1`` stuck at 1 in the lane enable
     - A probe on every lane RAM macro counts reads and writes at its pins. Whenever the bench
       has drained, the counts must equal what the taken records allow: every lane for a
       response or a valid atomic, the tail lane for a valid read, none for an INVALID
       request, and one write for each NEW request. Accesses of headers that a core reset
       discards are dropped.
     - Pipeline: a valid read request enables its tail lane and a valid atomic every lane,
       and only the write enables depend on the classification
   * - 103, ``rrt_ring_node.sv:119``, ``(state == WAIT_ACK) && ack_sync`` stuck at 1
     - The ring node's access address, direction and write data must not change while
       ``access_req`` is high. The mutant reloads the write-data register with the core's
       read data throughout a read, which changes it under the request.
     - Clocks, resets and modes: the ring node holds the address, write data and direction
       stable, and raises a request that the core synchronizes

Both checks are bound into the design (``tb/rrt_activity.sv``). With them in the sign-off
bench, the design check failed with
``bench/inside: 2 places where the bench reaches inside the design``. The probes are
therefore compiled only by ``make bench-activity``, which runs every bench run on the RTL
with ``+activity``. The sign-off bench keeps the counters (``tb/rrt_activity_pkg.sv``) and
prints ``bench: lane RAM access and ring hold checks not run, their probes are not bound
in this build`` in every run, RTL and gate level alike. Neither check runs on a netlist.

On the RTL, ``make bench-activity`` passed all 11 runs, with 1,314,187 lane reads checked
in the ring run and 565 register accesses in its hold check. Each check was seen to fail
on its mutant, applied by hand to a copy of the RTL:

.. code-block:: text

   BENCH FAIL sustained: cycle 4172, 4635.092 ns: lane RAMs read 40398 and written 1272 times since the last check, the taken records allow 28944 reads and 1272 writes
   BENCH FAIL ring node: 742.870 ns: access fields changed while access_req was high: write 0 address 0x00 data 0x5254, held write 0 address 0x00 data 0x0000
   BENCH FAIL virus: cycle 3537, 3929.607 ns: ring node access fields changed 36 times while access_req was high

Mutant 99 fails every run. Mutant 103 fails every run with register reads (virus, retry,
hazard, wrap, ring, reset and random) and passes sustained and backpressure, which have
none.

``signoff run signoff/estoril_rrt.toml --only lock,design,bench,coverage,mutants,gatesim``
on the working tree committed as 2feda94:

.. list-table::
   :header-rows: 1

   * - Check
     - Probes in the sign-off bench
     - Probes in ``make bench-activity`` only
   * - design
     - FAIL, bench/inside
     - PASS, 14 of 14
   * - bench
     - PASS, 15 of 15
     - PASS, 15 of 15
   * - coverage
     - lines 99.8%, branches 98.7%
     - lines 99.8%, branches 98.7%
   * - gatesim
     - PASS, 22 of 22, lane probe running on both netlists
     - PASS, 22 of 22
   * - mutants
     - 30 of 30, and 19 of 20 in control logic (99 caught by ``test=retry``)
     - 30 of 30, and 18 of 20 in control logic

Sign-off draws its mutants on a netlist that Yosys flattens from the RTL, where the RAM
macros stay instances but the ring node is no module. Even when bound, the hold check
could not see mutant 103 there. Both survivors remain in the sign-off count, and the
bench-activity run is their only check. That run does not cover the cache RAMs or which
lane a read opens.
