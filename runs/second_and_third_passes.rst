Second and third routed passes
==============================

Second pass (route-3, signoff-full-2)
-------------------------------------

Flow files of 30f8274 (run from a working tree that was committed afterwards): the shift
constraints time the resets as ports, the column clocks get a south-trunk delay and up to
three tuning delays, the scan ports get buffers, slew and capacitance are repaired with a
20% margin, and the M8/M9 straps are 2.0 um with M7 at a 5.4 um pitch. Routed to GDS, then
``signoff run`` in full (build/signoff/full2). Verdict FAIL.

.. list-table::
   :header-rows: 1

   * - Item
     - First run (signoff-full-1, 4fe2f84)
     - Second run (signoff-full-2, 30f8274)
   * - Setup, func SS
     - +34 ps
     - -15.0 ps, 2 endpoints (``u_context.b_p4[28]`` to ``u_sequencer.p4_chosen[8]``)
   * - Setup and recovery, shift
     - -3.8 ns and -3.3 ns
     - pass
   * - Hold, func FF
     - -12.8 ps, 22 endpoints
     - -2.9 ps, 7 endpoints (pass-through stage 2 to 3)
   * - Removal, shift
     - not reached
     - -25.3 ps at SS, 4 endpoints (``rst_core_n`` to the reset synchronizers)
   * - Port skew at pass-through stage 1
     - 59.5 ps
     - 51.7 ps (limit 55.6 ps)
   * - Slew, scan port buffers
     - 62 to 69 pins over 0.32 ns; 16 ports unbuffered
     - pass
   * - IR drop (limit 2.4%)
     - VSS 3.12%
     - VSS 2.63%, VDD 1.94%, with the kit's macro power counted (68.6 mW of 94.4 mW)

The setup miss came from clock skew: its launch clock arrived at 438.7 ps and its capture
clock at 339.9 ps. The clock gate balance had hung 20 gates on one delay buffer's net, whose
long wire clocked them late again. The removal miss is the shift mode's own: the flow's
constraints kept the functional hold exception on the resets, so it never saw that check.
Figures: 37,845 placed cells, 54.8%, wire 467,939 um, 373,055 vias, clock-pin slew 53.6 ps at
typical.

The own clock check on this routed database, with its extracted parasitics (``make
check-clocks``, build/clocks_pass2), failed on slew: 57 pins of the ``clk_core`` tree over
60 ps at typical, the worst 224 ps at the input of leaf buffer
``clkbuf_leaf_3_clk_core_regs``, and 180 to 187 ps at the clock gates that the balance had
moved. Register clock pins were within the limit. The macro clock lead at FF was 46.7 ps at
its least (lane 0) and 57.1 ps in the check's own terms. The scan flush passed on the
routed database with the post-tree stitch order (16 chains, ``SCAN FLUSH PASS``).

Third pass changes (ed51d5b, 7c35666)
-------------------------------------

* At most six moved clock gates on one net.
* Double-width, double-spacing wires on the macro clock branch's long nets. At the west
  end the split-to-feed net had taken 19 ps at FF and the feed net 10 ps more. The least
  lead after the tree rose from 55.1 to 65.5 ps at FF, and from 102.2 to 115.7 ps at SS.
* The flow drops the reset hold exception and gives the resets a zero minimum input delay,
  so that it repairs the shift mode's removal check.
* Sign-off reads the memories' Liberty without their power tables.
* A timing ECO stage on the routed database (``make eco``).

Global route was run three times on this tree. With a 15 ps hold margin the repair met
5,591 hold endpoints and was still adding buffers after 30 minutes, its worst endpoint
stuck at -16.2 ps (``pt_in[222]`` to pass-through stage 1). With 10 ps, as in the second
pass, it did the same, and with ``-max_iterations 800`` it went on past 1,680 iterations,
the last thousand without lowering the total negative slack. A session of one corner on
the same global-route parasitics reads that endpoint at +151.9 ps (FF) and +317.6 ps (SS),
and one of both corners on placement parasitics at +105 ps, so the repair was chasing a
miss that no one-corner analysis shows. All three runs were stopped. Global route now
repairs setup only. Hold is repaired after the tree, and on the extracted routed database
by the ECO stage, whose repair converged in one pass on the second pass's database.

ECO trial on the second pass
----------------------------

``flow/scripts/eco_timing.tcl`` in its first form, run on the second pass's routed and
filled database. It extracted the database, read the extracted parasitics at both corners,
and read the flow's own routed figures again (setup -15.0 ps at SS, hold -6.3 ps at SS and
-2.9 ps at FF). ``repair_timing`` then inserted 11 hold buffers (57 endpoints, worst after
+5.0 ps with a 5 ps margin) and resized one cell for setup (+3.4 ps). Those cells were
legalized and only their 110 nets lost their wires. The detailed router then assigned tracks
to every net again and met the old wires as obstacles: 458,438 markers at 40% of the first
iteration and 23 GB of memory, so the run was stopped. The stage now removes every signal
wire and routes again on the updated global routes when it changes any cell, and keeps the
database as routed when nothing misses.

