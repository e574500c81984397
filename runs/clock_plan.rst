Clock arrival plan: tree stage trials
======================================

Each trial ran the tree stage alone (``do-4_1_cts``, 4 threads) with the working tree named,
from release-7's placed database (tree-A to tree-C) or from that of release-8, the clean
run of c21b7f8 (tree-D onward), which equals release-7's in every instance's cell,
location and orientation. Figures are from placement parasitics, as the stage reads them. Column
arrivals are offsets from the mean arrival of all registers (mean, earliest and latest
register of the column); the cells added are the tree stage's repair, almost all hold
buffers. Hold buffers by class were counted with ``scripts/count_hold_buffers.py`` on a
netlist written from the stage's database.

Release-7's final database, for comparison: stage 1 +6.4 ps at SS and +18.7 ps at FF,
stage 3 +16.5 and +17.9 ps, header input buffers +10.5 and +4.0 ps; its tree stage added
5,153 hold buffers (BUFx2), pt_in 3,202, header 992, stage 2 to 3 58, scan SI 569, other
332; the final netlist held 6,290.

.. list-table::
   :header-rows: 1

   * - Trial
     - Working tree
     - West column (stage 1), SS / FF
     - East column (stage 3), SS / FF
     - Hold margin
     - Cells added
     - Note
   * - tree-A
     - before c21b7f8: BUFx24 feed hops up to 70 um; delay after the feed buffer
     - -54.5 (-59.1) / -20.9
     - -15.5 / -7.9
     - 5 ps
     - 1,194 (pt_in 576, header 221, stage 2 to 3 0, scan SI 61, other 333)
     - West outside the window at SS: the tuner rounded its one step away
   * - tree-B
     - tuner rounds window steps up
     - -6.2 / +2.6
     - -20.0 / -10.1
     - 5 ps
     - 1,696
     - A BUFx4 after the feed buffer drove both half trunks: +48 ps at SS, +21 at FF
   * - tree-C
     - c21b7f8 with a 5 ps margin (delay ahead of the feed buffer)
     - -30.5 (-35.1) / -8.7
     - -18.9 / -3.2
     - 5 ps
     - 1,180 (pt_in 576, header 218, stage 2 to 3 0, scan SI 59, other 324)
     - One BUFx4 on the west: +24 ps at SS, +12 at FF
   * - tree-D
     - c21b7f8 with an 8 ps margin
     - as tree-C
     - as tree-C
     - 8 ps
     - 1,327
     -
   * - release-8 tree
     - c21b7f8 (clean run)
     - as tree-C
     - as tree-C
     - 10 ps
     - 1,558 (at global route: pt_in 660, header 242, scan SI 142, other 511)
     - Release run of c21b7f8
   * - tree-F
     - feed of BUFx8 hops up to 45 um, BUFx12 at the column (set by environment variables,
       the values that 1800941 fixes)
     - -25.0 (-29.5) / -11.3
     - -30.2 / -15.8
     - 10 ps
     - 1,486 (pt_in 579, header 258, scan SI 142, other 504)
     - No delay on the west; the feed scales between the corners as the tree does
   * - tree-G
     - BUFx12 hops up to 45 um, BUFx16f at the column
     - -35.8 (-40.4) / -14.8
     - -41.9 / -20.9
     - 10 ps
     - 1,487
     -
   * - tree-H
     - BUFx4 hops up to 45 um, BUFx12 at the column
     - -5.0 / -3.3
     - -18.9 / -11.3
     - 10 ps
     - 1,985
     - Too slow a feed
   * - tree-I
     - BUFx8 hops up to 70 um, BUFx12 at the column
     - -43.0 (-47.6) / -21.3
     - -23.3 / -11.4
     - 10 ps
     - 1,482 (pt_in 576, header 255, scan SI 143, other 505)
     - The own clock check then failed the RAM clock lead in shift mode at FF (49.4 ps
       against 50), where only the ungated registers, most of them in the columns, make
       the mean

A tenth trial tried the next step for the two input classes that the window leaves:

.. list-table::
   :header-rows: 1

   * - Trial
     - Working tree
     - West column (stage 1), SS / FF
     - East column (stage 3), SS / FF
     - Hold margin
     - Cells added
     - Note
   * - tree-J
     - 1800941, with the 793 input buffers of ``pt_in``, ``s_req_tdata`` and ``s_rsp_tdata``
       swapped from BUFx2 to HB4xp67 before the tree (a script appended to the tree stage's
       setup for the trial, not committed)
     - -25.5 (-30.0) / -13.1
     - -6.7 / +1.8
     - 8 ps
     - 1,072 (pt_in 291, header 119, stage 2 to 3 0, scan SI 97, other 562); release-9's tree
       stage, the same working tree without the swap: 1,324
     - The legalization after the swap moved the tree builder's root 39 um west
       (x = 110.1 um against 149.5), which gave the east feed four hops and left stage 3
       after the mean: the feed's hop count follows the root's place

