# Estoril-RRT

Estoril-RRT is the RDMA-read and atomic response tracker of an InfiniBand-to-Ethernet
gateway, one per 200 Gb/s port. It logs the reads and atomics that the proxy forwards for
256 queue pairs with ``SLOTS`` = 10 outstanding requests each, and matches the returning
response headers to them by PSN, retried and out-of-order responses included. It takes one
header a cycle at 900 MHz, keeps a two-entry duplicate cache of executed atomics per QP,
carries a 576-bit pass-through bus with a fixed latency of three cycles, and is configured
over a 16-bit register ring. It is one flat block in ASAP7 with 14 SRAM macros.

![Routed layout of release-13, the release 1.5 database: RAMs in orange, flops dark blue, other cells light blue, clock buffers red](runs/layout_routed.png)

The design is **signed off**. Release 1.5 is release-13 (flow of b02fb04): `make signoff
SIGNOFF_CORES=8` in a clean clone with an empty build folder ran uninterrupted and gave
**SIGNOFF PASS** with 28 groups passing and none of its checks pending, recorded in
runs/signoff.csv. Its own checks and the hand-off check passed (`make signoff: PASS`), and
`signoff run --release` on its database passed with 29 groups. Release 1.5 brings hold at
FF back to release 1.3's target, +6.0 ps against at least +4.7 ps, which release 1.4
(release-12) missed at +1.4 ps. Two targets of release 1.3 stay unmet and are listed in
signoff/pending: the sustained workload's VSS drop, 0.773% against release 1.2's 0.7010%,
and the clock arrival plan's register groups at FF. The pass-through keeps all 576 bits
through a core reset, and the reset gating of the four `clk_core` handshake outputs is
bounded by one core period, as in release 1.4.

## Targets and results

