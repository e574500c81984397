# Estoril-RRT

Estoril-RRT is the RDMA-read and atomic response tracker of an InfiniBand-to-Ethernet
gateway, one per 200 Gb/s port. It logs the reads and atomics that the proxy forwards for
256 queue pairs with ``SLOTS`` = 10 outstanding requests each, and matches the returning
response headers to them by PSN, retried and out-of-order responses included. It takes one
header a cycle at 900 MHz, keeps a two-entry duplicate cache of executed atomics per QP,
carries a 576-bit pass-through bus with a fixed latency of three cycles, and is configured
over a 16-bit register ring. It is one flat block in ASAP7 with 14 SRAM macros.

![Routed layout of release-4 after its ECO and touch-up: RAMs in orange, flops dark blue, other cells light blue, clock buffers red](runs/layout_routed.png)

The design is **not signed off**. Release 1.1 is release-4 (flow of c9459e3): `make signoff`
in a clean clone with an empty build folder gave **SIGNOFF PASS** with 28 groups passing and
nothing pending, recorded in runs/signoff.csv. Its own clock check, which holds every tree
pin to the 60 ps that sign-off applies to register pins, found two clock gate inputs at
60.2 ps, so `make signoff` ended with FAIL. The clone was brought forward before its ECO ran
(runs/eco_touch_up.rst). The flow at the head adds buffers for such pins before the ECO's
reroute. Its clean run (release-5) passed slack and the own clock check (0 of 9,574 tree
pins over, worst 57.4 ps), and failed sign-off only on port skew, by 0.4 ps at one
register.

## Targets and results

Figures come from the release run (release-4, c9459e3) unless the row names another run (runs/README.rst).
Macro timing and power rest on the kit's typical-only RAM and register-file models, so
those figures are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Header rate | at least 900 per us | 900.09 per us | release-4, c9459e3 |
| Match latency | at most 7 cycles | 7 cycles | release-4, c9459e3 |
| Setup, func, SS 0.63 V 100 C, 5% OCV | slack >= 0 at 1.111 ns | +9.9 ps (``pt_in[343]`` into pass-through stage 1); +236.1 ps at FF; +5.6 ps after routing, before the ECO (flow) | release-4, c9459e3 |
| Hold, both modes | slack >= 0 | +4.6 ps at FF (``s_req_tdata[105]`` into the request buffer), +8.2 ps at SS, +13.2 ps at typical | release-4, c9459e3 |
| Shift mode | setup, hold, recovery, removal >= 0 | setup +273.7 ps at SS; hold as in func | release-4, c9459e3 |
| RAM clock lead at FF | at least 50 ps | 68.9 ps (own check), 58.8 ps (flow, after the ECO); worst macro-input hold +19.1 ps | release-4, c9459e3 |
| Clock-pin slew at typical | at most 60 ps | 49.5 ps at the register pins, 0 of 6,786 over (sign-off); own check of all 9,570 tree pins: 2 over, 60.2 ps at the count and snapshot gate inputs of counter 0; 64.5 ps at SS | release-4, c9459e3 |
| Skew and insertion | reported per corner | register skew 98.2 ps at SS, 62.6 ps at FF, 72.2 ps at typical; mean insertion 363.9, 220.5 and 272.8 ps (release-3: skew 89.2, 67.9 and 74.4 ps) | release-4, c9459e3 |
| Port skew | within 5% of the period | 41.8 ps at SS (limit 55.6 ps), 0 of 1,834 port registers over; release-5 (07c2e95): 55.9 ps, 1 over | release-4, c9459e3 |
| Pin slew and load | 0.32 ns, 23 fF | worst 0.307 ns at SS, worst load 17.0 fF at FF, 0 pins over | release-4, c9459e3 |
| Routing | no overflow, no violation | 0 router violations, 0 opens and shorts, 480,650 um of wire | release-4, c9459e3 |
| DRC and LVS | clean | DRC 0 beyond a stock block's, LVS passes | release-4, c9459e3 |
| Static IR drop | at most 2.4% per rail at virus power | virus: VDD 0.87%, VSS 0.89% at 55.3 mW (28.0 mW macros); sustained: VDD 0.77%, VSS 0.70% at 47.9 mW; maps of release-3 in runs/ir/ | release-4, c9459e3 |
| Outline | die at most 43,668 um2 at RTL freeze | 262.98 x 166.05 um (43,667.8 um2), core 258.66 x 161.73 um, 54.8% utilization routed | release-4, c9459e3 |
| Size | at most 54,000 cells | 26,564 cells after synthesis (sign-off counts 25,224 without buffers and ties), ``SLOTS`` = 10, 14 macros; 37,410 placed | release-4, c9459e3 |
| Vt mix | SLVT at most 28% of instances | 5.80% SLVT, 1 RVT (the touch-up), the rest LVT | release-4, c9459e3 |
| Scan | full scan, 16 chains | 15 core chains of 448 or 449 flops, ring chain of 52; flush passes on the final database | release-4, c9459e3 |
| Reset | no control output unknown after reset | passes (Icarus, four-state) | release-4, c9459e3 |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.7% of branches | release-4, c9459e3 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20; both control survivors are killed by `make bench-activity`, which sign-off does not count | release-4, c9459e3 |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode | written by `make handoff`, `handoff-check` passes, pass-through pin table matches | release-4, c9459e3 |