Two more trials ran from release-9's global placement through the placement repair, the
tree stage and global route (``do-3_4_place_resized`` to ``do-5_1_grt``, 6 threads), with
``flow/scripts/port_delay.tcl`` swapping the 793 read input buffers of ``pt_in``,
``s_req_tdata`` and ``s_rsp_tdata`` to HB4xp67 in the placement repair (the code that the
head keeps behind ``ESTORIL_PORT_DELAY_CELLS``, which is off in the release flow):

.. list-table::
   :header-rows: 1

   * - Trial
     - Column feed
     - West column (stage 1), SS / FF
     - East column (stage 3), SS / FF
     - Cells added at the tree (8 ps)
     - Hold buffers at global route
     - Setup at global route (SS)
   * - tree-K
     - BUFx8 hops up to 45 um, BUFx12 at the column (1800941)
     - -19.3 (-23.8) / -8.0
     - -24.5 / -12.5
     - 1,056
     - 1,053: pt_in 512, header 82, scan SI 82, other 377
     - +21.3
   * - tree-L
     - BUFx12 hops up to 45 um, BUFx16f at the column
     - -30.1 (-34.7) / -11.6
     - -36.2 / -17.6
     - 964
     - 961: pt_in 431, header 70, scan SI 82, other 378
     - +20.6

In tree-K ``pt_in[100]`` had +3.6 ps of hold slack at FF with the HB4xp67 port buffer alone
(reference register 195.1 ps early, stage 1 213.6 ps late, hold time 6.1 ps), under the
8 ps margin, so the repair still added an HB4xp67 behind it. Release-8's routing moved the
west column 8 to 10 ps later at FF than the tree stage's estimate, and its ECO then added
225 hold buffers on ``pt_in``. Clearing ``pt_in`` therefore needs stage 1 about 15 ps
earlier at FF after routing than tree-K, which the window at SS allows only with a feed
that scales between the corners like the tree and an allowance for the routing shift.

A last tree-stage trial, tree-M (the head's working tree, release-9's placement), tapped the
macro and column branches on the clock port's own net (``MACRO_CLOCK_TAP=clk_core`` on the
make command line; the column builder learnt to start a feed at the port's pin for it), to
raise the RAM clock lead that release-9's own clock check found short in shift mode. The
lead at FF rose to 64.7 ps (release-9's tree stage: about 50), but the tree's mean arrival
rose to 249.0 ps at FF and 430.3 ps at SS (release-9's tree stage: about 214 and 362), the
repair added 1,765 cells and setup at SS fell to +20.6 ps. Not adopted.

What the trials show:

- A feed of few large buffers and long wires scales less between the corners than the
  tree, so at the window's edge at SS it is only 9 to 15 ps ahead of the mean at FF (tree-A,
  tree-C). Repeaters of the tree's own size keep the ratio (tree-F, tree-I).
- Even at -21 ps at FF (tree-I), every ``pt_in`` bit still takes one HB4xp67: the need at FF
  is about the offset plus 22 ps (the derates against the reference register, uncertainty
  and hold time less the port and input buffer), plus the repair margin. Clearing it would
  take an offset of about -31 ps at FF, which the window at SS does not allow.
- Each picosecond of repair margin between 5 and 10 ps costs about 75 buffers, since one
  HB4xp67 covers most endpoints with room to spare and many endpoints lie just under the
  margin.
- The header input buffers (``u_request_buffer`` and ``u_response_buffer``) stayed near the
  mean (-0.6 ps at FF in tree-C) although the gate balance moved their gates up the tree:
  the repeaters and leaf splits that follow the balance add delay back. Their ``head_data``
  registers also launch into P1, whose registers lie 5 to 37 ps after the mean at FF, and
  about 110 of the "other" hold buffers delay those paths; an earlier header group would
  move buffers from one class to the other unless P1 moved with it.
- A delay cell as the port buffer of a zero-minimum-delay input takes the place of a
  BUFx2 and a hold buffer (tree-J: pt_in 291 and header 119 hold buffers against about
  576 and 242). It was not run through routing.


Third attempt: the RAM clock lead and the pin row's drop
--------------------------------------------------------

Release-9 missed two targets: the own clock check's RAM clock lead in shift mode (45.1 ps
at FF) and the sustained workload's drop (VDD 0.784%, VSS 0.7014%). Tree-stage trials
from release-8's placed database with bacea34's working tree plus the change named (4
threads; trial tree-P0, bacea34 unchanged, repeated release-9's tree stage: lead 50.1 ps at
FF, 1,324 cells added). The lead is the flow's figure at the tree stage, the least of the
16 macro clock pins.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Mean arrival, SS / FF
     - Lead at FF
     - Cells added
     - Setup at SS after repair
   * - tree-P0
     - none
     - 362.0 / 214.0 ps
     - 50.1 ps
     - 1,324
     - +36.1 ps
   * - tree-P1
     - one BUFx24 ahead of every register path: on the port's net ahead of the register
       tree's delay buffers, and on the root net ahead of everything but the macro split
     - 390.9 / 231.6 ps
     - 70.7 ps
     - 1,575 (other 622 against 417: 199 on RAM outputs to ``address_p3``, against 12)
     - +21.4 ps
   * - tree-P2
     - as P1 with BUFx12
     - 391.8 / 230.4 ps
     - 72.3 ps
     - 1,624
     - +21.0 ps
   * - tree-P3
     - macro branch from its own BUFx24 at the clock pin, repeaters at most 60 um apart to
       the split
     - 373.9 / 217.5 ps
     - 36.9 ps
     - 1,362
     - +22.2 ps
   * - tree-Q1
     - split and side repeaters 15 um below the pin row, pin buffers 1.08 um above and
       below it
     - 361.0 / 213.4 ps
     - 47.7 ps
     - 1,319
     - +37.4 ps
   * - tree-Q2
     - side repeaters 15 um below the pin row, pin buffers 1.08 um above and below it
     - 362.0 / 214.0 ps
     - 41.0 ps
     - 1,319
     - +36.1 ps
   * - tree-Q3
     - pin buffers 1.08 um above and below the pin row
     - 362.0 / 214.0 ps
     - 48.3 ps
     - 1,324
     - +36.1 ps
   * - tree-Q4
     - pin buffers 0.54 um above and below the pin row (2053386, release-10; taken back in 43fcc14)
     - 362.0 / 214.0 ps
     - 49.4 ps
     - 1,324
     - +36.1 ps