Figures come from the release run (release-13, b02fb04) unless the row names another run (runs/README.rst).
Macro timing and power rest on the kit's typical-only RAM and register-file models, so
those figures are estimates. Rows that carry a target of release 1.3 give it beside the
specification's limit.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Header rate | at least 900 per us | 900.09 per us | release-13, b02fb04 |
| Match latency | at most 7 cycles | 7 cycles | release-13, b02fb04 |
| Pass-through | ``pt_out`` equals ``pt_in`` three cycles earlier, every bit, through every reset | every testbench run passes; `+test=reset` makes at least 36 of its comparisons while a core reset holds the core | release-13, b02fb04 |
| Setup, func, SS 0.63 V 100 C, 5% OCV | slack >= 0 at 1.111 ns; release 1.3: at least +6.0 ps | +51.2 ps (``u_context.same_row_1_p3`` to ``u_context.b_p4[60]``); +304.7 ps at FF; +24.0 ps after routing, before the ECO (flow) | release-13, b02fb04 |
| Hold, both modes | slack >= 0; release 1.3: at least +4.7 ps at FF | +6.0 ps at FF (``gen_lane[1].u_lane.payload[8]`` to ``u_select.pair_payload[8]``), +19.3 ps at SS, +14.1 ps at typical; release-12 (release 1.4): +1.4 ps at FF | release-13, b02fb04 |
| Shift mode | setup, hold, recovery, removal >= 0 | setup +320.4 ps at SS; removal +9.2 ps at FF; hold as in func | release-13, b02fb04 |
| Reset gating of the handshake outputs | ``rst_core_n`` to ``s_*_tready``, ``m_*_tvalid`` within one core period | at most 194.4 ps at SS (bound 661 ps north, 611 ps south); ``rst_ring_n`` to ``ring_out_valid`` 168.5 ps, unbounded in func (integration notes, Clocks and timing) | release-13, b02fb04 |
| RAM clock lead at FF | at least 50 ps | 52.7 ps in both modes (own check) | release-13, b02fb04 |
| Clock-pin slew at typical | at most 60 ps | 41.8 ps at the register pins, 0 of 6,786 over (sign-off); own check of all 9,564 tree pins: 0 over, worst 48.5 ps; 64.5 ps at SS | release-13, b02fb04 |
| Skew and insertion | reported per corner | register skew 116.5 ps at SS, 69.9 ps at FF, 86.8 ps at typical; mean insertion 348.5, 208.2 and 259.3 ps (runs/clocks_summary.txt) | release-13, b02fb04 |
| Clock arrival plan at FF | release 1.3: stage 1 -32 ps (window-bound), stage 3 -20 ps, header inputs -25 ps from the mean | -18.8, -0.3 and -11.1 ps, missed (signoff/pending) | release-13, b02fb04 |
| Port skew | within 5% of the period | 41.5 ps at SS (limit 55.6 ps), 0 of 1,841 port registers over | release-13, b02fb04 |
| Pin slew and load | 0.32 ns, 23 fF | worst 0.297 ns at SS, 0.295 ns at FF; worst load 13.22 fF at FF; 0 pins over | release-13, b02fb04 |
| Routing | no overflow, no violation | 0 router violations, 0 opens and shorts, 454,108 um of wire | release-13, b02fb04 |
| DRC and LVS | clean | DRC 0 beyond a stock block's, LVS passes | release-13, b02fb04 |
| Static IR drop | at most 2.4% per rail at virus power; release 1.3: no worse than release-7 (virus 0.854% / 0.878%, sustained 0.774% / 0.7010%) | virus: VDD 0.76%, VSS 0.82% at 51.7 mW (28.0 mW macros); sustained: VDD 0.740%, VSS 0.773% at 46.1 mW, VSS missed (signoff/pending); maps in runs/ir/ | release-13, b02fb04 |
| Standard-cell power, virus | release 1.3: at most 25.0 mW | 23.70 mW, 0.57 mW of it in hold buffers (scripts/power_groups.py) | release-13, b02fb04 |
| Outline | die at most 43,668 um2 at RTL freeze | 262.98 x 166.05 um (43,667.8 um2), core 258.66 x 161.73 um, 54.0% utilization routed (sign-off) | release-13, b02fb04 |
| Size | at most 54,000 cells | 26,549 cells after synthesis (sign-off counts 25,212 without buffers and ties), ``SLOTS`` = 10, 14 macros; 32,622 instances placed | release-13, b02fb04 |
| Vt mix | SLVT at most 28% of instances | 4.52% SLVT (1,473 of 32,622 instances), 196 RVT (the touch-up), the rest LVT | release-13, b02fb04 |
| Hold buffers | release 1.3: at most 1,500 | 1,453 (own count) | release-13, b02fb04 |
| Scan | full scan, 16 chains | 15 core chains of 448 or 449 flops, ring chain of 52; flush passes on the final database | release-13, b02fb04 |
| Reset | no control output unknown after reset | passes (Icarus, four-state) | release-13, b02fb04 |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.7% of branches | release-13, b02fb04 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20; both control survivors are killed by `make bench-activity`, which sign-off does not count | release-13, b02fb04 |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode | written by `make handoff`, `handoff-check` passes, pass-through pin table matches | release-13, b02fb04 |

RTL freeze: the RTL is frozen at commit 878f453 with ``SLOTS`` = 10; die 262.98 x 166.05
um at 52.5% starting utilization; a 5 x 3 bump array on a 50 um grid (8 VDD, 7 VSS).
Details are in the specification (Floorplan, RTL freeze).

## Release 1.5