Clock slew trials (not adopted)
-------------------------------

Own clock check, placement estimates of the tree after ``4_1_cts``, ``clk_core`` at
typical. Run in a separate work tree, four threads, from the third pass's placement.

.. list-table::
   :header-rows: 1

   * - Trial
     - Pins over 60 ps
     - Worst slew
     - Register skew at SS
     - Least macro lead at FF
   * - Third pass tree, estimated at M5's wire resistance
     - 38
     - 123 ps
     - 131 ps
     - 65.5 ps
   * - Same tree, estimated at the platform's clock wire figure
     - 74
     - 218 ps
     - 131 ps
     -
   * - Tree built at the platform's figure
     - 62
     - 183 ps
     - 155 ps
     - 66.1 ps
   * - Same, then upsizing and splitting every clock net over 55 ps at SS
     - about 0 (estimate 54.8 ps at SS)
     - 55 ps
     - 252 ps
     - 11.4 ps
   * - Third pass tree, then upsizing only (59 drivers), judged at the platform's figure
     - 70 (at the platform's figure)
     - 206 ps
     - 118 ps
     - 64.6 ps
   * - Tree built at the platform's figure, buffers every 20 um, gate moves within 30 um
     - 57
     - 197 ps
     - 131 ps
     - 92.9 ps

With the platform's clock wire figure the estimate came within about 10% of the routed
slew on the long upper nets: 218 against 224 ps, and 201 against 216 ps. It overstated the
latency by about 50 ps, where M5's figure came closer. The tree builder does not judge slew:
the nets over the limit are the ones between the last branch point and the leaf buffers,
and those to moved clock gates. Splitting them added a buffer stage to one branch at a time,
and the skew rose from 131 to 252 ps, so that repair was not adopted. Upsizing alone left
70 pins over, but cut the skew to 118 ps and the mean latency by 28 ps, and is the first
candidate for the next tree. The slew of the
internal tree pins remains an open miss of the own clock check (Status in the README).
Register and macro clock pins meet the limit.

Fourth pass (route-4, signoff-base-4, eco-4)
--------------------------------------------

The third pass's tree (flow files of 53b51bb and d5e7e2b): global route repairs setup only,
and detailed routing gives the macro clock rule its double width on M6 and M7 only. The
first detailed route with double width on M5 was stopped after ten iterations at 21
'Rect Only' markers on two macro clock nets.

Routed (``6_routed_timing.rpt``, both corners in one session)::

    routed slow: setup WNS -26.1 ps TNS -48.9 ps, hold WNS -17.3 ps
    routed fast: setup WNS 225.6 ps TNS 0.0 ps, hold WNS -33.8 ps
    routed clk_core slow: arrival min 332.0 mean 394.9 max 464.3 ps, skew 132.3 ps
    routed macro clock lead over the mean register arrival, slow: 127.1 to 181.3 ps
    routed macro clock lead over the mean register arrival, fast: 75.2 to 115.1 ps
    routed worst hold at the macro inputs, both corners: 42.4 ps

The ECO stage's one-corner runs gave the same worst figures (fast: hold -33.8 ps; slow:
setup -26.1 ps, hold -17.3 ps). A partial sign-off run of the layout groups on this
database (``--only`` placement to exceptions, build folder signoff_base4, not a sign-off)
passed placement, macros, grid, routing (0 violations), power, IR (VDD 1.62%, VSS 1.69% at
54.2 mW, 28.0 mW of it macro power), DRC (0 beyond stock), LVS, corners, parasitics, SDC,
constrained and exceptions. It failed slack (setup -33.5 ps at SS on 3 endpoints,
``pt_in[352]`` to pass-through stage 1; hold -10.6 ps at SS on ``pt_in[222]`` and -25.0 ps
at FF on 274 endpoints), clocks (port skew 63.2 ps at one gated counter register against
55.6 ps; clock-pin slew 60.4 ps at one register against 60 ps at typical) and electrical
(one pin at 0.328 ns against 0.32 ns at SS).

The ECO then repaired one slew miss with a buffer, 815 hold endpoints with 561 buffers
(worst +2.8 ps against a 5 ps margin, RSZ-0064 on the rest) and the setup misses with six
resizes (+0.9 ps), and routed every signal net again.

