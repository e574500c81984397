Release 1.0 runs
================

release-3 is ``make signoff SIGNOFF_CORES=8`` in a clean clone of 0a2a45c with an empty
build folder. It took 147 minutes (8 flow threads) and went through the whole flow, the
timing ECO and its slew stage, the recorded sign-off run, the sustained workload's power
and drop, the own checks and the hand-off views. Every check passed except the sign-off's
slack group, which missed by 2.4 ps of setup at one endpoint and 3.3 ps of hold at 42.

Sign-off, release-3
-------------------

The tool's lines, in the order it printed them::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 28 s
    PASS  placement    4 of 4 items passed, 42 s
    PASS  crossings    5 of 5 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 64 s
    PASS  grid         7 of 7 items passed, 82 s
    PASS  parasitics   3 of 3 items passed, 110 s
    PASS  electrical   13 of 13 items passed, 111 s
    FAIL  slack        42 of 45 items passed, 111 s
    PASS  corners      11 of 11 items passed, 111 s
    PASS  lvs          7 of 7 items passed, 119 s
    PASS  macros       11 of 11 items passed, 174 s
    PASS  bench        15 of 15 items passed, 200 s
    PASS  coverage     3 of 3 items passed, 266 s
    PASS  constrained  19 of 19 items passed, 420 s
    PASS  clocks       16 of 16 items passed, 420 s
    PASS  exceptions   3 of 3 items passed, 421 s
    PASS  sdc          23 of 23 items passed, 422 s
    PASS  routing      6 of 6 items passed, 433 s
    PASS  power        4 of 4 items passed, 440 s
    PASS  gatesim      22 of 22 items passed, 507 s
    PASS  ir           2 of 2 items passed, 563 s
    PASS  rtl          6 of 6 items passed, 582 s
    PASS  mutants      2 of 2 items passed, 595 s
    PASS  drc          3 of 3 items passed, 600 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL estoril_rrt (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slack items that failed::

    setup/func/SS | -0.002449 ns (at least 0), u_context.same_row_1_p3$_DFF_P_/QN to u_sequencer.p4_chosen[8]$_DFF_P_/D; 1 of 15339 endpoints miss
    hold/func/FF | -0.003319 ns (at least 0), u_pass_through.data_stage2[141]$_DFF_P_/QN to u_pass_through.data_stage3[141]$_DFF_P_/D; 42 of 15337 endpoints miss
    hold/shift/FF | -0.003319 ns (at least 0), the same path; 42 of 15337 endpoints miss

The clock and IR items that release-2 had open or close to its limit::

    slew/func/TT | 46.472 ps (at most 60), u_pass_through.data_stage1[239]$_DFF_P_/CLK; 0 of 6786 pins over
    port_skew/func/SS/clk_core | 0.044811 ns (at most 0.05555), u_regs.g_counter[6].high[11]$_SDFFE_PP0P_/CLK at 0.4135, mean 0.3687
    drop/VDD | 0.91629 % (at most 2.4), 6.41 mV at hold12702 (25.191, 102.33)
    drop/VSS | 0.9 % (at most 2.4), 6.3 mV at hold10575 (3.753, 48.06)

The own checks passed: four-state reset, scan flush through all 16 chains, the clock check
(0 tree pins over 60 ps at typical, worst 59.2 ps at ``clkbuf_1_0_0_clk_core/A``), the IR
estimate, the Vt mix and the floorplan and scan targets. ``handoff-check`` passed on the
views written from the final database, the pass-through pin table included.

Where the slack went
--------------------

The ECO repairs hold with a margin and then routes every signal net again. Its repair
reached +5.0 ps of hold at FF against a margin of 8 ps and left setup at +4.6 ps at SS. The
reroute then took 8.3 ps of hold and 7.0 ps of setup, and the ECO's own extraction read
-3.3 ps and -2.4 ps, which sign-off confirmed to the picosecond. The worst hold miss is
from pass-through stage 2 (the middle column, on the main tree) to stage 3 (the east
column, on its own branch, which the tuning had delayed by one BUFx4 to within 30 ps of the
mean at SS). Sign-off's report lists next ``s_req_tdata`` inputs into the request buffer
(-1.5, -1.1 and -0.8 ps) and ``scan_in[5]`` (-0.9 ps). The setup miss is the same P3
row-compare to P4 path that was worst after routing on release-1.

release-3-eco tried larger ECO margins, 15 ps for hold and 12 ps for setup (5de0eab). The
ECO stage follows flow/flow.mk and no input of an earlier stage had changed, so make redid
only the ECO in release-3's folder. Its repair found 5,262 hold endpoints under the margin,
inserted 3,255 buffers (1,085 on release-3) and still stopped at +4.2 ps, with the tool's
warning RSZ-0064 (unable to repair all hold checks within margin), at
``u_context.b_p4[57]``. Setup reached +12.5 ps. The incremental
global route after the repair (legalization had moved 4,349 cells, 4% more wire) had not
ended after 50 minutes, and the run was stopped there, since its detailed route and
sign-off would not have finished in the session. The margins were set back in bcbf503.
release-3's ECO database was lost with that run, because the ECO stage empties its folder
first. Its sign-off report, logs, maps, clock summary and hand-off views had been copied
out beforehand, and the layout picture was drawn from release-3's routed database before
the ECO. ``make eco`` at 4f8a8f2 (the margins of bcbf503) then redid the ECO in release-3's
folder, and its timing report (5_9_eco_timing.rpt: before and after the ECO, 1,089 new or
resized cells) equals release-3's line for line. Its final report, GDS and sign-off were
not run again in this session.

What would close the slack: hold buffers that the ECO places and routes with the nets that
they join, so that the reroute keeps their delay, or a second ECO pass on the first pass's
extraction; and for the pass-through, a column clock for stage 2 in the middle of its
channel, balanced against the east column. Neither was tried.

Worst setup path at each step
-----------------------------

From the flow's reports of release-3 (slow corner, both corners loaded in the flow's
session). Stages count the cells of the data path.

