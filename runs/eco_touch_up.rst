ECO touch-up runs
=================

release-3 missed sign-off by 2.4 ps of setup at one endpoint and 3.3 ps of hold at FF at
42 endpoints. Its timing ECO had repaired hold to +5.0 ps and setup to +5 ps on the
extracted routed database, and then routed every signal net again, which took up to
8.3 ps of hold and 7.0 ps of setup back. The flow's own extraction after that reroute read
exactly what sign-off read (-2.4 ps and -3.3 ps at the same endpoints), so a second repair
on it is well founded. The runs below tried two kinds of second repair on release-3's ECO
database (make eco at 4f8a8f2 in release-3's folder, whose ECO timing report equals
release-3's line for line).

Cause of the remaining misses
-----------------------------

The ECO read the written copy of the constraints, whose port budgets were fixed at the
clock tree stage. Sign-off counts them from the routed mean clock arrival. Read again with
the routed tree, the constraints show 25 input hold misses besides the pass-through one,
which is how sign-off came to 42 endpoints where the ECO's repair had seen one or two::

    -3.32 u_pass_through.data_stage3[141]$_DFF_P_/D <- place7912 (BUFx2 L), _33887_ (INVx1 L), data_stage2[141]
    -1.22 u_ingest.u_request_buffer.second_data[54]$_DFF_P_/D <- five hold buffers (BUFx2 L) and input977
    -0.69 u_regs.g_counter[6].high[11]$_SDFFE_PP0P_/SI <- seven hold buffers and scan_port_scan_in_5
    -0.47 u_pass_through.data_stage1[4]$_DFF_P_/D <- five hold buffers and input764
    setup -2.45 u_sequencer.p4_chosen[8]$_DFF_P_/D <- 19 cells from u_context.same_row_1_p3

touch-trial-1: repair with buffers, route only the changed nets
---------------------------------------------------------------

The first touch-up (bb823c5) repaired hold and setup to 5 ps on the rerouted extraction,
which inserted 2 hold buffers and resized 3 cells, removed the wires of the nets at those
cells only and ran the detailed router. The router went over the whole block. Its first
pass took 13.5 minutes and left 497 violations (M1 175, M2 319 spacing), the second took 10
minutes and left 495, and the third stopped with DRT-1231 on a pin of a net that the
repair had not touched::

    [INFO DRT-0199]   Number of violations = 497.
    [INFO DRT-0199]   Number of violations = 495.
    [ERROR DRT-1231] Pin gen_lane\[8\].u_lane.payload\[37\]$_DFF_P_/SE does not have access point

The wire length after the first pass (482,027 um against 482,060 um) shows that the router
kept most routes, but it did not converge, so this kind of touch-up was dropped.

touch-trial-2: threshold swaps, no routing
------------------------------------------

The kit's LVT, SLVT and RVT cells share one layout apart from the implant, so a swap
between them changes no pin, wire or parasitic, and the extraction stays valid. The second
touch-up (8f4d4ab) reads the constraints again with the routed tree, slows cells on paths
under the hold margin (SLVT to LVT, LVT to RVT) and speeds cells on paths under the setup
margin (RVT to LVT, LVT to SLVT), both margins 2 ps. A swap is kept only if the endpoint
improves and the other check at every pin of the cell keeps its 2 ps. RVT half adders and
XOR cells are left out, because the kit's RVT fast and slow views disagree on their arcs
(STA-1111). The touch-up, the final report, the GDS, the hand-off views and the own clock
and IR scripts read the RVT libraries as well.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
     - Cells changed
   * - release-3 ECO, rerouted (flow and sign-off)
     - -2.4
     - -3.3
     - 1,089 by the ECO
   * - after the touch-up (flow)
     - +4.2
     - +1.5
     - 158 swaps for hold (126 endpoints under 2 ps), 1 for setup
   * - fresh session on the written database, same extraction
     - +4.15
     - +1.50
     - 158 RVT instances
   * - final report (new extraction)
     - +4.2
     - +1.5
     -

The first hold swaps on the worst path::

    place7912 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R, u_pass_through.data_stage3[141]$_DFF_P_/D -3.32 -> 0.07 ps
    _33887_ INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_R, u_pass_through.data_stage3[141]$_DFF_P_/D 0.07 -> 1.50 ps

That endpoint stays at +1.5 ps, below the 2 ps margin, because no other cell on its path
could be slowed within the setup margin. The touch-up ran in about three minutes.

touch-signoff: sign-off of the touched database
-----------------------------------------------

The whole sign-off ran on touch-trial-2's final database and GDS (``signoff run -j 6`` in a
scratch clone of 8f4d4ab). The slack group failed only on the three pending rows, because
nothing failed under them any more::

    FAIL  slack        45 of 48 items passed, 175 s
        fail pending/setup/func/SS: nothing fails under the pending row estoril_rrt:slack:setup/func/SS: remove the row
        fail pending/hold/func/FF: nothing fails under the pending row estoril_rrt:slack:hold/func/FF: remove the row
        fail pending/hold/shift/FF: nothing fails under the pending row estoril_rrt:slack:hold/shift/FF: remove the row

