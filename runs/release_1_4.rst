Release 1.4: pass-through sideband through a core reset, reset gating bounded
=============================================================================

Two faults of release 1.3 needed the block laid out again.

- The three sideband stages of the pass-through (``pt_out[575:512]``) took the core's
  synchronous reset, so a core reset cleared the sideband of every beat on the bus from the
  first edge after the assertion until three cycles after the synchronizer's release. The
  bus is the packet buffer's, and nothing lets a reset of the tracker change it. The
  testbench of the limits now compares all 576 bits with ``pt_in`` three cycles earlier at
  every edge, core resets included. On release 1.3's RTL the first run of ``make bench``
  (sustained) failed at its first core reset, and the bench stopped there::

      BENCH FAIL sustained: cycle 4, 3.888 ns: pt_out differs from pt_in three cycles earlier: data bits agree, sideband bits differ, first differing bit 512

  f927b16 takes the reset off the sideband stages, so that all 576 bits pass three plain
  register stages. ``make bench`` then passed every run (sustained 900.09 headers per us,
  match latency 7 cycles), and the four-state reset check passed.
- The gating of ``s_req_tready``, ``s_rsp_tready``, ``m_dsc_tvalid`` and ``m_rpl_tvalid``
  by ``rst_core_n`` had no bound, although the functional constraints gave a reason that
  holds only for ``ring_out_valid``. b245982 bounds the four paths by one core period with
  ``-ignore_clock_latency`` (661 ps inside the block north, 611 ps south). A bound for
  ``ring_out_valid`` was tried twice with ``signoff run --early`` on the global placement:
  a ``set_max_delay`` of one ring period failed the limits' longest bound (5 ns against
  1.111 ns), and an input delay on ``rst_ring_n`` against ``clk_ring`` failed because the
  limits hold no port budget for a reset (sign-off: "rst_ring_n: no [[timing.port]] gives
  input_ns"). The functional constraints therefore leave
  that path unbounded with this reason written beside it, and the implementation
  constraints time it against one ring period. A third point came up on the way: a port
  with only a minimum input delay starts no maximum path in OpenSTA, and the
  implementation constraints, which the flow reads from the tree stage on, gave the resets
  only that, so those stages had not seen the resets' one-period bounds. Both resets now
  also take a maximum input delay of 0 there.

The change touches the RTL, so the block was built again from the RTL rather than patched
on the release database: ``make signoff`` rebuilds every result from committed files, and a
new run repeats the flow of release 1.3 with only these two inputs changed.


Run
---

release-12: ``make signoff SIGNOFF_CORES=8`` in a clean clone of b245982 with an empty
build folder and an empty HOME, 8 flow threads, uninterrupted, 11:13 to 14:48 (215 minutes;
release-11 took 171). The flow's progress, as its stage logs give it (slow corner unless
named):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Added
   * - Detailed placement
     - +24.9 ps
     - -7.5 ps (ideal clocks)
     -
   * - Tree, after repair
     - +21.4 ps
     - +8.6 ps, +7.7 ps at FF
     - 1,353 cells, 1,351 of them hold buffers
   * - Global route
     - +16.5 ps
     - -14.2 ps, -15.9 ps at FF
     - 97 slew buffers, 4 setup buffers
   * - Base detailed route
     - +24.0 ps (release-11: +19.1)
     - -13.2 ps, -14.5 ps at FF
     -
   * - ECO, full reroute
     - +51.3 ps
     - +3.4 ps, -9.3 ps at FF
     - 102 hold buffers, 3 slew buffers
   * - Touch-up
     - +45.9 ps
     - +15.7 ps, +1.4 ps at FF
     - 191 threshold swaps for hold, 1 of a clock cell, no cell moved and no wire changed

Sign-off of the final database (build/signoff/full/report.json)::

    PASS  slack        45 of 45 items passed, 528 s
    PASS  clocks       16 of 16 items passed, 972 s
    PASS  sdc          23 of 23 items passed, 975 s
    figures: ... setup_slack_ns=0.045896 hold_slack_ns=0.001379 timed_endpoints=32318 exceptions=15 excepted_endpoints=1592 max_delays_ns=1.111
    SIGNOFF PASS estoril_rrt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sustained workload's power and drop, the own checks and the hand-off views followed in
the same ``make signoff`` (the two ir items of build/signoff/ir_sustained/report.json, then
verdict lines of the make log)::

    ir drop/VDD | 0.74043 % (at most 2.4), 5.18 mV at macro_clock_pin_5 (69.822, 123.93)
    ir drop/VSS | 0.77343 % (at most 2.4), 5.41 mV at macro_clock_pin_6 (108.81, 124.2)
    CLOCKS PASS
    count_hold_buffers: PASS
    own-checks: PASS
    handoff-check: PASS
    make signoff: PASS