.. list-table::
   :header-rows: 1

   * - Step
     - Slack
     - Path
     - Stages
   * - After the tree and its repair
     - +28.4 ps
     - ``scan_mode`` to ``u_ring_node.ring_out_data[8]`` (a max-delay path)
     - 7
   * - Global route
     - -10.7 ps
     - ``pt_in[356]`` to ``u_pass_through.data_stage1[356]``
     - 9
   * - Detailed route
     - +4.6 ps
     - ``pt_in[346]`` to ``u_pass_through.data_stage1[346]``
     - 9
   * - ECO, final
     - -2.4 ps
     - ``u_context.same_row_1_p3`` to ``u_sequencer.p4_chosen[8]``
     - 19

Before the ECO, release-1 read -24.1 ps after detailed routing. The flow's setup repair now
aims at 20 ps after the tree and at global route, and release-3 came out of detailed
routing at +4.6 ps.

Clock tree, before and after
----------------------------

From the own clock check on each final database, with the flow's SPEF at every corner.
Latencies are register arrivals midway between early and late, and skew is their spread.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-2 (1e1d92d)
     - release-3 (0a2a45c)
   * - Worst tree pin slew, typical
     - 80.2 ps, 26 pins over 60 ps
     - 59.2 ps, 0 over
   * - Worst tree pin slew, SS
     - 93.5 ps
     - 64.5 ps (``macro_clock_pin_13/Y``)
   * - Worst register clock pin slew, typical (sign-off)
     - 70.0 ps, 24 pins over
     - 46.5 ps, 0 over
   * - Register insertion, SS (min, mean, max)
     - 307.3, 357.5, 427.4 ps
     - 328.5, 368.7, 417.7 ps
   * - Skew, SS
     - 120.2 ps
     - 89.2 ps
   * - Register insertion, FF (min, mean, max)
     - 181.5, 213.7, 259.2 ps
     - 193.5, 225.1, 261.4 ps
   * - Skew, FF
     - 77.7 ps
     - 67.9 ps
   * - Skew, typical
     - 93.0 ps
     - 74.4 ps
   * - Least RAM clock lead, FF
     - 61.8 ps
     - 73.3 ps
   * - Port skew, SS (sign-off, limit 55.6 ps)
     - 32.6 ps
     - 44.8 ps

IR drop, before and after
-------------------------

Sign-off's power and ir groups on each final database. The memories' power is the
specification's fixed 2.0 mW a macro over typical-only views, so every figure is an
estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Workload
     - Power
     - VDD worst
     - VSS worst
   * - release-2 (1e1d92d)
     - M8 and M9 every 10 um
     - virus
     - 54.68 mW
     - 11.10 mV (1.586%)
     - 11.37 mV (1.624%)
   * - release-2 (1e1d92d)
     - M8 and M9 every 10 um
     - sustained
     - 47.44 mW
     - 10.16 mV (1.451%)
     - 10.54 mV (1.505%)
   * - release-3 (0a2a45c)
     - M8 and M9 every 6 um, M5 pairs over the hot spots
     - virus
     - 55.31 mW
     - 6.41 mV (0.916%)
     - 6.30 mV (0.900%)
   * - release-3 (0a2a45c)
     - M8 and M9 every 6 um, M5 pairs over the hot spots
     - sustained
     - 47.90 mW
     - 5.38 mV (0.769%)
     - 4.92 mV (0.704%)

The worst pins moved off the pass-through columns and the clock trunk to hold buffers near
the west edge and in the lane 0 and 1 channel (runs/ir/).