A later register tree raises the lead (tree-P1, tree-P2), but the RAMs' clock to output at FF
is short, and the 20 ps gained cost 187 hold buffers on the RAM outputs to the lanes'
``address_p3`` registers; the lead was already near the balance between RAM inputs and
outputs. A macro branch of its own from the clock pin (tree-P3) takes three BUFx24 stages
to reach the split, one more than the tree's root path. Neither was adopted.

The shift-mode lead was not the tree's: OpenSTA passes no edge through an ICG whose SE is
held at 1, so the own clock check took shift mode's mean over the 2,101 ungated registers
alone, 1,728 of them in the columns that the plan puts ahead of the mean, and said so only
in a log line. The check now takes the clock figures of shift mode with ``scan_en``'s case
analysis removed, since ``scan_en`` reaches the clock network only at the gates' SE pins,
and it fails on any register that no clock reaches. On release-9's database its shift
rows then equal its func rows (lead 55.5 ps at FF), and ``check-clocks-gates-fail``, which
keeps the case analysis, fails on 4,631 unclocked registers and a lead of 45.1 ps
(runs/clocks_gates_fail_release9.txt).

The sustained workload's worst drop of both rails lay on the RAM clock pin row, the VDD one
beside the west side repeater and the two pin buffers of its channel, the VSS one beside
the cache channel's pin buffers and a tree buffer. The grid what-if analysis
(``tests/ir/grid_whatif.tcl``, release-9's database with cells moved and its sustained
instance power; the unmoved database gives sign-off's 0.784% and 0.701%):

.. list-table::
   :header-rows: 1

   * - What-if
     - Cells moved
     - VDD
     - VSS
   * - W1
     - west side repeater 15.12 um down
     - 0.59%
     - 0.70%
   * - W3, W4
     - west side repeater and split 15.12 um down (W4: split up)
     - 0.59%
     - 0.70% (W3: 0.695%)
   * - W5, W6
     - as W3, with the pin buffers 1.08 (W6: 2.16) um above and below the pin row
     - 0.56%
     - 0.66%
   * - W7
     - pin buffers 1.08 um above and below the pin row
     - 0.56%
     - 0.66%
   * - W10
     - pin buffers 0.54 um above and below the pin row (tree-Q4)
     - 0.58%
     - 0.66%

W5 with the virus's instance power gave 0.70% and 0.74% (release-9: 0.830% and 0.754%).
Moving the repeaters cost lead (tree-Q1, tree-Q2) and moving the pin buffers alone gave the same
drop, so 2053386 moved the pin buffers by two rows only (tree-Q4).

Release-10, the clean ``make signoff SIGNOFF_CORES=8`` of 2053386 (started 00:50), repeated
tree-Q4's tree stage exactly (lead 49.4 ps at FF, 1,324 cells added), but the global route
changed with the moved cells: the lead at FF read 50.4 ps there (release-9: 53.9 ps), and
after the base detailed route the flow read setup at SS -7.6 ps (``u_context.b_p4[29]`` and
``b_p4[61]``, 15.2 ps next; release-9: +19.1 ps) and a lead of 37.6 ps (release-9: 45.7
ps). The own clock check on that routed database with its extracted parasitics (func mode)
gave a lead of 48.1 ps at FF (release-9's final database: 55.5 ps) and three pins over 60
ps of slew at typical, the worst 62.4 ps at the west side repeater's input, which the ECO's
clock slew step would have mended with a buffer on the split-to-west net, later still.
Release-10 was stopped at 02:41 in its ECO's detailed route, when the release run of
43fcc14 reached its own base detailed route and the two would not have fitted in 47 GB
together. 43fcc14 takes the pin buffers back to the pin row, so the head repeats release-9's
flow.
