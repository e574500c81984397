Release 1.3 attempts: hold met by a planned clock arrival
==========================================================

Release 1.3's job is to recover the power and area that hold repair spends, at its cause:
a clock arrival plan built into the tree (Estoril-RRT specification, Clock tree, Clock
arrival plan), hold repair with the kit's hold buffers, scan chains ordered by clock
branch. Each run below is ``make signoff SIGNOFF_CORES=8`` in a clean clone with an empty
build folder, 8 flow threads. Release 1.3 is release-11.

- release-8: c21b7f8, 19:43 to 21:57 (134 minutes). Column feeds of BUFx24 hops up to
  70 um, tree-stage hold margin 10 ps, touch-up margins 2 ps.
- release-9: 1800941, 20:27 to 23:25 (177 minutes, of which about 38 its base detailed
  route stood stopped while release-8's ECO routed, so that the two never routed at once
  in 47 GB). Column feeds of BUFx8 hops up to 45 um, hold margin 8 ps, touch-up margins
  6 ps (hold) and 7 ps (setup).
- release-10: 2053386, from 00:50 the next day, the macro clock pin buffers two rows above
  and below the pin row for the sustained drop. Its route missed setup and the RAM clock
  lead, and it was stopped at 02:41 in its ECO (clock_plan.rst, third attempt).
- release-11: 43fcc14, 02:15 to 05:07, uninterrupted (171 minutes): release-9's flow with
  the own clock check counting every register in shift mode. Every figure of its sign-off
  equals release-9's, so the columns for release-9 below stand for it too.

The tree-stage trials that chose these settings are in clock_plan.rst.


Against the targets
-------------------

Release-7's figures are those of release 1.2 (flow of d54e796). The hold buffers were
counted with ``scripts/count_hold_buffers.py`` on each final netlist, and the power groups
with ``scripts/power_groups.py`` on sign-off's per-instance power file (virus, TT).

.. list-table::
   :header-rows: 1

   * - Target
     - Release-7
     - Release-8
     - Release-9
   * - Hold buffers, at most 1,500
     - 6,290
     - 1,805 (missed)
     - 1,416
   * - Standard-cell power at the virus, at most 25.0 mW
     - 27.33 mW
     - 24.40 mW
     - 23.84 mW
   * - Setup at SS after the base detailed route, at least 0
     - -33.8 ps
     - +12.6 ps
     - +19.1 ps
   * - Sign-off verdict
     - SIGNOFF PASS, 28 groups
     - SIGNOFF PASS, 28 groups
     - SIGNOFF PASS, 28 groups
   * - Setup at least +6.0 ps (SS)
     - +6.032 ps
     - +2.642 ps (missed)
     - +20.73 ps
   * - Hold at least +4.7 ps (FF)
     - +4.745 ps
     - +7.38 ps
     - +7.20 ps
   * - Virus IR, VDD / VSS, no worse than release-7
     - 0.854% / 0.878%
     - 0.809% / 0.781%
     - 0.830% / 0.754%
   * - Sustained IR, VDD / VSS, no worse than release-7
     - 0.774% / 0.701%
     - 0.770% / 0.694%
     - 0.784% / 0.7014% (both missed, by 0.010 and 0.0004 points)
   * - Own checks
     - pass
     - hold count fails (1,805 over 1,500); the rest pass
     - clock check fails: RAM clock lead in shift mode at FF 45.1 ps (at least 50); the
       rest pass
   * - handoff-check
     - pass
     - pass
     - pass
   * - ``make signoff``
     - PASS
     - FAIL (hold count)
     - FAIL (clock check)

Die, outline and RTL are unchanged in both.


Hold buffers by class
---------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Release-7
     - Release-8
     - Release-9
   * - ``pt_in`` to stage 1
     - 3,425
     - 885
     - 576
   * - ``s_req_tdata``, ``s_rsp_tdata`` to the header input buffers
     - 1,046
     - 242
     - 242
   * - Stage 2 to stage 3
     - 399
     - 0
     - 0
   * - Scan ``SI`` pins
     - 761
     - 152
     - 104
   * - Other
     - 659
     - 526
     - 494
   * - Total (cells)
     - 6,290 (5,121 BUFx2, 1,137 HB4xp67, 32 other)
     - 1,805 (1,787 HB4xp67)
     - 1,416 (all HB4xp67)