After the ECO (``5_9_eco_timing.rpt``, both corners in one session)::

    routed, after the ECO slow: setup WNS -3.3 ps TNS -4.5 ps, hold WNS 3.6 ps
    routed, after the ECO fast: setup WNS 222.4 ps TNS 0.0 ps, hold WNS -3.2 ps
    routed, after the ECO macro clock lead over the mean register arrival, fast: 75.0 to 114.8 ps

Complete sign-off run with ``--record`` on the ECO's GDS (signoff-full-3; runs/signoff.csv):
FAIL, 21 checks passing (lock, design, bench, coverage, mutants, gatesim 22 of 22, size,
equiv, rtl, structure, crossings, placement, macros, grid, power, corners, parasitics, sdc,
constrained, exceptions, goals). Failing:

* routing: 15,596 minimum-area markers on M2, and more on M3 to M6 with corner spacing,
  22,978 in all. The ECO wrote its database after ``extract_parasitics``, which drops the
  router's patches. The same cause gives DRC M2.S.6, M3.S.6, V1.M2.EN.2 and V1.S.3, and two
  M2 shapes of the database missing from the GDS (DRC and LVS ``gds/wires``).
* DRC M6.W.3 (2): a vertical M6 jog of the macro clock branch at double width.
* slack: setup -8.3 ps at SS (``pt_in[228]`` to pass-through stage 1, 2 endpoints), hold
  -3.2 ps at FF (pass-through stage 2 to 3, bit 98).
* clocks: port skew 63.1 ps at ``u_regs.g_counter[7].snapshot[5]``; clock-pin slew 60.1 ps
  at ``gen_lane[3].u_lane.payload[44]`` at typical.
* electrical: slew 0.450 and 0.444 ns on 2 pins, capacitance 23.5 fF on 1 pin.
* ir: passes (VDD 1.62%, VSS 1.69%); the old pending row is left over.

The ECO script now writes its database before extraction. Its hold margin is 8 ps and its
setup margin 5 ps, since the route after the first ECO moved slack by up to 9 ps.

Own checks on the ECO's database (``make own-checks``, own-checks-1): four-state reset
pass; scan flush pass on all 16 chains; IR pass (virus 40.9 mW, VDD 1.12%, VSS 1.28%;
sustained 36.8 mW, 1.04% and 1.22%; RTL activity, estimate; maps since replaced by release-1's); SLVT 5.53% of
37,334 instances, pass; floorplan and scan targets pass; clocks fail on slew at 38 tree
pins (a clock summary since replaced by release-1's), with skew 130.5 ps at SS and a least macro lead of 84.5 ps
at FF in the check's own terms.

Second ECO (eco-2, signoff-full-4)
----------------------------------

The corrected script (flow files of 6c54af5: database written before extraction, 8 ps hold
and 5 ps setup margins), run again on route-4. It repaired one slew miss, 880 hold
endpoints with buffers (worst +5.6 ps against the 8 ps margin) and setup with ten Vt swaps
(+6.4 ps), 1,049 cells in all, and routed every signal net again (0 markers after the last
iteration). ``5_9_eco_timing.rpt``::

    routed, after the ECO slow: setup WNS 0.4 ps TNS 0.0 ps, hold WNS 4.7 ps
    routed, after the ECO fast: setup WNS 225.9 ps TNS 0.0 ps, hold WNS 3.2 ps
    routed, after the ECO macro clock lead over the mean register arrival, fast: 75.3 to 115.9 ps

Complete sign-off run with ``--record`` on its GDS (signoff-full-4; runs/signoff.csv):
verdict FAIL, 22 checks passing. Setup +8.6 ps at SS and +231.4 ps at FF, hold +4.7 ps at
SS and +3.2 ps at FF, shift setup +278.6 ps; routing 0 violations; DRC 0 beyond stock
(95,492 stock markers); LVS pass with no shape missing from the GDS; IR VDD 1.62% and VSS
1.69% at 54.5 mW (28.0 mW of it macro power); 37,653 placed cells, 54.8%, 477,950 um of
wire. What failed, besides pending rows that no longer matched anything: the clock-pin
slew at one register (60.4 ps against 60 ps at typical), the port skew at one gated
register (62.5 ps against 55.6 ps) and the slew at two pins at SS (0.418 and 0.413 ns
against 0.32 ns). signoff/pending now lists those three.

Own checks on this database (own-checks-2, ``make own-checks`` at 37f07f2): four-state
reset pass; scan flush pass on all 16 chains; IR pass (virus 41.0 mW, VDD 1.12%, VSS 1.28%;
sustained 36.8 mW, 1.04% and 1.22%; RTL activity, estimate; its maps were replaced in runs/ir/ by those of release-1); SLVT 5.50%
of 37,653 instances; floorplan and scan targets pass; clocks fail on slew at 38 tree pins,
worst 148.5 ps at a clock gate (the clock summary in runs/ has since been replaced by release-1's), skew 130.0 ps at SS.