| Item | Value |
|---|---|
| Change | The touch-up's clock hold step also slows clock cells that only the launching register sees, tries every candidate again in each round, and passes over an endpoint that no swap helps (b02fb04). Release 1.4 had stopped at +1.4 ps of hold at FF, under release 1.3's +4.7 ps |
| Flow | b02fb04 (release 1.4's flow with this touch-up) |
| Run | release-13: `make signoff SIGNOFF_CORES=8` in a clean clone of b02fb04 with an empty build folder and an empty HOME, 8 flow threads, uninterrupted (16:10 to 18:44, 154 minutes). Every stage before the touch-up gave release-12's figures. The touch-up is a stage of `make signoff`, so the release is a new run, not a script on release-12's database (runs/release_1_5.rst) |
| Verdict | SIGNOFF PASS, 28 groups pass, none of sign-off's checks pending; recorded in runs/signoff.csv. `signoff run --release` on the same database (its own --out): SIGNOFF PASS, 29 groups, the record check among them (21 of 21 items) |
| Own checks | reset, scan flush, clock check (RAM clock lead 52.7 ps at FF in both modes; 0 of 9,564 tree pins over 60 ps at typical), hold buffer count (1,453, at most 1,500), IR estimate, Vt mix, floorplan and scan targets pass |
| Hand-off | views written from the release database, `handoff-check` passes; reset delays by `make reset-delays` in the integration notes |
| Open | two targets of release 1.3 (signoff/pending): the sustained VSS drop and the clock arrival plan's register groups at FF |

Release 1.3's targets on the last two releases:

| Target of release 1.3 | Release 1.4 (release-12) | Release 1.5 (release-13) |
|---|---|---|
| Hold buffers at most 1,500 | 1,453 | 1,453 |
| Standard-cell power, virus, at most 25.0 mW | 23.70 mW | 23.70 mW |
| Setup at SS after the base detailed route at least 0 | +24.0 ps | +24.0 ps |
| Setup at SS (sign-off) at least +6.0 ps | +45.90 ps | +51.21 ps |
| Hold at FF (sign-off) at least +4.7 ps | +1.38 ps, missed | +6.01 ps |
| IR virus no worse than 0.854% / 0.878% | 0.760% / 0.817% | 0.760% / 0.817% |
| IR sustained no worse than 0.774% / 0.7010% | 0.740% / 0.773%, VSS missed | 0.740% / 0.773%, VSS missed |
| Stage 1 / stage 3 / header inputs at FF: plan -32 (window-bound) / -20 / -25 ps | -19.2 / -0.7 / -12.5 ps, missed | -18.8 / -0.3 / -11.1 ps, missed |

Release 1.4 had no ECO or metal-change script outside the flow, so the tree keeps none
for it.

## Release 1.4

Release 1.4 is release-12 (flow of b245982), a clean uninterrupted `make signoff` with
SIGNOFF PASS (28 groups), its own checks and the hand-off check passing, and `signoff run
--release` passing (29 groups). It took the reset off the pass-through's sideband stages,
so that all 576 bits of ``pt_out`` equal ``pt_in`` three cycles earlier through every reset
(f927b16), and bounded the reset gating of ``s_req_tready``, ``s_rsp_tready``,
``m_dsc_tvalid`` and ``m_rpl_tvalid`` by one core period from ``rst_core_n`` (b245982). It
missed two targets of release 1.3 that release 1.5 still misses (the sustained VSS drop
and the clock arrival plan's groups) and one that release 1.5 meets: hold at FF, +1.38
ps against +4.7 ps. Its record is runs/release_1_4.rst.

## Release 1.3

| Item | Value |
|---|---|
| Change | A clock arrival plan built into the tree (Estoril-RRT specification, Clock tree, Clock arrival plan): the edge columns on short branches of BUFx8 repeaters, delayed to their plan within the port window; the header input gates moved toward their plan; hold repair with HB2xp67 to HB4xp67 to the ECO's 8 ps margin; scan chains ordered by clock branch; touch-up margins from release-7's slack. The own clock check counts every register in shift mode (RAM clock lead) |
| Flow | 43fcc14 (release-9's flow, 1800941, with the own clock check's shift-mode fix) |
| Run | release-11: `make signoff SIGNOFF_CORES=8` in a clean clone of 43fcc14 with an empty build folder, 8 flow threads, uninterrupted (171 minutes, 02:15 to 05:07). Its flow repeated release-9's figure for figure |
| Verdict | SIGNOFF PASS, 28 groups pass, none of sign-off's checks pending; recorded in runs/signoff.csv. `signoff run --release` on the same database (its own --out): SIGNOFF PASS, 29 groups, the record among them |
| Own checks | reset, scan flush, clock check (RAM clock lead 55.5 ps at FF in both modes; 0 of 9,568 tree pins over 60 ps at typical), hold buffer count (1,416, at most 1,500), IR estimate, Vt mix, floorplan and scan targets pass |
| Hand-off | views written from the release database, `handoff-check` passes |
| Attempts | release-8 (c21b7f8), release-9 (1800941) and release-10 (2053386), each a clean `make signoff`; release-10 was stopped in its ECO (runs/release_1_3.rst) |
| Open | the sustained drop, 0.01 points over release-7's (signoff/pending); stage 1 and the header inputs short of the clock arrival plan (table below) |

| Figure | Release 1.2 (release-7) | Release 1.3 (release-11) | Target |
|---|---|---|---|
| Hold buffers (pt_in / header / stage 2 to 3 / scan SI / other) | 6,290 (3,425 / 1,046 / 399 / 761 / 659) | 1,416 (576 / 242 / 0 / 104 / 494), all HB4xp67 | at most 1,500 |
| Standard-cell power, virus (hold buffers) | 27.33 mW (3.88) | 23.84 mW (0.59) | at most 25.0 mW |
| Setup at SS after the base detailed route | -33.8 ps | +19.1 ps | at least 0 |
| Setup, SS (sign-off) | +6.032 ps, ``pt_in[367]`` to stage 1 | +20.73 ps, ``same_row_1_p3`` to ``b_p4[29]`` | at least +6.0 ps |
| Hold, FF (sign-off) | +4.745 ps, stage 2 to stage 3 | +7.20 ps | at least +4.7 ps |
| IR virus, VDD / VSS | 0.854% / 0.878% | 0.830% / 0.754% | no worse than release-7 |
| IR sustained, VDD / VSS | 0.774% / 0.7010% | 0.784% / 0.7014% (missed) | no worse than release-7 |
| Stage 1 / stage 3 / header inputs from the mean, FF | +18.7 / +17.9 / +4.0 ps | -8.4 / -20.6 / -1.7 ps | plan -32 (window-bound) / -20 / -25 ps |
| Instances, cell area, wire | 37,440, 5,304 um2, 483,922 um | 32,627, 4,963 um2, 453,520 um | die and RTL unchanged |

Per-group power, worst paths, arrivals at SS, the ECO's and touch-up's changes and the
three attempts are in runs/release_1_3.rst; the clock arrival trials are in
runs/clock_plan.rst.

## Release 1.2

| Item | Value |
|---|---|
| Flow | d54e796 (the repeatable tree stage, the ECO's slew margin, and the touch-up's port skew, clock hold and slew steps) |
| Run | release-7: `make signoff SIGNOFF_CORES=8` in a clean clone of 1183b64 with an empty build folder, 8 flow threads. The clone was brought to 0cfe9c8 during the base detailed route, before the ECO, and to 5f469ee during the ECO, before the touch-up; no stage that had run by then has another input at d54e796. Its first sign-off failed on one net's slew alone (326.3 ps at FF against 320 ps). `make signoff` then ran again at d54e796, which redid the touch-up on its own output and everything after it (runs/eco_touch_up.rst) |
| Verdict | SIGNOFF PASS, 28 groups pass, nothing pending; recorded in runs/signoff.csv. `signoff run --release` on the same database (its own --out): SIGNOFF PASS, 29 groups, the record among them |
| Own checks | reset, scan flush, clock check (0 of 9,570 tree pins over 60 ps at typical), IR estimate, Vt mix, floorplan and scan targets pass |
| Hand-off | views written from the release database, `handoff-check` passes |

Closed in this release: the own clock check, port skew, the last hold endpoint and pin
slew, each at its cause.

- Port skew. On release-5 one counter register ended 55.9 ps after the mean at SS (limit
  55.55 ps): its half of the tree carried the ECO's clock slew buffer on the root net and
  two of the tree builder's delay buffers. The touch-up now starts by measuring port skew
  as sign-off counts it and speeds clock cells in front of a late port register (one leaf
  buffer to SLVT took that register to 49.2 ps in sign-off).
- Hold. On release-6 one pass-through endpoint stayed at -0.5 ps at FF with every cell of
  its path at RVT. The touch-up ends with a clock step that speeds a clock cell seen only
  by the capturing register (+2.4 ps on that database).
- Pin slew. The ECO's full reroute left a 104-pin net at 322 to 341 ps against 320 ps on
  release-6 and at 326 ps on release-7, though the ECO now repairs slew with a 10% margin.
  The touch-up now reports pins over their slew limit (its figure equalled sign-off's to
  the picosecond) and brings such a net 2 ps under the limit with a faster driver and loads
  of lower input capacitance (33 swaps, no wire changed).
- Repeatability. The tree stage's mirroring, which flipped a few cells differently from
  run to run, moved to the start of global route. Release-7's placement equals release-5's
  and release-6's, and its global route database equals that of a separate run from
  release-5's placement; release-6 and release-7 then came out of detailed route with the
  same figures.
- The own clock check has passed since release-5 (ECO clock slew buffers).

Open: a single uninterrupted `make signoff` of the head was not run; release-7's touch-up
ran twice (the second pass added the slew swaps). The two control mutants that sign-off's
count keeps are killed only by `make bench-activity`, because sign-off refuses a bench
that reaches inside the design. Detailed routing and the stages after it were not run
twice from one database, so their repeatability rests on release-6 and release-7 giving
the same routed figures.

Release 1.1 (c9459e3, release-4) gave SIGNOFF PASS with the own clock check failing at
two pins (60.2 ps); release 1.0 (0a2a45c, release-3) gave SIGNOFF FAIL on slack alone
(runs/release_1_0.rst).

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | Units, memories and row formats, pipeline and forwarding, sizes and margins, floorplan, clocking, power grid and bumps, scan, model checking |
| doc/interface.rst | Ports, header, descriptor and verdict formats, tracking rules, where headers meet, ring protocol, register map, resets |
| doc/integration.rst | Hand-off views, placing the block, power, clocks and timing, test, caveats |
| doc/pass_through.rst | Pass-through bus for the packet buffer: bits, latency, budgets and load, register columns, pin table from the final database |
| doc/design_review.rst | Review findings with their failing case, fix and covering test or run |
| runs/ | Table of runs and a record of each run that decided something |

## Tools

The project needs the tools installed on the build machine and nothing else:
Verilator 5 (testbench), Icarus Verilog 13 (four-state reset check), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (flow), Rumur
(Murphi models, Debian package `rumur`), and `signoff`, the sign-off command that judges
every result. `signoff` is a tool that the project needs: its checks are not copied or
re-implemented here.

## Test command

```
make ci
```

This is what `.ci/run` calls on a clean checkout. It runs `signoff run
signoff/estoril_rrt.toml --only lock,design,bench,coverage,mutants`, the four-state reset
check, the hold buffer count's own test, the flow from RTL through global placement with its own checks (unconstrained
endpoints, constraints that match nothing, illegal macros, unconnected supplies), the
floorplan and scan target check, and `signoff run --early` on the placed database.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | All testbench runs on the RTL with Verilator |
| `make bench-activity` | The same runs with probes bound inside the RTL: lane RAM accesses against the taken records, and the ring node's access fields held while a request is open |
| `make model` | Both Murphi models and their fault variants (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | Flow stages, each saved under build/flow |
| `make eco` | The flow to GDS, then the timing ECO on the routed database (buffers for clock pins near the slew limit at typical, hold, setup and slew repair with a 10% margin, every signal net routed again) and the threshold touch-up: port skew, hold, setup, clock hold and slew steps (build/flow/.../eco), whose GDS is the block's |
| `make signoff` | `make eco`, the whole `signoff run` with `--record`, the sustained workload's power and drop with the maps of both workloads under build/ir_maps, the own checks below on the final database and the hand-off views; fails if any fails |
| `make signoff-record` | The whole `signoff run` with `--record`, which writes runs/signoff.csv |
| `make ir-runs`, `make ir-maps` | Sign-off's power and ir groups for both workloads, and the drop maps, table and hot spots drawn from its own voltage files (runs/ir/) |
| `make own-checks` | Four-state reset, scan flush through every chain, clock slew, skew, insertion, macro lead and each planned register group's arrival at every corner and mode, an early IR estimate from RTL activity, SLVT share, hold buffers by class (at most 1,500), floorplan and scan targets |
| `make check-clocks-fail`, `make check-clocks-gates-fail` | The clock check's own tests on a routed database (CLOCKS_ODB, CLOCKS_ARGS): a 5 ps slew limit, and shift mode with `scan_en` held at 1, which leaves the gated registers unclocked; it must fail both |
| `make hold-count`, `make hold-count-test` | Hold buffers by class in the final netlist (scripts/count_hold_buffers.py), and the count's own test on written netlists, two of which it must refuse (in CI) |
| `make handoff` | Hand-off views under build/handoff: GDS, abstract LEF, netlist, SPEF, a Liberty timing model per corner, SDC; `make handoff-check` checks them |
| `make reset-delays` | The delay from each reset pin's falling edge to the outputs that it forces low, per corner, on the final database with its SPEF (build/handoff/reset_delays/) |
| `make picture` | The layout picture of the final database, runs/layout_routed.png |

Make `build/` a link to a folder outside the checkout (for example under /var/cache)
before a long run. Each flow stage writes its database, and a later stage starts from it.
A stage is redone when the content of its inputs changes (scripts/content_dates.sh).

## Status

Closed: the specification, interface, integration notes, pass-through pin order and review
table; the Murphi models; the full-size RTL, frozen at 878f453 with ``SLOTS`` = 10 and
changed since only at f927b16 (the pass-through's sideband stages without reset, for a
failing test of the limits' testbench); the reference model and the self-checking
testbench with its activity checks; coverage and mutants (in CI); the constraints for both
modes, with the reset gating of the `clk_core` handshake outputs bounded; the flow to GDS
with scan stitching, the clock tree with its macro and column branches, repeaters, split
leaves and sized drivers, the power grid with bump sources, the timing ECO on the routed
database and its threshold touch-up (port skew, hold, setup, clock hold and slew steps); a
flow that repeats from run to run (release-11 repeated release-9's figures); the clock
arrival plan with hold repair by the kit's hold buffers; `make signoff` from a clean clone
with SIGNOFF PASS, the own checks and the hand-off check all passing (release-7,
release-11, release-12, release-13); hold at FF at release 1.3's target again (release-13);
the hand-off views and their check.

Open (runs/release_1_5.rst, runs/release_1_4.rst, runs/release_1_3.rst, runs/clock_plan.rst):

- The sustained workload's drop on VSS, 0.773% on release-13 against release-7's 0.7010%,
  beside the RAM clock pin buffer ``macro_clock_pin_6`` on the pin row, is over the release
  1.3 target (signoff/pending); VDD, 0.740%, meets its 0.774%. Moving the pin buffers two
  rows off that row cut both rails in a grid what-if analysis of release-9, but the moved
  cells changed the route of release-10, which then missed setup after the base detailed
  route (-7.6 ps) and the RAM clock lead (48.1 ps at FF) (runs/clock_plan.rst).
- The functional constraints leave the gating of ``ring_out_valid`` by ``rst_ring_n``
  unbounded, because its 2.5 ns output budget exceeds the one core period that a bound may
  give and the reset ports take no input delay. The implementation constraints time it
  against one ring period, and the integration notes give its delay (168.5 ps at SS).
- The RAM clock lead and the slowest setup paths follow the global route. A move of 14
  pin buffers by two rows (release-10) took the lead at FF from 55.5 to 48.1 ps and setup
  after the base detailed route from +19.1 to -7.6 ps; release-12's new placement gave
  53.2 ps, and release-13's touch-up 52.7 ps. Which layers and detours the macro branch's route took was not examined.
- The clock arrival plan's aims at FF, which release 1.3 gave as targets, are not reached
  on release-13 (signoff/pending): stage 1 lies at -18.8 ps (aim -32, bound by the port
  window at SS), the header input buffers at -11.1 ps (plan -25), and stage 3 at -0.3 ps
  (plan -20; release-11: -20.6). The hold buffer count that the plan serves, 1,453, meets
  its target of 1,500.
- Each ``pt_in`` bit still carries one HB4xp67 (576), and the header inputs 218. Delay
  cells as those ports' input buffers (``ESTORIL_PORT_DELAY_CELLS``, off) cut the count at
  global route to 961 in a trial, but were not routed (runs/clock_plan.rst, tree-K and
  tree-L).
- The column feeds hop from channel to channel counted from the tree root's place, which
  the tree builder chooses: a 39 um shift of the root gave the east feed four hops in one
  trial (tree-J).
- The ECO's repair does not foresee the slew that its full reroute gives a net of about
  100 loads; the touch-up mends it by threshold swaps. A fanout limit in the flow's
  constraints was not tried.
- Register skew at SS is 116.5 ps outside the planned groups on release-13 (112.6 ps before
  the touch-up's clock swaps); the tree itself was not rebalanced.

Not done: a hand-built clock trunk with spines along the RAM band, clock gates placed at
the centre of their registers, and a second clock gate where a gate's registers span the
RAM height (runs/clock_leaves.rst).