Every other group passed (28 groups)::

    SIGNOFF FAIL estoril_rrt (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: setup +4.153 ps at SS (func), hold +1.503 ps at FF in both modes, +16.1 ps
at SS, +10.5 ps at typical; clock slew 46.5 ps; port skew 48.9 ps (limit 55.6 ps); IR
0.92% at 55.3 mW; 37,390 placed cells, 482,060 um of wire. Gate-level simulation, DRC,
LVS and equivalence passed with the RVT cells in the netlist and the GDS. The rows were
removed in c9459e3.

release-4: make signoff with the touch-up
-----------------------------------------

release-4 is ``make signoff SIGNOFF_CORES=8`` in a clean clone with an empty build folder.
The clone was made at bb823c5 (the first touch-up) and brought to 8f4d4ab by ``git pull``
while the base flow wrote its GDS, after its detailed route and before the ECO started, and
to c9459e3 (the pending list) during the ECO. The commits between change only the ECO's
last stages, the libraries that the ECO's last stages, the hand-off views and two own
scripts read, and the pending list. No stage that had run by then has another input at
c9459e3.

The base flow did not repeat release-3. The two runs agree up to the tree stage's detailed
placement, which mirrored 12,767 cells against release-3's 12,765, and differ from there
(global route +17.8 ps against -10.7 ps). A third clean run (release-5, below) mirrored
12,769, so this step is not repeatable from run to run on this machine.

.. list-table::
   :header-rows: 1

   * - Step (flow's report)
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
   * - Global route
     - +17.8
     - -17.8
   * - Detailed route, before the ECO
     - +5.6
     - -30.4
   * - ECO, after its reroute (1,109 cells changed)
     - +5.8
     - +0.9
   * - Constraints read again with the routed tree
     - +9.4
     - +0.9
   * - Touch-up (one swap: ``place8200`` BUFx2 LVT to RVT, ``data_stage3[429]`` +0.92 to +4.83 ps)
     - +9.4
     - +4.8

Sign-off passed every group (``SIGNOFF PASS estoril_rrt: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``), recorded with ``--record``::

    setup/func/SS | 0.009856 ns (at least 0), pt_in[343] to u_pass_through.data_stage1[343]$_DFF_P_/D
    hold/func/FF  | 0.004551 ns (at least 0), s_req_tdata[105] to u_ingest.u_request_buffer.second_data[105]$_DFF_P_/D
    slew/func/TT  | 49.533 ps (at most 60), u_context.b_p4[58]$_DFF_P_/CLK; 0 of 6786 pins over
    port_skew/func/SS/clk_core | 0.041807 ns (at most 0.05555)
    drop/VDD | 0.87486 % (at most 2.4), 6.12 mV
    drop/VSS | 0.88871 % (at most 2.4), 6.22 mV

The sustained workload read 47.89 mW, VDD 0.77% and VSS 0.70%. The own checks passed
except the clock check, which found two tree pins over 60 ps at typical::

    func typical 2 clk_core pins over 60.0 ps of slew at typical, worst 60.2 ps at u_regs.g_counter[0].u_snapshot_gate.u_icg/CLK

so ``make signoff`` ended with FAIL. The two pins are the clock inputs of the count and
snapshot gates of counter 0, on the net of the repeater ``clock_repeater_1_1`` (a BUFx24),
which lies halfway between its driver and the gates, 30 um or more from them. Release-3 had
59.2 ps at its worst tree pin. The hand-off views were written and ``handoff-check`` passed.

Swapping the repeater to SLVT, tried on release-4's database in a typical-corner session,
took the pins from 60.2 to 60.0 ps only, since the slew there comes from the wire. The ECO
now lists the clock pins over 58 ps at typical on the routed database (a session with the
typical libraries and the functional constraints, as the own check reads them) and gives
each net's listed pins a BUFx12 of their own before its repair and reroute (7259685). On
release-4's routed database the list held these two pins (59.8 and 59.9 ps before the ECO's
reroute). make signoff ran again in release-4's folder at 7259685 (ECO onwards) and was
stopped in the ECO's repair, so that the next clean run had the memory for its own ECO.

The next clean run listed eight pins: seven register clock pins of one leaf net behind the
row gate of row 3 (59.4 to 60.3 ps) and ``clkbuf_1_0_0_clk_core/A`` at 72.5 ps on the root
net. A buffer at a single far pin keeps the long wire in front of it, so the buffer now
goes halfway between the net's driver and the centre of the listed pins (d600640).

release-5: clean clone of c9459e3
---------------------------------

release-5 is ``make signoff SIGNOFF_CORES=8`` in a clean clone of c9459e3 with an empty
build folder. The clone was brought to 7259685 (the ECO's clock slew buffers) during the
base detailed route. Its first ECO was stopped right after it started, since it placed a
clock buffer at a single far pin, and ``make signoff`` ran again in the same folder at
d600640, which redid the ECO from the routed database. Its touch-up left hold at -4.3 ps at
FF, because the touch-up stopped at cells whose names hold brackets (the launching flops
among them). That run was stopped in the final report, and ``make signoff`` ran again at
07c2e95, which redid the touch-up on its own output and everything after it. No stage
before the ECO ran twice, and no input of those stages changed between c9459e3 and
07c2e95.

The base flow mirrored 12,769 cells in the tree stage (release-4: 12,767) and came out of
global route at -3.8 ps and of detailed route at -4.8 ps of setup and -36.0 ps of hold at
FF. The clock slew list held eight pins: seven register clock pins of one leaf behind the
row gate of row 3 (59.4 to 60.3 ps) and ``clkbuf_1_0_0_clk_core/A`` at 72.5 ps on the root
net. The ECO gave them two buffers and changed 1,207 cells in all, the buffers included.

.. list-table::
   :header-rows: 1

   * - Step (flow's report)
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
   * - Detailed route, before the ECO
     - -4.8
     - -36.0
   * - ECO, after its reroute, written constraints
     - -18.5
     - -6.5
   * - Constraints read again with the routed tree
     - +0.4
     - -6.5
   * - Touch-up at d600640 (158 swaps for hold, one for setup)
     - +3.5
     - -4.3
   * - Touch-up again at 07c2e95 (22 more swaps, 20 of them launching flops)
     - +3.5
     - +2.0 (+1.4 at SS)

The written constraints keep the port budgets of the tree stage, so the ECO's own report
read -18.5 ps of setup on input paths that the routed budgets put at +0.4 ps. In the
touch-up's session, after many flop swaps, the incremental timing update reported a setup
WNS of -941 ps that a fresh session on the same database did not show (+3.54 ps). The
touch-up now times the whole design again before each round and before its summary.

Sign-off failed on one item of the clocks group, and every other group passed::

    fail port_skew/func/SS/clk_core: 0.055927 ns (at most 0.05555), u_regs.g_counter[6].high[11]$_SDFFE_PP0P_/CLK at 0.4238, mean 0.3678; 1 of 1834 port registers over
    setup/func/SS | 0.003536 ns (at least 0), u_context.same_row_1_p3$_DFF_P_/QN to u_sequencer.p4_verdict[0]$_SDFF_PP0_/D
    hold/func/FF  | 0.001136 ns (at least 0), s_req_tdata[39] to u_ingest.u_request_buffer.second_data[39]$_DFF_P_/D
    drop/VDD | 0.87386 % (at most 2.4), drop/VSS | 0.90657 % (at most 2.4), 55.38 mW
    SIGNOFF FAIL estoril_rrt (not signed off): 27 passed; failed: clocks

The own checks passed, the clock check with 0 of 9,574 tree pins over 60 ps at typical and
the worst 57.4 ps at the snapshot gate input of counter 0 (60.2 ps on release-4). The
netlist holds 177 RVT cells and 5.82% SLVT. The hand-off views were written and
``handoff-check`` passed, so ``make signoff`` failed on the sign-off verdict alone. Register skew at SS rose
to 109.9 ps (release-4: 98.2 ps), and the latest register arrived at 436.0 ps against
417.5 ps. The same register was the worst port register on release-3 and release-4 (44.8
and 41.8 ps). Release-5's tree differs from release-4's, and its ECO put a buffer on the
root net in front of ``clkbuf_1_0_0_clk_core``; which of the two made that register later
was not traced. A guard that keeps the ECO's clock buffers off the paths to port
registers, or a port-skew step in the touch-up (a faster flavour on the late register's
leaf driver), was not written.

With that row in signoff/pending, ``signoff run --only clocks`` on release-5's database
(its own --out) reads::

    OPEN  clocks       15 of 16 items passed, 368 s

Release 1.1 therefore stays at release-4, whose sign-off passed with nothing pending and
whose only miss is the own clock check (two pins at 60.2 ps). The pending list at the head
holds release-5's port skew row.

Port skew trim in the touch-up
------------------------------

The clock path of release-5's worst port register, at SS on its final database (sign-off's
extraction, a session of its own)::

    clk_core (in)                     24.4 ps
    clock_repeater_1_0   BUFx12 L     38.8
    clkbuf_0_clk_core    BUFx24 L     43.1
    clock_slew_buffer_1  BUFx12 L     33.1   the ECO's clock slew buffer on the root net
    clkbuf_1_0_0_clk_core BUFx12 L    36.8
    delaybuf_22_clk_core BUFx8 L      47.6   the tree builder's delay buffers
    delaybuf_21_clk_core BUFx12 L     44.3
    clock_repeater_1_1   BUFx24 L     46.6
    clkbuf_leaf_15_clk_core BUFx8 L   56.1
    u_count_gate.u_icg   ICGx1 L      22.1
    two levels behind the gate        59.7   CLK at 453.8 ps (late, derated)

Half of the tree lies behind ``clkbuf_1_0_0_clk_core``, so the ECO's root-net buffer made
that half 33 ps later, and the tree builder had already given it two delay buffers. The
touch-up now starts with a port skew step (port_skew.tcl, sourced by eco_touch_up.tcl). It
measures the skew as sign-off counts it: the mean of all registers of the clock (macros
left out, each at the midpoint of its early and late latency, by the helper that the
constraints source), and the registers that launch to an output or capture from an input
with the scan enable and scan mode held at 0, as the functional constraints hold them.
While a register lies more than the bound less 5 ps from the mean (5% of the period, or
30 ps if more), it tries a faster flavour on each clock cell from the register back to
the port (at 36a8622 a slower one for an early register as well; since 0cfe9c8 an early
register is left as it is, see release-6 below), keeps the swap that lowers the worst excess
most if the design's setup and hold WNS keep their 2 ps margins (or get no worse), and
measures again. The constraints are then read again, since the port budgets follow the
mean, before the hold and setup swaps. The port register list of the session, 1,836, is
two more than sign-off's 1,834; on release-5's final database the session measured 55.93
ps at the same register as sign-off.

Two trials on release-5's touched ECO database (make eco in a scratch copy of its folder,
touch-up onwards), each followed by ``signoff run --only clocks,slack`` with its own --out:

.. list-table::
   :header-rows: 1

   * - Run
     - Port registers
     - Swaps
     - Port skew, SS (ps)
     - Register skew, SS (ps)
     - Setup, SS / hold, FF (ps)
   * - release-5 (before)
     -
     -
     - 55.9 (sign-off)
     - 109.9
     - +3.5 / +1.1
   * - port-trial-1: scan paths counted as well (scan enable free)
     - 1,905 cells
     - 6 (``delaybuf_21``, ``clock_slew_buffer_1``, three leaf buffers, one gated buffer to SLVT)
     - 48.8 (sign-off)
     - 88.8
     - +3.5 / +3.6
   * - port-trial-2: functional port paths, as committed
     - 1,836 registers
     - 1 (``clkbuf_leaf_15_clk_core`` BUFx8 LVT to SLVT)
     - 49.2 (sign-off)
     - 109.9
     - +3.5 / +1.0

In both, sign-off's clocks group passed every item, and failed only on the pending port
skew row, which nothing failed under any more; the row was removed with this step. The
first trial counted the scan paths from scan_in and to scan_out, which sign-off counts
only in shift mode (period 10,000 ps, bound 500 ps); its worst register, the latest of the
whole tree, is no port register in functional mode. Its swaps took 21 ps off the register
skew and gave hold 2.6 ps, but the step is meant for port skew, so the committed step
counts the functional port paths alone.

Repeatable tree stage
---------------------

The clean runs drew different trees because the tree stage's last step, ``optimize_mirroring``
after the repair and legalization in the same session, flipped a few cells differently
from run to run. Two runs of that stage (``do-4_1_cts`` at 8 threads) from release-5's
placed database, rep1 and rep2, agreed in every figure before the mirroring (repair,
legalization, displacement) and then mirrored 12,768 and 12,769 cells: five hold buffers
differed in orientation. Run on release-5's written tree database in a fresh session, four
times at 1 and 8 threads, the same command gave one result each time (1,615 cells, the
same DEF). The mirroring therefore moved from the tree stage to the start of the global
route stage (grt_setup.tcl), on the database that the tree stage writes. Two runs of the
changed tree and global route stages from the same placed database, rep3 and rep4, gave
identical placements and orientations after both stages (43,795 and 43,881 instances
compared) and the same global route timing (setup -30.4 ps at one pass-through input
path, hold -13.9 ps at FF, both repaired by the ECO in the earlier runs). Detailed routing
and the stages after it were not run twice.

release-6: clean clone with the port skew step
----------------------------------------------

release-6 is ``make signoff SIGNOFF_CORES=8`` in a clean clone of d1221ac with an empty
build folder, brought to 36a8622 (the port skew step, the pending list emptied) by ``git
pull`` during the base detailed route, before the ECO started. The commits between change
only the ECO's touch-up, its make rule, documents and the pending list.

Its tree stage mirrored 12,769 cells, and global route ended at -30.4 ps of setup on one
pass-through input path (``pt_in[367]`` to ``data_stage1[367]`` through seven hold buffers
strung along the wire) and -13.9 ps of hold at FF; detailed route at -33.8 ps on that
path and -26.6 ps of hold at FF. The clock slew list was empty, so the ECO added no clock
buffer; it changed 1,141 cells (1,137 hold buffers) and routed every signal net again.

.. list-table::
   :header-rows: 1

   * - Step (flow's report)
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
   * - Detailed route, before the ECO
     - -33.8
     - -26.6
   * - ECO, after its reroute
     - -6.2
     - -13.4
   * - Touch-up (no port skew swap; 7 hold swaps, 2 setup swaps)
     - +3.8
     - -0.5

The port skew step had nothing to do (32.7 ps at SS). One hold endpoint,
``u_pass_through.data_stage3[505]``, stayed at -0.5 ps with every cell of its path at RVT
(the launching flop, two placement buffers and a hold buffer). Sign-off agreed, and found a
slew miss that no flow report had shown::

    fail hold/func/FF: -0.000513 ns, u_pass_through.data_stage2[505]$_DFF_P_/QN to u_pass_through.data_stage3[505]$_DFF_P_/D; 1 of 15337 endpoints
    fail slew/func/SS: 9 pins over; worst _35629_/A 0.322 ns (at most 0.32)
    fail slew/func/FF: 27 pins over; worst _35629_/A 0.3406 ns (at most 0.32)
    SIGNOFF FAIL estoril_rrt (not signed off): 26 passed; failed: slack, electrical

The slew pins are loads of one net of 104 pins (``net14853``, driven by ``wire14860``, a
BUFx8 that the touch-up had moved to SLVT for setup). Timed on sign-off's FF extraction,
that pin read 343.5 ps with the driver at LVT and 340.6 ps at SLVT, and 327.4 ps even with
a BUFx16f, so the miss comes from the net's load after the ECO's full reroute, which its
repair at a margin of 0 could not foresee. The rest passed: setup +4.8 ps, port skew
32.7 ps, clock slew 43.6 ps at register pins, IR 0.85% (VDD) and 0.88% (VSS) at 55.4 mW,
sustained 0.77% and 0.70% at 47.9 mW, 484,031 um of wire. The own checks passed (clock
check worst 55.0 ps at typical; 37,440 instances, SLVT 5.82%, RVT 7), and the hand-off
views were written and passed ``handoff-check``.

Two changes follow (0cfe9c8). The ECO repairs slew and load with a margin of 10% of the
limit, before and after its timing repair, as the base flow does at 20% up to global
route. The touch-up ends with a clock step for hold endpoints that the data swaps leave
under the margin: it tries a faster flavour on each clock cell that only the capturing
register sees, and keeps the swap that helps the endpoint most if the design's hold and
setup WNS keep their margins (or get no worse) and no port register leaves its bound.
Clock cells are only made faster, in this step and in the port skew step, since a slower
flavour raises clock slew, which sign-off bounds at typical, a corner that the touch-up
does not load. Run on release-6's touched database (a scratch copy of its folder, touch-up
onwards) and judged by ``signoff run --only clocks,slack`` with its own --out:

.. list-table::
   :header-rows: 1

   * - Run
     - Clock step
     - Hold, FF (ps)
     - Setup, SS (ps)
     - Clock slew, typical (ps)
   * - release-6
     -
     - -0.5
     - +4.8
     - 43.6
   * - hold-trial-1: capture side faster, launch side slower
     - ``clkbuf_4_6__f_clk_core_regs`` BUFx8 LVT to RVT (launch side), -0.51 to +2.46 ps
     - +2.4
     - +5.3
     - passed (clocks group)
   * - hold-trial-2: capture side faster only, as committed
     - ``column_clock_east_leaf_10`` BUFx8 LVT to SLVT (capture side), -0.51 to +2.41 ps
     - +2.4
     - +4.8
     - 43.6

Both passed sign-off's slack and clocks groups (apart from the pending row that those
scratch clones still held); the slew miss stays on that database, since its ECO was not
run again.

