Clean-checkout runs and the repeated clock tree
===============================================

Clock tree trials (cts-trial-1 to cts-trial-9)
----------------------------------------------

The own clock check on the second ECO's database (own-checks-2) found 38 buffer and clock
gate inputs of the ``clk_core`` tree over 60 ps of slew at typical, the worst 148.5 ps. The
nets behind them were read on that database:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Extent
     - Routed wire
   * - ``delaynet_6_clk_core``
     - BUFx8 delay buffer
     - 13 (leaf buffers and moved clock gates)
     - 192 um
     - 306 um, 214 um of it on M5
   * - ``clknet_0_clk_core`` (root)
     - BUFx8
     - 5 (macro split, column feeds, first level)
     - 160 um
     - 211 um
   * - ``clknet_4_12__leaf_clk_core_regs``
     - BUFx8
     - 8 leaf buffers
     - 130 um
     - 138 um, most on M6

The wires already run on M4 to M6, so the slew comes from their length. The tree builder
places its level buffers at the centres of its regions. Over the RAM band those centres
fall on RAMs, legalization moves the buffers into the 8 to 10 um channels, and their nets
then cross the band. The clock gates were clustered in groups of four up to 168 um across
(``CTS-0029``, the builder's default for gates), and the gate balance adds up to six gates
to a net upstream.

Each trial rebuilt the tree from the placed database of the fourth pass in a worktree
(CTS stage, 4 threads) and ran the own clock check on it with placement parasitics.
These estimates read about 20% under the routed figures (123.4 ps against 148.5 ps at the
worst pin of the fourth pass).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Pins over 60 ps (typical)
     - Worst (ps)
     - Skew SS / FF (ps)
     - Least RAM lead FF (ps)
     - Setup after repair (ps)
   * - fourth pass
     - as built (flow files of c38e079)
     - 38
     - 123.4
     - 131.7 / 76.4
     - 75.4
     - +15.0
   * - 1
     - gates clustered within 50 um
     - 37
     - 110.6
     - 127.8 / 66.5
     - 68.0
     - +14.9
   * - 2
     - 1 and ``-balance_levels``
     - 37
     - 110.6
     - 127.8 / 66.5
     - 68.0
     - +14.9
   * - 3, 4
     - repeaters, no distance floor
     - stopped
     -
     -
     -
     -
   * - 5
     - repeaters on groups 40 um or more away
     - 1
     - 61.8
     - 150.8 / 103.4
     - 7.0
     - -21.7
   * - 6
     - floor 60 um, macro and column branches left out
     - 6
     - 71.2
     - 101.4 / 57.6
     - 65.6
     - +2.5
   * - 7
     - 6 and a BUFx24 root
     - 2
     - 65.7
     - 93.4 / 57.6
     - 67.6
     - +19.4
   * - 9
     - 7 written as a distance rule
     - 2
     - 65.7
     - 93.4 / 57.6
     - 67.5
     - +19.4

``-balance_levels`` changed nothing. Trials 3 to 7 meant to give repeaters only to loads
over a slew limit at SS, but the script read ``slew_max`` in picoseconds and scaled it as
seconds, so every buffer and gate load counted as over. Without a distance floor that put
973 repeaters on the first pass and 7,393 on the fourth (trial 3), and 1,637 on the third
with only buffer and gate loads counted (trial 4), and both were stopped. With the floor,
the distance alone chose the repeaters. In trial 5 they went onto the macro branch as
well, so the RAMs lost their clock lead. Trial 9 writes the rule that trials 6 and 7 had
in effect (trial 8, the same with a lower limit, was stopped once the scaling was found):
each group of buffer or gate loads 60 um or more from its driver gets a
BUFx12 halfway between the two, in two passes, and the macro and column branches are
left as their own scripts build them. It added 16 repeaters (trial 7 added 15) and gave
the same figures. The root, a BUFx8 that drove 64 to 71 ps into its five branches, is now
a BUFx24. Trial 9's settings are in 6860166.

The two pins left over 60 ps in trial 9 are the north trunk buffer of the east pass-through
column (65.7 ps), on the column's own branch, and one lane's placement clock gate (62.1 ps).

Clean checkout of c38e079 (clean-1)
-----------------------------------

The repository at c38e079 was cloned into a new folder with an empty build folder, and
``make signoff`` ran there (8 flow threads, sign-off with 4), from 18:39 to 20:44, two
hours and five minutes. The ECO script of 2c9056a was pulled into the clone before the ECO
stage started. It bars the flow's dont-use cells in the ECO except the HB delay cells and
repairs slew again after the timing repair. No earlier stage reads that script, so every
stage before the ECO is the one of c38e079. The hand-off targets came with the same pull,
but make had already read its Makefile, so this run did not build them.

The routed database before the ECO missed hold by 15.8 ps at FF and setup by 0.1 ps at SS
(one corner at a time). The ECO added 638 hold buffers and one slew buffer, swapped four
cells to SLVT and routed every signal net again to 0 violations.

.. list-table::
   :header-rows: 1

   * - Check
     - clean-1 (sign-off, typical unless marked)
   * - Verdict
     - FAIL, 27 groups pass; clocks and electrical fail
   * - Setup, func
     - +13.8 ps at SS (``pt_in[223]``), +249 ps at FF
   * - Hold, func
     - +2.9 ps at FF (``pt_in[462]``), +8.3 ps at SS
   * - Shift
     - setup +285 ps, removal +9.8 ps at FF, recovery met
   * - Electrical
     - 0 pins over, worst slew 0.3175 ns at SS (limit 0.32)
   * - Clock-pin slew
     - 65.5 ps at ``gen_lane[9].u_lane.payload[11]``, 15 of 6,786 register pins over 60 ps
   * - Port skew
     - 52.9 ps at SS, 0 of 1,834 port registers over 55.6 ps
   * - Routing, DRC, LVS
     - 0 violations, 0 opens, 0 shorts; DRC 258 rules with no class beyond a stock block's; LVS passes
   * - IR drop (virus, 54.1 mW)
     - VDD 1.589%, VSS 1.562% (limit 2.4%)
   * - Cells
     - 25,224 (sign-off's count, buffers and ties aside), 37,095 instances

The clocks and electrical groups also failed on their pending rows for port skew and pin
slew, which no longer matched a miss. The own checks ran after it. The four-state reset
check, the scan flush (16 chains), IR (virus VDD 1.121% and VSS 1.243%, sustained 1.047%
and 1.210%, estimates) and the Vt mix (5.59% SLVT) passed. The clock check failed: 57 tree
pins over 60 ps at typical (30 buffer inputs, 11 gate inputs, 15 register pins, one buffer
output), worst 142.2 ps, register skew 164.0 ps at SS and 94.0 ps at FF, and least RAM
clock lead at FF 63.3 ps. The target check failed on chain 0:

::

   FAIL: chain 0 does not reach scan_out[0] (stopped after 448 flops)

Placement repair had put two buffers (``wire9621``, ``wire9620``) between the chain's last
flop, a pass-through flop in the west column, and its port. The check followed one buffer
only. From 496ff5a it follows any number of them, passes on this database and still
refuses the mutated one (chain 1 cut after 96 flops, 26 failures).

Clean checkout of 6860166 (release-1)
-------------------------------------

The repository at 6860166, with the repeated clock tree and the ECO script of 2c9056a,
was cloned into a new folder with an empty build folder, and ``make signoff`` ran there from
19:50 to 22:08, two hours and 17 minutes (8 flow threads, sign-off with 4). Its detailed
routing was held for 2.5 minutes while clean-1's ECO routing finished, to keep the two
under the machine's memory. This is the run that the README's figures come from.

The tree got 18 repeaters. After the tree and its repair, with placement parasitics, setup
was -6.8 ps at SS, hold +3.6 ps at FF, register skew 105.1 ps at SS and 66.5 ps at FF, and
the least RAM clock lead at FF 58.3 ps. Repair added 5,181 cells, none of them a hold
buffer in front of a RAM input. Detailed routing ended with 0 violations and 478,210 um of
wire. The routed database missed setup by 24.1 ps at SS and hold by 9.5 ps at FF (one
corner at a time). The ECO added 593 hold buffers and three slew buffers and resized four
cells (one up, three to SLVT), 600 cells in all, and routed every signal net again to 0
violations (478,901 um, 370,093 vias). On the flow's own extraction it then read -13.5 ps
of setup at SS and +2.7 ps of hold at FF.

.. list-table::
   :header-rows: 1

   * - Check
     - clean-1 (c38e079)
     - release-1 (6860166)
   * - Verdict
     - FAIL, 27 groups pass
     - FAIL, 27 groups pass; clocks fail, electrical open
   * - Setup, func SS
     - +13.8 ps
     - +4.4 ps (``u_context.same_row_1_p3`` to ``u_sequencer.p4_chosen[8]``)
   * - Hold, func FF
     - +2.9 ps
     - +1.5 ps (``s_rsp_tdata[100]`` to ``u_ingest.u_response_buffer.second_data[100]``)
   * - Shift
     - setup +285 ps, removal +9.8 ps
     - setup +278 ps, removal +7.9 ps, recovery met
   * - Port skew, func SS
     - 52.9 ps
     - 32.2 ps (limit 55.6 ps)
   * - Clock-pin slew, typical
     - 65.5 ps, 15 register pins over
     - 70.0 ps, 24 register pins over
   * - Pin slew, SS
     - 0 pins over
     - 44 pins over 0.32 ns, worst 0.371 ns, all on one net
   * - Routing, DRC, LVS
     - pass
     - pass (0 violations, 258 rules with no class beyond a stock block's)
   * - IR drop (virus)
     - VDD 1.589%, VSS 1.562% at 54.1 mW
     - VDD 1.586%, VSS 1.624% at 54.7 mW
   * - Own clock check, typical
     - 57 tree pins over 60 ps, worst 142.2 ps
     - 26 tree pins over, worst 80.2 ps
   * - Register skew, SS / FF (own check)
     - 164.0 / 94.0 ps
     - 120.0 / 77.6 ps
   * - Least RAM clock lead, FF (own check)
     - 63.3 ps
     - 61.9 ps

The own checks of release-1 passed the four-state reset, the scan flush (16 chains), IR
(virus VDD 1.126% and VSS 1.241%, sustained 1.053% and 1.210%, estimates, maps in
runs/ir/) and the Vt mix (5.63% SLVT of 36,844 instances). The target check of 6860166
failed on chain 0, as in clean-1, and the check of 496ff5a, run after it in the same
folder, passes. The hand-off views were written and ``handoff-check`` passed. The worst
clock-to-output of the models is 829.5 ps (slow), 584.1 ps (typical) and 456.6 ps (fast).
The sign-off run gave FAIL because the pending list of 6860166 still held the second ECO's
rows, of which the port skew row no longer matched a miss. With the list brought up to date
(3a43859), the sign-off run was repeated with ``--record`` on the same database (8 cores,
13 minutes) and gave SIGNOFF OPEN, 26 groups passing, with clocks and electrical open on
their rows and every figure as above (runs/signoff.csv).

Of the 26 tree pins over 60 ps, 24 are register clock pins of the lane payload registers
in lanes 9, 1 and 3. The worst leaf net, behind lane 9's placement clock gate, carries 16
registers over 98 um on one BUFx8. The repeater rule leaves register loads alone, so leaf
nets need their own limit. The other two are the input of the east column's north trunk
buffer (80.2 ps) and one lane clock gate input (63.0 ps).

The pin slew miss is one net, ``net7133``, with 111 loads on a BUFx10 (``place7134``).
In sign-off's SS timing the driver's output slew is 75 ps, and the far loads see 355 to 371
ps after 118 ps of wire delay on 20.9 fF of wire. The ECO's last slew repair runs before
every signal net is routed again, so a net whose new route is longer is not seen. The fix
belongs to the ECO: repair slew on the rerouted database as well.

A Vt swap stage on the rerouted database was tried on release-1's ECO database, with
scripts that are not in the repository. It swapped four cells of the setup paths to SLVT
and took the flow's SS setup from -13.5 ps to +3.3 ps, with hold unchanged. With the global
router's data loaded, the resizer's swaps also removed the routes of the eight nets at the
swapped cells, so the swaps were applied in a second session that checks that all 38,416
routed nets keep their wires. It was not adopted, since sign-off already reads +4.4 ps on
the database without it.

Slew repair on the rerouted database (release-2)
------------------------------------------------

A slew repair on the rerouted database was first tried on release-1's ECO database with a
script outside the repository, and then made a flow stage (1e1d92d). On the ECO's own
extraction it repairs slew and load, removes the wires of the nets at each new or resized
cell and routes them again. The stage was pulled into release-1's folder and ``make eco``
ran there. The content of every earlier input was unchanged, so only the new stage and the
final report and GDS ran. ``repair_design`` added one buffer on ``net7133``
(``load_slew15481``). The detailed router still worked over the whole block for 29
minutes, and it ended with 0 violations. The flow's timing went from -13.5 ps to +2.7 ps
of setup at SS (the worst path had run through that net) and from +2.7 ps to +2.8 ps of
hold at FF.

The slew row was taken off the pending list (3a3eacd), and the sign-off run with
``--record`` on this database (release-2, runs/signoff.csv) gave SIGNOFF OPEN, 27 groups passing, with clocks open on its row. The own
checks and the hand-off views were run on it too (``handoff-check`` passes; worst
clock-to-output 829.6 ps slow, 584.2 ps typical, 456.6 ps fast). The layout picture, the
drop maps and the clock summary in runs/ are those of release-2.

.. list-table::
   :header-rows: 1

   * - Check
     - release-1
     - release-2
   * - Setup, func SS
     - +4.4 ps
     - +4.2 ps (``u_context.same_row_1_p3`` to ``u_sequencer.p4_chosen[8]``)
   * - Hold, func FF
     - +1.5 ps
     - +2.8 ps (``u_pass_through.data_stage2[494]`` to ``data_stage3[494]``)
   * - Pin slew, SS
     - 44 pins over 0.32 ns, worst 0.371 ns
     - 0 pins over, worst 0.287 ns
   * - Clock-pin slew, typical
     - 70.0 ps, 24 register pins over
     - 70.0 ps, 24 register pins over
   * - IR drop (virus)
     - VDD 1.586%, VSS 1.624%
     - VDD 1.586%, VSS 1.624% at 54.7 mW
   * - Own checks
     - clocks fail (26 pins), others pass
     - clocks fail (26 pins over, worst 80.2 ps, skew 120.2 ps at SS and 77.7 ps at FF, least RAM clock lead at FF 61.8 ps); reset, scan flush, IR (virus 1.126% and 1.241%, sustained 1.053% and 1.210%), Vt (5.63% SLVT of 36,845 instances) and targets pass
