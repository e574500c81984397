Release 1.5: hold at FF back to release 1.3's target
====================================================

Release 1.4 (release-12, flow of b245982) signed off with hold at FF of +1.38 ps, from
``u_ingest.u_response_buffer.head_data[94]`` to ``u_ingest.p1_original[54]``. Sign-off's
bar (slack >= 0 with 10 ps of hold uncertainty) was met, but release 1.3's target, hold at
FF no worse than release-7's +4.7 ps, was not, and the release documents named only the
sustained drop as a missed target. A second endpoint, from the port ``s_req_tdata[5]`` to
``u_ingest.u_request_buffer.second_data[5]``, stood at +3.45 ps in sign-off's endpoint table
(timing/func/FF/sta.tsv).

Release 1.3's targets on release-12
-----------------------------------

Each target of the release 1.3 table, read from release-12's sign-off report, own checks
and logs (standard-cell power from ``scripts/power_groups.py`` on sign-off's
power/instances.tsv):

.. list-table::
   :header-rows: 1

   * - Target
     - Release-12
     - Result
   * - Hold buffers at most 1,500
     - 1,453
     - met
   * - Standard-cell power at the virus workload at most 25.0 mW
     - 23.70 mW
     - met
   * - Setup at SS after the base detailed route at least 0
     - +24.0 ps
     - met
   * - Setup at SS in sign-off at least +6.0 ps
     - +45.90 ps
     - met
   * - Hold at FF in sign-off at least +4.7 ps
     - +1.38 ps
     - missed
   * - IR virus no worse than release-7 (VDD 0.854%, VSS 0.878%)
     - 0.760%, 0.817%
     - met
   * - IR sustained no worse than release-7 (VDD 0.774%, VSS 0.7010%)
     - 0.740%, 0.773%
     - VSS missed (listed since release 1.3)
   * - Clock arrival plan at FF: stage 1 -32 ps (window-bound), stage 3 -20 ps, header
       inputs -25 ps from the mean
     - -19.2, -0.7, -12.5 ps
     - missed (release 1.3 met only stage 3, at -20.6 ps)


Cause
-----

The touch-up's clock step, which speeds a clock cell seen only by the capturing register,
took ``clock_slew_buffer_0`` to SLVT in its first round and then stopped (release-12,
5_9_touch.log)::

    clock touch-up round 1: 45 hold endpoints under 6 ps
      clock_slew_buffer_0 BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL, u_ingest.p1_original[54]$_DFF_P_/D -0.80 -> 1.38 ps, setup WNS 45.9 ps, hold WNS 1.4 ps
    clock touch-up round 2: 26 hold endpoints under 6 ps
    clock touch-up: no clock cell swap helps u_ingest.p1_original[54]$_DFF_P_/D (1.38 ps)

The path is the launching flop's QN and one inverter, both at RVT already, so only the
clocks were left. Two faults of the step stopped it there. A candidate was marked as tried
once it had been evaluated, so ``delaybuf_8_clk_core``, the second best in round 1, was
never evaluated again, although it helped the endpoint once the first swap had been made
(+1.38 to +3.27 ps when the old step was run a second time on release-12's output, trial
touch-hold-1 in the runs table). The
launch side was never a candidate: the step's comment held that a slower flavour would
raise the clock slew at typical, a corner that the session does not load. The step also
ended at the first endpoint that no swap helped, so ``second_data[5]``, behind it in the
list, was never tried.

Fix
---

b02fb04 makes the step try, in each round, a faster flavour on every clock cell that only
the capturing register sees and a slower flavour on every clock cell that only the
launching register sees. A slower cell must keep the slew at each of its loads within
60 ps at SS, which bounds the typical slew that sign-off holds to 60 ps, and a swap must
keep hold at SS as well as at FF. An endpoint that no swap helps is passed over, and a
cell is never swapped back in the other direction. The flow's margins are unchanged.

Trial on release-12's database
------------------------------

The touch-up writes over the ECO's database, so the ECO's output was rebuilt from
release-12's touch-up output by undoing its 192 logged swaps in reverse order (a scratch
script outside the repository). The old step on that database repeated release-12's
touch-up line for line (191 hold swaps, ``clock_slew_buffer_0`` from -0.80 to +1.38 ps,
hold at FF +1.4 ps). The new step made the same 191 hold swaps and then nine clock swaps:

.. list-table::
   :header-rows: 1

   * - Clock cell
     - Swap
     - Endpoint helped, at FF
   * - ``clock_repeater_1_6`` (launch)
     - LVT to RVT
     - ``p1_original[54]``, -0.80 to +3.12 ps
   * - ``clkbuf_1_0_0_clk_core`` (capture)
     - LVT to SLVT
     - ``second_data[5]``, +2.75 to +5.04 ps
   * - ``clkbuf_3_6__f_u_ingest.u_response_buffer.head_clock`` (launch)
     - LVT to RVT
     - ``p1_original[54]``, +3.12 to +6.87 ps
   * - ``delaybuf_7_clk_core`` (launch)
     - LVT to RVT
     - ``u_sequencer.p3_original[15]``, +3.40 to +6.94 ps
   * - ``clkbuf_3_4__f``, ``clkbuf_3_7__f``, ``clkbuf_3_1__f``, ``clkbuf_3_5__f`` of
       ``head_clock`` (launch)
     - LVT to RVT
     - ``p1_original[1]``, ``[48]``, ``[14]``, ``[3]``, each by about 3.6 ps
   * - ``clkbuf_0_u_ingest.u_request_buffer.second_clock`` (capture)
     - LVT to SLVT
     - ``second_data[5]``, +5.03 to +7.29 ps