``signoff run --release -j 8`` on the same database, with its own --out, 14:50 to 15:02::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS estoril_rrt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults


Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (release-11)
     - Release 1.4 (release-12)
   * - Setup, func SS
     - +20.73 ps, ``same_row_1_p3`` to ``b_p4[29]``
     - +45.90 ps, ``same_row_1_p3`` to ``b_p4[60]``
   * - Hold, func FF
     - +7.20 ps, ``p2_original[42]`` to ``p3_original[42]``
     - +1.38 ps, ``u_response_buffer.head_data[94]`` to ``p1_original[54]``
   * - Hold, func SS and TT
     - +12.2 ps, +12.9 ps
     - +15.4 ps, +9.5 ps
   * - Hold buffers (pt_in / header / stage 2 to 3 / scan SI / other)
     - 1,416 (576 / 242 / 0 / 104 / 494)
     - 1,453 (576 / 218 / 0 / 110 / 549)
   * - RAM clock lead at FF (own check)
     - 55.5 ps
     - 53.2 ps
   * - Port skew, SS / TT / FF
     - 41.5 / 33.5 / 27.7 ps
     - 43.2 / 32.0 / 25.8 ps
   * - IR virus, VDD / VSS
     - 0.830% / 0.754% at 51.87 mW
     - 0.760% / 0.817% at 51.74 mW
   * - IR sustained, VDD / VSS
     - 0.784% / 0.7014% at 46.13 mW
     - 0.740% / 0.773% at 46.1 mW
   * - Cells after synthesis, placed cells, cell area
     - 26,564, 32,627, 4,963 um2
     - 26,549, 32,622, 4,960 um2
   * - Wire
     - 453,520 um
     - 454,108 um
   * - Exceptions, excepted endpoints
     - 14, 1,588
     - 15, 1,592

The hold endpoint at FF moved to the response buffer's head register into ``p1_original``.
The ECO's reroute left hold at -9.3 ps at FF. The touch-up's 191 threshold swaps and its
clock step (``clock_slew_buffer_0`` to SLVT, which took ``u_ingest.p1_original[54]`` from
-0.80 to +1.38 ps) brought every endpoint positive, but not to its 6 ps margin, so hold at
FF is closer than release 1.3's. The sustained workload's VSS
drop moved from the cache channel to the pin row beside ``macro_clock_pin_6``; the release
1.3 target on that drop (no worse than release-7's 0.7010% on VSS) stays missed, now by
0.072 points on VSS, while VDD meets it (signoff/pending).

Delay from each reset pin's falling edge to the output that it forces low, on the release
database (``make reset-delays``, late derate):

.. list-table::
   :header-rows: 1

   * - Path
     - SS
     - TT
     - FF
     - Bound
   * - ``rst_core_n`` to ``s_req_tready``, ``s_rsp_tready``
     - 191.8, 194.4 ps
     - 141.8, 143.7 ps
     - 112.4, 113.8 ps
     - 661 ps
   * - ``rst_core_n`` to ``m_dsc_tvalid``, ``m_rpl_tvalid``
     - 130.9, 124.0 ps
     - 92.2, 86.5 ps
     - 69.4, 64.6 ps
     - 611 ps
   * - ``rst_ring_n`` to ``ring_out_valid``
     - 168.5 ps
     - 115.0 ps
     - 85.8 ps
     - none in func (2.5 ns in the flow)

The bound is met with room. ``report_checks`` in a slow-corner session that reads the
release database as ``make reset-delays`` does (the script with its loop replaced by two
reports, not committed) gives the timed path from ``rst_core_n`` to ``s_req_tready``
an arrival of 200.4 ps (rising edge, the reset's release) against a required 661.0 ps,
slack +460.6 ps, and to ``m_dsc_tvalid`` an arrival of 135.3 ps against 611.0 ps::

    1111.00 1111.00   max_delay
    -450.00  661.00   output external delay
             661.00   data required time
            -200.42   data arrival time
             460.58   slack (MET)


Not checked
-----------

The lock's testbench was run on release 1.3's RTL only for the sustained run (``make
bench`` stops at the first failing run). The reset delays were taken with the flow's single
extraction, as the timing models are; sign-off's own extraction per corner was not used
for them. The RAM clock lead fell from 55.5 to 53.2 ps at FF with the new placement, within
its 50 ps target; the cause was not traced.
