Runs
====

Each row is one run of the flow or of the sign-off, with the commit of the files that it
used. A run made from a working tree that was committed later names that commit and says so.
Timing is at the slow corner (SS, 0.63 V, 100 C) unless marked, with 5% OCV, 30 ps setup
and 10 ps hold uncertainty. Before the clock tree the clocks are ideal. Macro timing comes
from the kit's typical-only RAM and register-file models, so every slack that involves a
macro is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-slots
     - 5730f68
     - Synthesis, ``SLOTS`` 6, 8, 10
     -
     -
     -
     -
     -
     - 22,247 / 24,309 / 26,578 cells
     - size_and_slots.rst
   * - place-slots8
     - tree before 5730f68 (RTL of 8e0288f)
     - Detailed placement, ``SLOTS`` 8
     - +82.9
     - 0
     - -14.5 (fast, ideal clocks)
     -
     -
     - core 232.5 x 155.0 um
     - first_placement.rst
   * - place-slots10-columns
     - tree before 2ba2bd2 (RTL of 9ab3612)
     - Detailed placement, ``SLOTS`` 10, pass-through columns fixed
     - +5.2
     - 0
     -
     -
     -
     -
     - first_placement.rst
   * - place-slots10
     - 2ba2bd2
     - Detailed placement, ``SLOTS`` 10
     - +2.9
     - 0
     - -11.9 (fast, ideal clocks)
     - 0.194 (global placement density overflow)
     -
     - core 258.66 x 161.73 um, design area 22,215 um2, 53%
     - first_placement.rst
   * - function-3
     - 87a587f
     - Sign-off: lock, design, bench, coverage, mutants
     -
     -
     -
     -
     -
     - lines 99.8%, branches 98.7%, mutants 30 of 30 and 18 of 20
     - function_signoff.rst
   * - cts-route-1
     - cb02b25 (flow files), RTL of 878f453
     - Detailed route, stopped by DRT-0255
     - +9.2 after the tree, +2.2 at global route
     - 0
     - +3.0 (fast) after the tree, +5.0 (fast) at global route
     - 0 after global route
     - not reached
     - design area 22,431 um2 after the tree, 4,527 hold buffers
     - first_clock_tree_and_route.rst
   * - ir-placed
     - 60634ea, on the placed database of the flow files of cb02b25
     - IR check (scripts/check_ir.sh) on the placed database
     -
     -
     -
     -
     -
     - virus 42.5 mW: VDD 1.44%, VSS 1.60%; sustained 36.5 mW: VDD 0.87%, VSS 0.97% (estimate)
     - this table
   * - route-2
     - 4fe2f84
     - GDS
     - +20.4 (slow), +223.6 (fast)
     - 0
     - -9.0 (slow), -15.7 (fast)
     - 0
     - 0 router violations
     - design area 22,670 um2, 54%
     - first_clock_tree_and_route.rst
   * - signoff-full-1
     - 4fe2f84 (GDS of route-2)
     - Complete sign-off run, verdict FAIL
     - +34 (func SS), -3,800 (shift, reset bound)
     -
     - -12.8 (func FF)
     - 0
     - 0 beyond stock; LVS pass
     - 34,496 cells, 54.2%; IR VSS 3.12%, VDD pass
     - signoff_first_run.rst
   * - logic-2
     - eece813
     - Sign-off: structure, crossings
     -
     -
     -
     -
     -
     - both pass
     - signoff_first_run.rst
   * - route-3
     - 30f8274 (run from a working tree committed afterwards)
     - GDS, second pass
     - -15.0 (slow), +221.9 (fast)
     - -15.0
     - -6.3 (slow), -2.9 (fast)
     - 0
     - 0 router violations
     - 37,845 cells, 54.8%; wire 467,939 um
     - second_and_third_passes.rst
   * - signoff-full-2
     - 30f8274 (GDS of route-3)
     - Complete sign-off run, verdict FAIL
     - -15.0 (func SS), shift met
     -
     - -2.9 (func FF); removal -25.3 (shift SS)
     - 0
     - 0 beyond stock; LVS pass
     - IR VSS 2.63%, VDD 1.94% (kit macro power counted); port skew 51.7 ps
     - second_and_third_passes.rst
   * - eco-trial
     - working tree before 7c35666, on the database of route-3
     - ECO repair, routing stopped
     - +3.4 after one resize
     -
     - +5.0 after 11 buffers
     -
     - 458,438 router markers at 40%, stopped
     -
     - second_and_third_passes.rst
   * - clock-slew-trials
     - working trees after 7c35666, placement of the third pass
     - Clock tree only
     -
     -
     -
     -
     -
     - 38 to 74 tree pins over 60 ps at typical; repair to 55 ps raised skew to 252 ps
     - second_and_third_passes.rst
   * - route-4
     - d5e7e2b (tree and global route of 53b51bb)
     - GDS, fourth pass
     - -26.1 (slow), +225.6 (fast)
     - -48.9
     - -17.3 (slow), -33.8 (fast)
     - 0
     - 0 router violations
     - 36,614 cells, 54.6%
     - second_and_third_passes.rst
   * - signoff-base-4
     - d5e7e2b (GDS of route-4)
     - Sign-off layout groups only (``--only``), not a sign-off
     - -33.5 (func SS)
     -
     - -25.0 (func FF), -10.6 (func SS)
     - 0
     - 0 beyond stock; LVS pass
     - IR VDD 1.62%, VSS 1.69% at 54.2 mW
     - second_and_third_passes.rst
   * - eco-1
     - d5e7e2b (on route-4)
     - ECO: 726 cells, every net routed again, GDS
     - -3.3 (slow, flow), +222.4 (fast)
     - -4.5
     - +3.6 (slow), -3.2 (fast)
     - 0
     - 0 router violations, but patches lost on writing
     - 37,334 cells, 54.8%
     - second_and_third_passes.rst
   * - signoff-full-3
     - d5e7e2b (GDS of eco-1), ``--record``
     - Complete sign-off run, verdict FAIL (21 pass)
     - -8.3 (func SS)
     -
     - -3.2 (func FF)
     - 0
     - routing 22,978 markers, DRC and LVS fail (patches)
     - IR VDD 1.62%, VSS 1.69% at 54.4 mW; runs/signoff.csv
     - second_and_third_passes.rst
   * - own-checks-1
     - d5e7e2b (database of eco-1)
     - ``make own-checks``
     -
     -
     -
     -
     -
     - reset, scan flush, IR, Vt (5.53% SLVT), targets pass; clocks fail (38 tree pins over 60 ps)
     - second_and_third_passes.rst
   * - eco-2
     - 6c54af5 (on route-4)
     - ECO: 1,049 cells, every net routed again, GDS
     - +0.4 (slow, flow), +225.9 (fast)
     - 0
     - +4.7 (slow), +3.2 (fast)
     - 0
     - 0 router violations
     - 37,653 cells, 54.8%
     - second_and_third_passes.rst
   * - signoff-full-4
     - 6c54af5 (GDS of eco-2), ``--record``
     - Complete sign-off run, verdict FAIL (22 pass)
     - +8.6 (func SS), +231.4 (func FF)
     - 0
     - +3.2 (func FF), +4.7 (func SS)
     - 0
     - 0 router violations; DRC 0 beyond stock; LVS pass
     - IR VDD 1.62%, VSS 1.69% at 54.5 mW; open: 1 clock pin 60.4 ps, port skew 62.5 ps, 2 slew pins; runs/signoff.csv
     - second_and_third_passes.rst
   * - own-checks-2
     - 37f07f2 (database of eco-2)
     - ``make own-checks``
     -
     -
     -
     -
     -
     - reset, scan flush, IR, Vt (5.50% SLVT), targets pass; clocks fail (38 tree pins over 60 ps, worst 148.5 ps)
     - second_and_third_passes.rst (maps and clock summary since replaced by release-1)
   * - cts-trial-1 to cts-trial-9
     - worktree of c38e079; trial 9 is 6860166
     - Clock tree and its repair (4 threads), own clock check with placement parasitics
     - +19.4 (trial 9)
     - 0
     - +11.9 (slow), +3.8 (fast)
     -
     -
     - tree pins over 60 ps: 38 before, 2 with trial 9 (worst 65.7 ps); skew SS 131.7 to 93.4 ps
     - release_pass.rst
   * - clean-1
     - c38e079, clean checkout (ECO script of 2c9056a)
     - ``make signoff``: flow, ECO, GDS, sign-off, own checks
     - +13.8 (func SS)
     - 0
     - +2.9 (func FF)
     - 0
     - 0 router violations; DRC 0 beyond stock; LVS pass
     - verdict FAIL (27 pass): 15 clock pins over 60 ps; IR VDD 1.59%, VSS 1.56%; own clock check 57 pins over
     - release_pass.rst
   * - release-1
     - 6860166, clean checkout
     - ``make signoff``: flow, ECO, GDS, sign-off, own checks, hand-off views; then ``--record``
     - +4.4 (func SS), +242.8 (func FF); -24.1 before the ECO
     - 0
     - +1.5 (func FF), +8.5 (func SS)
     - 0
     - 0 router violations; DRC 0 beyond stock; LVS pass
     - verdict FAIL (27 pass): 24 clock pins over 60 ps, 44 pins over 0.32 ns on one net; IR VDD 1.59%, VSS 1.62% at 54.7 mW; 36,844 cells, 55%; own clock check 26 pins over; its record in runs/signoff.csv was replaced by release-2's
     - release_pass.rst, ir/, clocks_summary.txt
   * - release-2
     - 1e1d92d, in release-1's folder
     - ``make eco`` (slew repair stage, final report, GDS), then sign-off with ``--record``, own checks, hand-off views
     - +4.2 (func SS), +244.4 (func FF)
     - 0
     - +2.8 (func FF), +8.6 (func SS)
     - 0
     - 0 router violations, 478,933 um; DRC 0 beyond stock; LVS pass
     - SIGNOFF OPEN (27 pass): 24 clock pins over 60 ps; pin slew met; IR VDD 1.59%, VSS 1.62% at 54.7 mW; 36,845 cells; own clock check 26 pins over; runs/signoff.csv
     - release_pass.rst, ir/, clocks_summary.txt
   * - cts-trial-A to cts-trial-G
     - working tree of 0968cbf, on release-1's placed database
     - Clock tree and its repair (8 threads), own clock check with placement parasitics
     - +35.0 (trial G)
     - 0
     - +7.6 (slow), +3.9 (fast), trial G
     -
     -
     - tree pins over 60 ps: 2 before (worst 65.7 ps), 0 with trials D to G (worst 50.7 ps, registers 39.5 ps); skew SS 105.1 to 103.6 ps
     - clock_leaves.rst
   * - grid-trial
     - d60ec31, clean checkout
     - Flow to global route (4 threads), with the grid of M5 pairs over the hot spots and M8 and M9 every 6 um
     - -3.8 (global route); +28.4 after the tree
     - -3.8
     - -9.3 (slow), -30.6 (fast), before the ECO's hold repair
     - 0
     -
     - M5 capacity 851,665 to 843,610; 88 VDD and 79 VSS feed points, equal to the committed sources; skew SS 117.4 ps
     - clock_leaves.rst
   * - clean-3
     - 7c2554f, clean checkout
     - ``make signoff`` with the new tree and the old grid, stopped during detailed routing, so that release-3's detailed routing had the memory
     - +19.1 (global route); +35.0 after the tree
     - 0
     - -7.4 (slow), -14.5 (fast), before the ECO's hold repair
     - 0
     -
     - skew SS 109.8 ps at global route; tree stage equal to cts-trial-G
     - clock_leaves.rst
   * - release-3
     - 0a2a45c, clean checkout
     - ``make signoff SIGNOFF_CORES=8``: flow, ECO, GDS, recorded sign-off, sustained IR, own checks, hand-off views (147 minutes)
     - -2.4 (func SS), +226.5 (func FF); +4.6 before the ECO
     - -2.4
     - -3.3 (func FF, 42 endpoints), +16.1 (func SS)
     - 0
     - 0 router violations, 482,060 um; DRC 0 beyond stock; LVS pass
     - SIGNOFF FAIL (27 pass, slack fails); clock slew 46.5 ps, 0 over; port skew 44.8 ps; IR VDD 0.92%, VSS 0.90% at 55.3 mW, sustained 0.77% and 0.70% at 47.9 mW; 37,390 cells, 54.8%; own checks pass; runs/signoff.csv
     - release_1_0.rst, ir/, clocks_summary.txt
   * - release-3-eco
     - 5de0eab, in release-3's folder
     - ECO with 15 ps hold and 12 ps setup margins, stopped in the incremental global route after 50 minutes
     - +12.5 after the repair (not routed)
     -
     - +4.2 after the repair (not routed), 3,255 hold buffers
     -
     -
     - stopped; margins set back in bcbf503; release-3's ECO database lost with it
     - release_1_0.rst
   * - touch-trial-1
     - bb823c5, on release-3's ECO database
     - Second repair with buffers (2 hold buffers, 3 resized), only their nets routed again; stopped by the router
     - -2.4 before
     -
     - -3.3 before
     -
     - 497 and 495 violations after two passes, then DRT-1231 on an untouched pin
     - dropped
     - eco_touch_up.rst
   * - touch-trial-2
     - 8f4d4ab, on release-3's ECO database
     - Threshold touch-up, final report and GDS (4 threads)
     - +4.2 (func SS)
     - 0
     - +1.5 (func FF)
     - 0
     - no wire changed
     - 158 swaps for hold, 1 for setup; 158 RVT cells
     - eco_touch_up.rst
   * - touch-signoff
     - 8f4d4ab, scratch clone on touch-trial-2's database
     - Whole sign-off, ``-j 6``
     - +4.153 (func SS)
     - 0
     - +1.503 (func FF)
     - 0
     - 0 router violations; DRC 0 beyond stock; LVS pass
     - SIGNOFF FAIL (28 pass): slack failed only on its three pending rows, with nothing failing under them; rows removed in c9459e3
     - eco_touch_up.rst
   * - release-4
     - clean clone of bb823c5, brought to 8f4d4ab before the ECO and to c9459e3 during it
     - ``make signoff SIGNOFF_CORES=8``: flow, ECO, touch-up, GDS, recorded sign-off, sustained IR, own checks, hand-off views
     - +9.856 (func SS), +236.1 (func FF); +5.6 before the ECO
     - 0
     - +4.551 (func FF), +8.2 (func SS)
     - 0
     - 0 router violations, 480,650 um; DRC 0 beyond stock; LVS pass
     - SIGNOFF PASS (28 pass); clock slew 49.5 ps; port skew 41.8 ps; IR VDD 0.87%, VSS 0.89% at 55.3 mW, sustained 0.77% and 0.70% at 47.9 mW; 37,410 cells, 54.8%; own clock check failed (2 tree pins at 60.2 ps), so make signoff FAIL; runs/signoff.csv
     - eco_touch_up.rst
   * - release-4b
     - 7259685, in release-4's folder
     - ``make signoff`` again from the ECO (clock slew list, then the ECO with the buffers); stopped in the ECO's repair to free memory for release-5
     -
     -
     -
     -
     -
     - clock slew list: the two ICG pins of release-4 (59.8 and 59.9 ps before the reroute)
     - eco_touch_up.rst
   * - release-5
     - clean clone of c9459e3, brought to 7259685 during the base detailed route; ``make signoff`` again at d600640 (ECO onwards) and at 07c2e95 (touch-up onwards)
     - ``make signoff SIGNOFF_CORES=8``: flow, ECO with clock slew buffers, touch-up, GDS, recorded sign-off, sustained IR, own checks, hand-off views
     - +3.5 (func SS), +222.2 (func FF); -4.8 before the ECO
     - 0
     - +1.1 (func FF), +1.4 (func SS)
     - 0
     - 0 router violations, 483,119 um; DRC 0 beyond stock; LVS pass
     - SIGNOFF FAIL (27 pass): port skew 55.9 ps against 55.6 ps at one register; clock slew 45.5 ps; IR VDD 0.87%, VSS 0.91% at 55.4 mW; 37,494 cells, 54.8%; own checks pass (worst tree pin 57.4 ps at typical, 0 of 9,574 over; SLVT 5.82%, RVT 177 cells); its record was not kept in runs/signoff.csv, which holds release-4's
     - eco_touch_up.rst
   * - port-trial-1
     - 36a8622 with the scan enable left free, in a scratch copy of release-5's folder
     - Port skew step counting scan paths too, then touch-up, final report, GDS; ``signoff run --only clocks,slack``
     - +3.5 (func SS)
     - 0
     - +3.6 (func FF)
     - 0
     - no wire changed
     - 6 clock cells to SLVT; port skew 48.8 ps; register skew 88.8 ps (was 109.9); clocks and slack pass apart from the stale pending row
     - eco_touch_up.rst
   * - port-trial-2
     - 36a8622, in a scratch copy of release-5's folder
     - Port skew step on functional port paths, then touch-up, final report, GDS; ``signoff run --only clocks,slack``
     - +3.5 (func SS)
     - 0
     - +1.0 (func FF)
     - 0
     - no wire changed
     - 1 leaf buffer to SLVT; port skew 49.2 ps (was 55.9); clocks and slack pass apart from the stale pending row, removed in 36a8622
     - eco_touch_up.rst
   * - release-6
     - clean clone of d1221ac, brought to 36a8622 during the base detailed route
     - ``make signoff SIGNOFF_CORES=8``: flow, ECO, touch-up with the port skew step, GDS, recorded sign-off, sustained IR, own checks, hand-off views
     - +4.834 (func SS), +228.1 (func FF); -33.8 before the ECO
     - 0
     - -0.513 (func FF), +13.2 (func SS)
     - 0
     - 0 router violations, 484,031 um; DRC 0 beyond stock; LVS pass
     - SIGNOFF FAIL (26 pass): hold -0.5 ps at one pass-through endpoint; slew 322 ps (SS), 341 ps (FF) against 320 ps on one 104-pin net; port skew 32.7 ps; clock slew 43.6 ps; IR VDD 0.85%, VSS 0.88% at 55.4 mW, sustained 0.77% and 0.70% at 47.9 mW; own checks pass (worst tree pin 55.0 ps); its record not kept in runs/signoff.csv
     - eco_touch_up.rst
   * - hold-trial-1
     - 0cfe9c8 with launch-side slowing as well, in a scratch copy of release-6's folder
     - Touch-up onwards on release-6's touched database; ``signoff run --only clocks,slack,electrical``
     - +5.3 (func SS)
     - 0
     - +2.4 (func FF)
     - 0
     - no wire changed
     - one launch-side leaf buffer to RVT; slack and clocks pass; slew miss of release-6 unchanged
     - eco_touch_up.rst
   * - hold-trial-2
     - 0cfe9c8, in a scratch copy of release-6's folder
     - Touch-up onwards on release-6's touched database; ``signoff run --only clocks,slack``
     - +4.8 (func SS)
     - 0
     - +2.4 (func FF)
     - 0
     - no wire changed
     - one capture-side leaf buffer to SLVT; slack and clocks pass; port skew 36.4 ps
     - eco_touch_up.rst
   * - rep1, rep2
     - 580a9d3, in a scratch copy of release-5's folder
     - Tree stage twice from release-5's placed database (8 threads)
     - +28.4 (tree)
     - 0
     - +4.2 (tree, FF)
     -
     -
     - identical up to legalization; mirrored 12,768 and 12,769 cells (five hold buffers flipped differently)
     - eco_touch_up.rst
   * - rep3, rep4
     - 1183b64, in a scratch copy of release-5's folder
     - Tree and global route stages twice, mirroring moved to global route (8 threads)
     - -30.4 (global route)
     - -30.4
     - -13.9 (global route, FF)
     - 0
     -
     - identical placements and orientations after both stages
     - eco_touch_up.rst
   * - release-7a
     - clean clone of 1183b64, brought to 0cfe9c8 before the ECO and to 5f469ee before the touch-up
     - ``make signoff SIGNOFF_CORES=8``: flow with the mirroring in global route, ECO with a 10% slew margin, touch-up, GDS, recorded sign-off; stopped in the sustained IR run
     - +6.032 (func SS), +226.9 (func FF); -33.8 before the ECO
     - 0
     - +4.745 (func FF), +14.2 (func SS)
     - 0
     - 0 router violations, 483,922 um; DRC 0 beyond stock; LVS pass
     - SIGNOFF FAIL (27 pass): slew 326.3 ps at FF on 15 pins of one net (limit 320 ps), as the touch-up's new report line had read; placement equal to release-5's and -6's, global route database equal to rep3's
     - eco_touch_up.rst
   * - slew-trial
     - d54e796, in a scratch copy of release-6's folder holding release-7a's ECO results
     - Touch-up with the slew step on release-7a's touched database, final report, GDS
     - +5.6 (func SS)
     - 0
     - +4.7 (func FF)
     - 0
     - no wire changed
     - driver to SLVT and 32 loads to lower-capacitance flavours: net14853 326.3 to 318.0 ps at FF, 0 pins over
     - eco_touch_up.rst
   * - release-7
     - release-7a's folder, ``make signoff`` again at d54e796 (touch-up onwards)
     - ``make signoff SIGNOFF_CORES=8``: touch-up with the slew step, GDS, recorded sign-off, sustained IR, own checks, hand-off views
     - +6.032 (func SS), +226.9 (func FF)
     - 0
     - +4.745 (func FF), +14.2 (func SS), +13.3 (typical)
     - 0
     - 0 router violations, 483,922 um; DRC 0 beyond stock; LVS pass
     - SIGNOFF PASS (28 pass), nothing pending; pin slew 0.318 ns at FF; clock slew 43.0 ps; port skew 32.1 ps; IR VDD 0.85%, VSS 0.88% at 55.4 mW, sustained 0.77% and 0.70% at 47.9 mW; own checks pass (worst tree pin 54.7 ps, 0 of 9,570 over; SLVT 5.82%, RVT 30); handoff-check passes; make signoff PASS; runs/signoff.csv
     - eco_touch_up.rst
   * - release-7-bars
     - 88f8cc3, release-7's folder and database
     - ``signoff run --release -j 8`` with its own --out
     - +6.032 (func SS)
     - 0
     - +4.745 (func FF)
     - 0
     - as release-7
     - SIGNOFF PASS (29 pass, the record check among them; not applicable: frozen, antenna, rebuilt, levels, faults)
     - eco_touch_up.rst
   * - tree-A to tree-I
     - working trees of c21b7f8 and 1800941, release-7's placement
     - Tree stage alone (``do-4_1_cts``), nine trials of the column branches and the hold margin
     - +31.3 to +37.6 (after the stage's repair)
     - 0
     - +4.8 to +10.0 (FF, the stage's margin)
     -
     -
     - 1,180 to 1,985 cells added by the stage's repair (release-7: 5,153)
     - clock_plan.rst
   * - release-8
     - c21b7f8, clean clone, empty build folder
     - ``make signoff SIGNOFF_CORES=8``, uninterrupted (134 min): flow, ECO, touch-up, recorded sign-off, sustained IR, own checks, hand-off views
     - +2.642 (func SS; +12.6 after the base detailed route, before the ECO), +237.3 (func FF)
     - 0
     - +7.38 (func FF), +15.6 (func SS), +14.5 (typical)
     - 0
     - 0 router violations, 465,774 um; DRC and LVS pass
     - SIGNOFF PASS (28 pass); port skew 41.9 ps; IR VDD 0.81%, VSS 0.78% at 52.4 mW, sustained 0.77% and 0.69% at 46.4 mW; standard cells 24.40 mW; 33,021 instances, cell area 5,003 um2, SLVT 6.32%; 1,805 hold buffers (pt_in 885, header 242, stage 2 to 3 0, scan SI 152, other 526): the own hold-count check fails (at most 1,500), so make signoff FAIL; every other own check and handoff-check pass
     - release_1_3.rst
   * - release-9
     - 1800941, clean clone, empty build folder
     - ``make signoff SIGNOFF_CORES=8``, uninterrupted (177 min, 38 of them with its base detailed route stopped while release-8's ECO routed)
     - +20.73 (func SS; +19.1 after the base detailed route, before the ECO), +290.7 (func FF)
     - 0
     - +7.20 (func FF), +12.2 (func SS), +12.9 (typical)
     - 0
     - 0 router violations, 453,520 um; DRC and LVS pass
     - SIGNOFF PASS (28 pass); port skew 41.5 ps; IR VDD 0.83%, VSS 0.75% at 51.9 mW, sustained 0.784% and 0.7014% at 46.1 mW (release-7: 0.774% and 0.7010%); standard cells 23.84 mW; 32,627 instances, cell area 4,963 um2, SLVT 6.38%; 1,416 hold buffers (pt_in 576, header 242, stage 2 to 3 0, scan SI 104, other 494); own clock check fails (RAM clock lead in shift mode 45.1 ps at FF, under 50; runs/clocks_summary_release9.txt), so make signoff FAIL; every other own check and handoff-check pass
     - release_1_3.rst
   * - release-9-bars
     - 1800941, release-9's folder and database
     - ``signoff run --release -j 8`` with its own --out
     - +20.73 (func SS)
     - 0
     - +7.20 (func FF)
     - 0
     - as release-9
     - SIGNOFF PASS (29 pass, the record check among them against release-9's recorded figures; not applicable: frozen, antenna, rebuilt, levels, faults). Release 1.3 is not declared (release_1_3.rst)
     - release_1_3.rst
   * - tree-P0 to tree-Q4
     - working trees of bacea34 and 2053386, release-8's placement
     - Tree stage alone (``do-4_1_cts``), eight trials of the register tree's depth, the macro branch's tap and the macro pin buffers' rows; grid what-ifs W1 to W10 on release-9's database
     - +21.0 to +37.4 (after the stage's repair)
     - 0
     - +5.3 to +14.1 (SS, after the stage's repair)
     -
     -
     - 1,319 to 1,624 cells added by the stage's repair; RAM clock lead at FF 36.9 to 72.3 ps (tree-P0: 50.1)
     - clock_plan.rst
   * - release-10
     - 2053386, clean clone, empty build folder
     - ``make signoff SIGNOFF_CORES=8`` from 00:50, stopped at 02:41 in the ECO's detailed route to free memory for release-11
     - -7.6 (func SS after the base detailed route, before the ECO; ``u_context.b_p4[29]``)
     - -14.0
     - -25.1 (SS), -6.9 (FF), before the ECO
     - 0
     -
     - RAM clock lead 48.1 ps at FF and 3 tree pins over 60 ps at typical (own clock check, func mode, routed base database with its extracted parasitics); not signed off
     - clock_plan.rst
   * - release-11
     - 43fcc14, clean clone, empty build folder
     - ``make signoff SIGNOFF_CORES=8``, uninterrupted (171 min): flow, ECO, touch-up, recorded sign-off, sustained IR, own checks, hand-off views
     - +20.73 (func SS; +19.1 after the base detailed route, before the ECO), +290.7 (func FF)
     - 0
     - +7.20 (func FF), +12.2 (func SS), +12.9 (typical)
     - 0
     - 0 router violations, 453,520 um; DRC and LVS pass
     - SIGNOFF PASS (28 pass); every sign-off figure but the RTL simulation's run time equal to release-9's; own clock check passes (RAM clock lead 55.5 ps at FF in both modes); 1,416 hold buffers; make signoff PASS; runs/signoff.csv. Release 1.3
     - release_1_3.rst
   * - release-11-bars
     - 43fcc14, release-11's folder and database
     - ``signoff run --release -j 6`` with its own --out
     - +20.73 (func SS)
     - 0
     - +7.20 (func FF)
     - 0
     - as release-11
     - SIGNOFF PASS (29 pass, the record check among them against release-11's recorded figures in runs/signoff.csv; not applicable: frozen, antenna, rebuilt, levels, faults). Release 1.3
     - release_1_3.rst
   * - reset-bound-early
     - working tree of b245982 and its two trial variants, global placement of that RTL
     - ``signoff run --early`` four times: a 5 ns ``set_max_delay`` on ``ring_out_valid``; an input delay on ``rst_ring_n`` against ``clk_ring``, maximum only, then both; the committed constraints
     -
     -
     -
     -
     -
     - sdc FAIL ("set_max_delay: 5 (at most 1.111)"); sdc FAIL ("lacks -min"); sdc FAIL ("no [[timing.port]] gives input_ns"); SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc passing (max_delays_ns 1.111)
     - release_1_4.rst
   * - release-12
     - b245982, clean clone, empty build folder
     - ``make signoff SIGNOFF_CORES=8``, uninterrupted (11:13 to 14:48, 215 minutes): flow, ECO, touch-up, recorded sign-off, sustained IR, own checks, hand-off views
     - +45.90 (func SS; +24.0 after the base detailed route, before the ECO), +304.2 (func FF)
     - 0
     - +1.38 (func FF), +15.4 (func SS), +9.5 (typical)
     - 0
     - 0 router violations, 454,108 um; DRC and LVS pass
     - SIGNOFF PASS (28 pass); own clock check passes (RAM clock lead 53.2 ps at FF in both modes); 1,453 hold buffers; make signoff PASS; runs/signoff.csv. Release 1.4
     - release_1_4.rst
   * - release-12-bars
     - b245982, release-12's folder and database
     - ``signoff run --release -j 8`` with its own --out, 14:50 to 15:02
     - +45.90 (func SS)
     - 0
     - +1.38 (func FF)
     - 0
     - as release-12
     - SIGNOFF PASS (29 pass, the record check among them against release-12's recorded figures in runs/signoff.csv; not applicable: frozen, antenna, rebuilt, levels, faults). Release 1.4
     - release_1_4.rst
   * - touch-hold-1
     - working tree of 484c261 with a separate launch-side step after the old clock step (not committed)
     - Touch-up again on release-12's final database, in a scratch folder
     - +40.0 (flow)
     - 0
     - +4.2 (flow, FF)
     -
     - as release-12
     - the old clock step, run a second time, took ``delaybuf_8_clk_core`` to SLVT (``p1_original[54]`` +1.38 to +3.27 ps); the launch step took ``clock_repeater_1_6`` to RVT (+7.19 ps) and stopped at ``second_data[5]``, which starts at a port
     - release_1_5.rst
   * - touch-undo
     - 484c261's touch-up on release-12's ECO output, rebuilt by undoing the 192 logged swaps
     - Touch-up, scratch folder
     - +45.9 (flow)
     - 0
     - +1.4 (flow, FF)
     -
     - as release-12
     - repeated release-12's touch-up line for line (191 hold swaps, ``clock_slew_buffer_0`` -0.80 to +1.38 ps)
     - release_1_5.rst
   * - touch-hold-2
     - b02fb04 (working tree, committed with shorter comments only), on touch-undo's database
     - Touch-up; then ``signoff run --only slack,clocks``, the sustained workload's ``--only power,ir`` and the own clock check on its database
     - +51.2 (flow and sign-off)
     - 0
     - +6.0 (flow and sign-off, FF)
     -
     - as release-12
     - 191 hold swaps and 9 clock swaps; slack and clocks PASS (hold_slack_ns 0.006013); sustained VDD 0.74043%, VSS 0.77343%, as release-12; RAM clock lead 52.7 ps at FF
     - release_1_5.rst
   * - release-13
     - b02fb04, clean clone, empty build folder
     - ``make signoff SIGNOFF_CORES=8``, uninterrupted (16:10 to 18:44, 154 minutes): flow, ECO, touch-up, recorded sign-off, sustained IR, own checks, hand-off views
     - +51.21 (func SS; +24.0 after the base detailed route, before the ECO), +304.7 (func FF)
     - 0
     - +6.01 (func FF), +19.3 (func SS), +14.1 (typical)
     - 0
     - 0 router violations, 454,108 um; DRC and LVS pass
     - SIGNOFF PASS (28 pass); own clock check passes (RAM clock lead 52.7 ps at FF in both modes); 1,453 hold buffers; make signoff PASS; runs/signoff.csv. Release 1.5
     - release_1_5.rst
   * - release-13-bars
     - b02fb04, release-13's folder and database
     - ``signoff run --release -j 8`` with its own --out, 18:44 to 18:58
     - +51.21 (func SS)
     - 0
     - +6.01 (func FF)
     - 0
     - as release-13
     - SIGNOFF PASS (29 pass, the record check among them against release-13's recorded figures in runs/signoff.csv; not applicable: frozen, antenna, rebuilt, levels, faults). Release 1.5
     - release_1_5.rst