The flow then read hold +6.0 ps at FF and +19.3 ps at SS, and setup +51.2 ps at SS.
On that database ``signoff run --only slack,clocks`` passed with setup_slack_ns 0.051206
and hold_slack_ns 0.006013 (hold at FF in shift mode +6.0 ps, at TT +14.1 ps), the own
clock check passed (RAM clock lead 52.7 ps at FF, worst tree pin slew at typical 48.5 ps,
register skew at SS 116.5 ps against 112.6), and the sustained workload's ``signoff run
--only power,ir`` gave VDD 0.74043% and VSS 0.77343% at 46.10 mW, the same as release-12.

The layout changes once
-----------------------

The fix is a change of the touch-up, which is a stage of ``make signoff``, so the release
comes from a new clean run of the flow rather than from a script applied to release-12's
database. Every stage before the touch-up has the same inputs as in release-12, and the
trial above started from release-12's own ECO output.

Run
---

release-13: ``make signoff SIGNOFF_CORES=8`` in a clean clone of b02fb04 with an empty
build folder and an empty HOME, 8 flow threads, uninterrupted, 16:10 to 18:44 (154
minutes). Every stage up to the ECO gave release-12's figures (tree after repair +21.4 ps,
global route +16.5 ps and -15.9 ps at FF, base detailed route +24.0 ps and -14.5 ps at FF,
ECO +51.3 ps and -9.3 ps at FF), and the touch-up made the trial's 191 hold swaps and nine
clock swaps, line for line::

    touch-up: 0 threshold swaps of clock cells for port skew, 191 for hold, 0 for setup, 9 of clock cells for hold, 0 for slew, no cell moved and no wire changed
    after the touch-up slow: setup WNS 51.2 ps TNS 0.0 ps, hold WNS 19.3 ps
    after the touch-up fast: setup WNS 302.8 ps TNS 0.0 ps, hold WNS 6.0 ps

Sign-off of the final database (build/signoff/full/report.json)::

    hold/func/FF | 0.006013 ns (at least 0), gen_lane[1].u_lane.payload[8]$_DFF_P_/QN to u_select.pair_payload[8]$_DFF_P_/D
    setup/func/SS | 0.051206 ns (at least 0), u_context.same_row_1_p3$_DFF_P_/QN to u_context.b_p4[60]$_DFF_P_/D
    SIGNOFF PASS estoril_rrt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sustained workload's power and drop, the own checks and the hand-off views followed in
the same ``make signoff``::

    ir drop/VDD | 0.74043 % (at most 2.4), 5.18 mV at macro_clock_pin_5 (69.822, 123.93)
    ir drop/VSS | 0.77343 % (at most 2.4), 5.41 mV at macro_clock_pin_6 (108.81, 124.2)
    CLOCKS PASS
    count_hold_buffers: PASS
    own-checks: PASS
    handoff-check: PASS
    make signoff: PASS

``signoff run --release -j 8`` on the same database, with its own --out, 18:44 to 18:58::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS estoril_rrt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against release 1.4
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (release-12)
     - Release 1.5 (release-13)
   * - Setup, func SS
     - +45.90 ps
     - +51.21 ps, same endpoint
   * - Hold, func FF
     - +1.38 ps, ``head_data[94]`` to ``p1_original[54]``
     - +6.01 ps, ``gen_lane[1].u_lane.payload[8]`` to ``u_select.pair_payload[8]``
   * - Hold, func SS and TT
     - +15.4 ps, +9.5 ps
     - +19.3 ps, +14.1 ps
   * - RAM clock lead at FF (own check)
     - 53.2 ps
     - 52.7 ps
   * - Port skew, SS / TT / FF
     - 43.2 / 32.0 / 25.8 ps
     - 41.5 / 31.0 / 25.6 ps
   * - Register skew, SS / TT / FF
     - 112.6 / 85.8 / 69.9 ps
     - 116.5 / 86.8 / 69.9 ps
   * - Stage 1 / stage 3 / header inputs at FF
     - -19.2 / -0.7 / -12.5 ps
     - -18.8 / -0.3 / -11.1 ps
   * - IR virus, VDD / VSS
     - 0.760% / 0.817% at 51.74 mW
     - 0.760% / 0.817% at 51.74 mW
   * - IR sustained, VDD / VSS
     - 0.740% / 0.773% at 46.10 mW
     - 0.740% / 0.773% at 46.10 mW
   * - Hold buffers, standard-cell power at the virus workload
     - 1,453, 23.70 mW
     - 1,453, 23.70 mW
   * - Vt mix
     - 1,472 SLVT, 189 RVT
     - 1,473 SLVT, 196 RVT
   * - Reset gating delays at SS (``make reset-delays``)
     - 191.8 / 194.4 / 130.9 / 124.0 / 168.5 ps
     - the same

Slowing the launch branch of the response buffer's head register (``head_clock``) moved the
header input group 1.4 ps later at FF, further from its plan of -25 ps. Register skew at
SS rose by 3.9 ps, because the earliest register moved from 303.8 to 299.9 ps.

Of release 1.3's targets, release 1.5 meets hold at FF again and still misses the
sustained VSS drop and the clock arrival plan's groups, both listed in signoff/pending; the
README gives every target against both releases.

Not checked
-----------

The trial's database was rebuilt from the touch-up's log, not kept from release-12's ECO;
the old step repeating release-12 line for line on it, and release-13 repeating the trial,
are the evidence that it was the same. The typical corner's clock slew after the slower
flavours is bounded by the slow corner's in the step, and the own clock check and
sign-off measured it on the release database (48.5 ps at the worst tree pin, 41.8 ps at
the register pins). The step was not run on any other database.