In release-8 the ECO added 225 hold buffers on ``pt_in``: routing put the west column 8 to
10 ps later at FF than the tree stage's estimate (-8.7 ps estimated, +1.6 ps routed). In
release-9 the ECO added none there; its whole ECO changed 99 cells (release-8: 253) and
its touch-up 3 (hold), against 2 (setup) in release-8.


Power by group (virus, TT, mW)
------------------------------

=================  =========  =========  =========
Group              Release-7  Release-8  Release-9
=================  =========  =========  =========
Flops and gates    8.335      8.324      8.232
Clock tree         4.439      4.404      4.377
Hold buffers       3.876      0.853      0.592
Repair buffers     6.485      6.409      6.348
Port buffers       2.253      2.470      2.368
Other logic        1.946      1.942      1.922
Standard cells     27.333     24.402     23.838
Macros (sign-off)  28.034     28.034     28.033
=================  =========  =========  =========

Release-9 has 32,627 placed instances (release-7: 37,440), 4,963 um2 of cell area
(5,304), 453,520 um of wire (483,922) and 6.38% SLVT.


Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release-7
     - Release-8
     - Release-9
   * - Setup, func, SS
     - +6.032 ps, ``pt_in[367]`` to stage 1 (seven hold buffers on the path)
     - +2.642 ps, ``pt_in[350]`` to stage 1 (two HB4xp67 on the path)
     - +20.73 ps, ``u_context.same_row_1_p3`` to ``u_context.b_p4[29]``
   * - Hold, func, FF
     - +4.745 ps, stage 2 to stage 3, bit 505
     - +7.38 ps, ``u_sequencer.p5_slot[3]`` to ``u_rpl_queue`` entry 1
     - +7.20 ps, ``u_sequencer.p2_original[42]`` to ``p3_original[42]``
   * - Hold, func, SS
     - +14.2 ps
     - +15.6 ps
     - +12.2 ps, ``scan_in[11]`` to the chain's first flop
   * - Port skew, SS
     - 32.1 ps
     - 41.9 ps
     - 41.5 ps (limit 55.6)


Arrival per group
-----------------

Mean arrival of each group's registers in ps from the mean of all registers (own clock
check, func mode, final SPEF; earliest and latest register in brackets). The plan at FF:
stage 1 as early as the window at SS allows (aim -32), header input buffers -25, stage 3
-20, stage 2 and the rest on the tree.

.. list-table::
   :header-rows: 1

   * - Group
     - Release-7 FF
     - Release-7 SS
     - Release-8 FF
     - Release-8 SS
     - Release-9 FF
     - Release-9 SS
   * - Stage 1
     - +18.7 (+10.7, +27.9)
     - +6.4 (-1.2, +15.4)
     - +1.6 (-4.0, +5.6)
     - -16.6 (-23.5, -11.2)
     - -8.4 (-12.7, -4.9)
     - -19.8 (-25.4, -15.2)
   * - Header input buffers
     - +4.0 (-2.7, +9.2)
     - +10.5 (+2.2, +16.7)
     - -4.6 (-14.0, +5.9)
     - -8.4 (-22.1, +6.5)
     - -1.7 (-11.9, +9.5)
     - -5.8 (-20.9, +10.4)
   * - Stage 2
     - -15.9 (-24.2, -2.0)
     - -17.1 (-27.2, -0.4)
     - -8.6 (-15.8, +3.3)
     - -6.6 (-17.4, +7.0)
     - -7.1 (-17.9, +9.7)
     - -6.3 (-22.3, +14.3)
   * - Stage 3
     - +17.9 (+7.2, +27.9)
     - +16.5 (+7.2, +25.2)
     - -7.5 (-10.1, -5.8)
     - -21.8 (-24.2, -20.0)
     - -20.6 (-23.3, -18.3)
     - -37.5 (-40.1, -35.0)
   * - The rest (skew outside the plan)
     - -3.0, spread 66.5
     - -1.7, spread 112.1
     - +2.3, spread 73.7
     - +6.5, spread 116.7
     - +4.7, spread 68.7
     - +8.6, spread 113.6