RTL freeze: the RTL is frozen at commit 878f453 with ``SLOTS`` = 10; die 262.98 x 166.05
um at 52.5% starting utilization; a 5 x 3 bump array on a 50 um grid (8 VDD, 7 VSS).
Details are in the specification (Floorplan, RTL freeze).

## Release 1.1

| Item | Value |
|---|---|
| Flow | c9459e3 (the threshold touch-up, 8f4d4ab, and the emptied pending list) |
| Run | release-4: `make signoff SIGNOFF_CORES=8` in a clean clone with an empty build folder, 8 flow threads; the clone was made at bb823c5 and brought to 8f4d4ab after the base detailed route and to c9459e3 during the ECO, and no stage that had run by then has another input at c9459e3 (runs/eco_touch_up.rst) |
| Verdict | SIGNOFF PASS, 28 groups pass, nothing pending; recorded in runs/signoff.csv |
| Own checks | reset, scan flush, IR estimate, Vt mix, floorplan and scan targets pass; the clock check fails at 2 of 9,570 tree pins (60.2 ps at typical, limit 60 ps) |
| Hand-off | views written from the release database, `handoff-check` passes |

Closed in this release: slack. The ECO's full reroute had taken up to 8.3 ps of hold and
7.0 ps of setup back on release-3. A threshold touch-up after it now slows cells on short
paths (to LVT, then RVT) and speeds cells on long paths (to SLVT), each swap kept only if
the other check keeps 2 ps, with the port budgets read again from the routed tree. The
flavours share one layout, so no cell moves and no wire changes. On release-3's ECO
database it took hold from -3.3 to +1.5 ps and setup from -2.4 to +4.2 ps, confirmed by a
whole sign-off run; on release-4 one swap took hold from +0.9 to +4.8 ps. A second repair
with buffers, which routes only their nets, did not converge in the detailed router.

Open: the own clock check at two clock gate inputs of counter 0, 60.2 ps at typical on the
wire from a BUFx24 repeater 30 um away (59.2 ps at the worst tree pin on release-3). The
flow at the head (07c2e95) lists such pins on the routed database at typical and gives
them a buffer before the ECO's reroute. Its clean run, release-5, passed the own clock
check (worst tree pin 57.4 ps) but missed sign-off's port skew by 0.4 ps at one register
(55.9 ps against 55.6 ps at SS). The touch-up now starts with a port skew step, which
swaps clock cells in front of a late or early port register to a faster or slower flavour;
on release-5's database one leaf buffer took that register to 49.2 ps in sign-off, and the
pending list is empty again (runs/eco_touch_up.rst). The base flow is not
repeatable from run to run on this machine (the tree stage's detailed placement mirrored
12,765, 12,767 and 12,769 cells in the last three runs), so each clean run draws its own
tree and routes. The two control mutants that sign-off's count keeps are killed only by
`make bench-activity`, because sign-off refuses a bench that reaches inside the design.