release-7: clean clone with a repeatable tree stage
---------------------------------------------------

release-7 is ``make signoff SIGNOFF_CORES=8`` in a clean clone of 1183b64 (the mirroring
moved to global route) with an empty build folder. It was brought to 0cfe9c8 (the ECO's
slew margin and the clock hold step) during the base detailed route, before the ECO, and
to 5f469ee (the touch-up's slew report) during the ECO, before the touch-up. Its placement
equals release-5's and release-6's (every instance at the same place and orientation after
detailed placement), and its global route database equals rep3's, which started from
release-5's placed database: the stages up to global route now repeat from run to run.
Detailed route gave the same figures as release-6's (setup -33.8 ps, hold -26.6 ps at FF).

.. list-table::
   :header-rows: 1

   * - Step (flow's report)
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
   * - Global route
     - -30.4
     - -13.9
   * - Detailed route, before the ECO
     - -33.8
     - -26.6
   * - ECO, after its reroute (1,141 cells, no clock buffer)
     - -4.3
     - +4.7
   * - Touch-up (2 swaps for setup; no port skew, hold or clock swap)
     - +5.6
     - +4.7

The touch-up's new report line read ``15 pins over their slew limit, worst slew slack
-6.3 ps``, and sign-off agreed to the picosecond::

    fail slew/func/FF: 15 pins over; worst _35629_/A 0.3263 ns (at most 0.32)
    SIGNOFF FAIL estoril_rrt (not signed off): 27 passed; failed: electrical

Everything else passed: setup +6.0 ps (``pt_in[367]`` into pass-through stage 1), hold
+4.7 ps at FF (``data_stage2[505]`` to ``data_stage3[505]``, the endpoint that missed on
release-6), port skew 32.1 ps, clock slew 43.0 ps, IR 0.85% (VDD) and 0.88% (VSS) at
55.4 mW, 483,922 um of wire. The pins are loads of the same 104-pin net as on release-6.
The ECO's repair with a margin of 10% had split it once (``load_slew14860``, a BUFx8,
drives 97 of them), as the repair at a margin of 0 had on release-6, and after the reroute
it read 326.3 ps at FF.

The touch-up therefore gained a slew step (d54e796): for each net over the limit after the
reroute, a faster flavour for its driver, then its loads one by one to the flavour of lower
input capacitance (RVT has 4.5% less than LVT on the A pin of AND3x1), each kept only if
the net's slew falls and the cell keeps its setup and hold margins, until the net is 2 ps
under the kit's 320 ps. Tried on release-7's touched database (a scratch copy of its
folder, touch-up onwards): the driver to SLVT took 3.0 ps, and 32 loads (5 NAND2, 26 AND3,
1 AND2) the rest, from 326.3 to 318.0 ps, with setup (+5.6 ps) and hold (+4.7 ps)
unchanged. ``make signoff`` then ran again in release-7's folder at d54e796, which redid
the touch-up on its own output and everything after it.

The second pass (release-7) did exactly what the trial had done: 33 swaps for slew and no
other, ``0 pins over their slew limit, worst slew slack 2.0 ps``. Sign-off then passed every
group, recorded with ``--record``::

    setup/func/SS | 0.006032 ns (at least 0), pt_in[367] to u_pass_through.data_stage1[367]$_DFF_P_/D
    hold/func/FF  | 0.004745 ns (at least 0), u_pass_through.data_stage2[505]$_DFF_P_/QN to u_pass_through.data_stage3[505]$_DFF_P_/D
    slew/func/FF  | 0 pins over; worst _35629_/A 0.318 ns (at most 0.32)
    slew/func/TT  | 43.022 ps (at most 60), gen_lane[8].u_lane.payload[30]$_DFF_P_/CLK; 0 of 6786 pins over
    port_skew/func/SS/clk_core | 0.032097 ns (at most 0.05555), 0 of 1834 port registers over
    drop/VDD | 0.85357 % (at most 2.4), drop/VSS | 0.87757 % (at most 2.4), 55.37 mW
    SIGNOFF PASS estoril_rrt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sustained workload read 47.92 mW, VDD 0.77% and VSS 0.70%. The own checks passed, the
clock check with 0 of 9,570 tree pins over 60 ps at typical (worst 54.7 ps at the snapshot
gate input of counter 0) and a RAM clock lead of 62.4 ps at FF; the netlist holds 5.82%
SLVT and 30 RVT cells. The hand-off views were written and ``handoff-check`` passed, and
``make signoff`` ended with PASS. This is Release 1.2 in the README. A single
uninterrupted run of the head was not made.

``signoff run --release`` on release-7's database (its own --out, at 88f8cc3) passed as
well, with the record check comparing the run's figures to runs/signoff.csv::

    SIGNOFF PASS estoril_rrt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