Stage 3 meets its plan in release-9. Stage 1 lies 24 ps short of its aim at FF: the window
at SS bounds it in the tree stage's estimate, and routing then moved it about 10 ps later
at FF. The header input buffers stay near the mean: the gate balance moves their gates up
the tree, and the repeaters and leaf splits after it add the delay back (clock_plan.rst).


What was not met, and why
-------------------------

- Release-8's hold count and setup: the tree stage's 10 ps margin bought about 230 buffers
  that no later stage asked for, the west column routed later than estimated and the ECO
  added 225 buffers on ``pt_in``, and the touch-up's 2 ps setup margin left +2.6 ps. Both
  were changed for release-9.
- Release-9's RAM clock lead in shift mode. In shift mode OpenSTA passes no edge through a
  clock gate whose test enable is held at 1, so the mode's mean register arrival is that
  of the 2,101 ungated registers, 1,728 of them in the pass-through columns. Release-9
  clocks the columns 8 to 21 ps ahead of the mean at FF, which took that mean 10.5 ps
  earlier than in func mode and the lead to 45.1 ps (func mode at FF: 55.5 ps). The tree
  stage trial tree-I had shown the same at 49.4 ps; tree-F (release-9's feed) read
  55.7 ps before routing, and routing moved the columns. Sign-off's own macro and hold
  checks pass in both modes. For release-11 the own check counts every register in shift
  mode (below), and release-9's database then reads 55.5 ps in both modes.
- Release-9's sustained drop: 0.784% on VDD and 0.7014% on VSS against 0.774% and 0.7010%,
  at the same cells as release-7 (``macro_clock_pin_5`` at 69.8, 123.9 um, and
  ``clkbuf_4_2__f_clk_core_regs`` at 149.9, 124.2 um), while the block draws 1.8 mW less.
  From sign-off's sustained per-instance power and the final databases' cell centres, the
  cells within 30 um of the VDD hot spot draw 0.318 mW in release-9 against 0.282 mW in
  release-7 (within 15 um: 0.150 against 0.132 mW; the RAM clock branch's buffers are the
  same, and the difference is in the channel's tree repeaters and wire buffers), while
  within 15 um of the VSS hot spot they draw 0.573 against 0.607 mW. The drop follows the
  local current; which placement change put the extra cells there was not traced.
- ``signoff run --release`` (its own --out) on release-9's database gave SIGNOFF PASS with
  29 groups, the record check among them against release-9's own recorded figures (runs
  table, release-9-bars). Release-9's recorded figures are not committed, since release
  1.2's record stands in runs/signoff.csv.


Release 1.3: release-11
-----------------------

Release-11 (43fcc14) is release-9's flow with one change outside the flow: the own clock
check takes shift mode's clock figures with ``scan_en``'s case analysis removed and fails
on any register that no clock reaches (Estoril-RRT specification, RAM clock lead). Its
``make signoff`` ran uninterrupted in a clean clone with an empty build folder from 02:15
to 05:07 and ended ``make signoff: PASS``:

- SIGNOFF PASS, 28 groups, recorded in runs/signoff.csv. Of the 106 figures in its
  report, all but the RTL simulation's run time equal release-9's, and its flow's logs
  read the same slack, arrivals and lead at every stage that was compared (tree stage,
  global route, base detailed route).
- Own checks: reset, scan flush (16 chains), clock check (RAM clock lead 55.5 ps at FF in
  both modes, 0 of 9,568 tree pins over 60 ps at typical; runs/clocks_summary.txt), IR
  estimate, Vt mix (6.38% SLVT), hold buffer count (1,416: pt_in 576, header 242, stage 2
  to 3 0, scan SI 104, other 494) and the floorplan and scan targets pass.
- ``handoff-check`` passes on the views written from the release database.
- ``signoff run --release -j 6`` on the same database with its own --out: SIGNOFF PASS,
  29 groups, the record check among them (runs/README.rst, release-11-bars).

Every release 1.3 target is met but one. The sustained workload's drop, 0.784% on VDD and
0.7014% on VSS against release-7's 0.774% and 0.7010%, is listed in signoff/pending under
the project's own key after three attempts (release-8 met it, 0.770% and 0.694%, but
missed the hold buffer count and setup; release-9, repeated by release-11, missed it by
0.010 and 0.0004 points; release-10 moved its cause, the macro pin buffers on the pin row,
and lost setup and the RAM clock lead to the new route, clock_plan.rst).