Release 1.0 (0a2a45c, release-3) gave SIGNOFF FAIL on slack alone, by 2.4 ps of setup and
3.3 ps of hold (runs/release_1_0.rst).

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
check, the flow from RTL through global placement with its own checks (unconstrained
endpoints, constraints that match nothing, illegal macros, unconnected supplies), the
floorplan and scan target check, and `signoff run --early` on the placed database.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | All testbench runs on the RTL with Verilator |
| `make bench-activity` | The same runs with probes bound inside the RTL: lane RAM accesses against the taken records, and the ring node's access fields held while a request is open |
| `make model` | Both Murphi models and their fault variants (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | Flow stages, each saved under build/flow |
| `make eco` | The flow to GDS, then the timing ECO on the routed database (buffers for clock pins near the slew limit at typical, hold, setup and slew repair, every signal net routed again) and the threshold touch-up (build/flow/.../eco), whose GDS is the block's |
| `make signoff` | `make eco`, the whole `signoff run` with `--record`, the sustained workload's power and drop with the maps of both workloads under build/ir_maps, the own checks below on the final database and the hand-off views; fails if any fails |
| `make signoff-record` | The whole `signoff run` with `--record`, which writes runs/signoff.csv |
| `make ir-runs`, `make ir-maps` | Sign-off's power and ir groups for both workloads, and the drop maps, table and hot spots drawn from its own voltage files (runs/ir/) |
| `make own-checks` | Four-state reset, scan flush through every chain, clock slew, skew, insertion and macro lead at every corner and mode, an early IR estimate from RTL activity, SLVT share, floorplan and scan targets |
| `make handoff` | Hand-off views under build/handoff: GDS, abstract LEF, netlist, SPEF, a Liberty timing model per corner, SDC; `make handoff-check` checks them |
| `make picture` | The layout picture of the final database, runs/layout_routed.png |

Make `build/` a link to a folder outside the checkout (for example under /var/cache)
before a long run. Each flow stage writes its database, and a later stage starts from it.
A stage is redone when the content of its inputs changes (scripts/content_dates.sh).

## Status

Closed: the specification, interface, integration notes, pass-through pin order and review
table; the Murphi models; the full-size RTL, frozen at 878f453 with ``SLOTS`` = 10; the
reference model and the self-checking testbench with its activity checks; coverage and
mutants (in CI); the constraints for both modes; the flow to GDS with scan stitching, the
clock tree with its macro and column branches, repeaters, split leaves and sized drivers,
the power grid with bump sources, the timing ECO on the routed database and its threshold
touch-up; `make signoff` from a clean checkout with SIGNOFF PASS (release-4); the own
checks other than the clock check; the hand-off views and their check.

Open (runs/eco_touch_up.rst):

- The own clock check on release-4: two clock gate inputs at 60.2 ps at typical (limit
  60 ps), ``u_regs.g_counter[0].u_count_gate`` and ``u_snapshot_gate``, on the wire from
  ``clock_repeater_1_1``.
- Port skew on release-5, the clean run of the head's flow: 55.9 ps at SS against 55.6 ps
  at ``u_regs.g_counter[6].high[11]``, the register that was latest on release-3 and
  release-4 as well (44.8 and 41.8 ps there). Release-5 has another tree, since the base
  flow is not repeatable, and its ECO put a buffer on the root net in front of
  ``clkbuf_1_0_0_clk_core``. Which of the two made the register later was not traced.

Not done: a guard that keeps the ECO's clock buffers off the paths to port registers, a
repeatable base flow, a hand-built clock trunk with spines along the RAM band, clock gates
placed at the centre of their registers, and a second clock gate where a gate's registers
span the RAM height (runs/clock_leaves.rst). `signoff run --release` was not run, since
release-4's own clock check fails.
