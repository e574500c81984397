# Estoril-RRT

Estoril-RRT is the RDMA-read and atomic response tracker of an InfiniBand-to-Ethernet
gateway, one per 200 Gb/s port. It logs the reads and atomics that the proxy forwards for
256 queue pairs with ``SLOTS`` = 10 outstanding requests each, and matches the returning
response headers to them by PSN, retried and out-of-order responses included. It takes one
header a cycle at 900 MHz, keeps a two-entry duplicate cache of executed atomics per QP,
carries a 576-bit pass-through bus with a fixed latency of three cycles, and is configured
over a 16-bit register ring. It is one flat block in ASAP7 with 14 SRAM macros.

![Routed layout of release-3 before its ECO, which added 1,089 buffers and resizings: RAMs in orange, flops dark blue, other cells light blue, clock buffers red](runs/layout_routed.png)

The design is **not signed off**. Release 1.0 is commit 0a2a45c: `make signoff` ran from a
clean checkout of it with an empty build folder (release-3, 147 minutes) and gave SIGNOFF
FAIL with 27 groups passing. The one failing group is slack, by 2.4 ps of setup at one
endpoint and 3.3 ps of hold at FF at 42, each a row in signoff/pending with its cause. The
clock tree now meets the clock slew limit at every pin, and the new power grid halves the
IR drop. The own checks and the hand-off check pass.

## Targets and results

Figures come from the release run (release-3, 0a2a45c) unless the row names another run (runs/README.rst).
Macro timing and power rest on the kit's typical-only RAM and register-file models, so
those figures are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Header rate | at least 900 per us | 900.09 per us | release-3, 0a2a45c |
| Match latency | at most 7 cycles | 7 cycles | release-3, 0a2a45c |
| Setup, func, SS 0.63 V 100 C, 5% OCV | slack >= 0 at 1.111 ns | -2.4 ps at one endpoint (P3 row compare to P4 choice); +226.5 ps at FF; +4.6 ps after routing, before the ECO (flow) | release-3, 0a2a45c |
| Hold, both modes | slack >= 0 | -3.3 ps at FF at 42 endpoints (worst pass-through stage 2 to stage 3, then request-buffer inputs at -1.5 ps); +16.1 ps at SS, +7.6 ps at typical | release-3, 0a2a45c |
| Shift mode | setup, hold, recovery, removal >= 0 | setup +273 ps, removal +10.4 ps, recovery met; hold as in func | release-3, 0a2a45c |
| RAM clock lead at FF | at least 50 ps | 73.3 ps (own check), 63.3 ps (flow, after the ECO); no hold buffer on a RAM input, worst macro-input hold +20.5 ps | release-3, 0a2a45c |
| Clock-pin slew at typical | at most 60 ps | 46.5 ps at the register pins, 0 of 6,786 over (sign-off); 0 of 9,570 tree pins over in the own check, worst 59.2 ps; 64.5 ps at SS | release-3, 0a2a45c |
| Skew and insertion | reported per corner | register skew 89.2 ps at SS, 67.9 ps at FF, 74.4 ps at typical; mean insertion 368.7, 225.1 and 277.4 ps (release-2: skew 120.2, 77.7 and 93.0 ps) | release-3, 0a2a45c |
| Port skew | within 5% of the period | 44.8 ps at SS (limit 55.6 ps), 0 of 1,834 port registers over | release-3, 0a2a45c |
| Pin slew and load | 0.32 ns, 23 fF | worst 0.296 ns at SS, worst load 15.3 fF, 0 pins over | release-3, 0a2a45c |
| Routing | no overflow, no violation | 0 router violations, 0 opens and shorts, 482,060 um of wire | release-3, 0a2a45c |
| DRC and LVS | clean | DRC 0 beyond a stock block's, LVS passes | release-3, 0a2a45c |
| Static IR drop | at most 2.4% per rail at virus power | virus: VDD 0.92%, VSS 0.90% at 55.3 mW (28.0 mW macros); sustained: VDD 0.77%, VSS 0.70% at 47.9 mW; release-2 read 1.59% and 1.62% at 54.7 mW; maps in runs/ir/ | release-3, 0a2a45c |
| Outline | die at most 43,668 um2 at RTL freeze | 262.98 x 166.05 um (43,667.8 um2), core 258.66 x 161.73 um, 54.8% utilization routed | release-3, 0a2a45c |
| Size | at most 54,000 cells | 26,564 cells after synthesis (sign-off counts 25,224 without buffers and ties), ``SLOTS`` = 10, 14 macros; 37,390 placed | release-3, 0a2a45c |
| Vt mix | SLVT at most 28% of instances | 5.85% of instances | release-3, 0a2a45c |
| Scan | full scan, 16 chains | 15 core chains of 448 or 449 flops, ring chain of 52; flush passes on the final database | release-3, 0a2a45c |
| Reset | no control output unknown after reset | passes (Icarus, four-state) | release-3, 0a2a45c |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.7% of branches | release-3, 0a2a45c |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20; both control survivors are killed by `make bench-activity`, which sign-off does not count | release-3, 0a2a45c |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode | written by `make handoff`, `handoff-check` passes, pass-through pin table matches | release-3, 0a2a45c |

RTL freeze: the RTL is frozen at commit 878f453 with ``SLOTS`` = 10; die 262.98 x 166.05
um at 52.5% starting utilization; a 5 x 3 bump array on a 50 um grid (8 VDD, 7 VSS).
Details are in the specification (Floorplan, RTL freeze).

## Release 1.0

| Item | Value |
|---|---|
| Commit | 0a2a45c |
| Run | release-3: `make signoff SIGNOFF_CORES=8` in a clean clone with an empty build folder, 8 flow threads, 147 minutes (runs/release_1_0.rst) |
| Verdict | SIGNOFF FAIL, 27 groups pass, slack fails; recorded in runs/signoff.csv |
| Own checks | reset, scan flush, clock tree, IR estimate, Vt mix, floorplan and scan targets pass |
| Hand-off | views written from the release database, `handoff-check` passes |

Closed in this release: the clock slew at every register and tree pin (leaves split,
weak tree drivers upsized, column feeds repeated), the IR hot spots (M8 and M9 every 6 um,
M5 pairs over the pass-through columns and between the register files), setup after
routing (+4.6 ps before the ECO, against -24.1 ps on release-1), the pass-through pin
order document and its check, the sustained workload's sign-off configuration and the drop
maps drawn from sign-off's own files.

Open: setup by 2.4 ps at one endpoint and hold by up to 3.3 ps at FF at 42 endpoints
(pass-through, request-buffer inputs and one scan input), after the ECO's own reroute took 7.0 ps of setup and 8.3 ps of hold from what
its repair left. An ECO with margins of 15 and 12 ps (5de0eab), run in release-3's folder,
stopped its hold repair at +4.2 ps with 3,255 buffers, and its incremental global route had
not ended after 50 minutes, so that run was stopped and the margins were set back
(bcbf503). The flow inputs of bcbf503 differ from 0a2a45c's only in a comment and the
ECO's dependency on flow/flow.mk. bcbf503 was not built from a clean checkout, but its
ECO, redone in release-3's folder, gave release-3's ECO timing report line for line. Two control mutants survive sign-off's count, and only
`make bench-activity` kills them, because sign-off refuses a bench that reaches inside the
design.

`make ci` at 0a2a45c fails at `bench-activity` in an empty build folder, because Verilator
did not create the folder. 6978c97 fixes that in tb/bench.mk alone, and CI passes on the
later commits.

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
| `make eco` | The flow to GDS, then the timing ECO on the routed database (build/flow/.../eco), whose GDS is the block's |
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
the power grid with bump sources, the timing ECO on the routed database and its slew
stage; `make signoff` from a clean checkout (release-3); the sign-off groups other than
slack; the own checks; the hand-off views and their check.

Open, each with its figure and cause in signoff/pending (release-3, 0a2a45c):

- Setup -2.4 ps at SS at one endpoint, ``u_context.same_row_1_p3`` to
  ``u_sequencer.p4_chosen[8]``, 19 cells, the path that was worst after routing on
  release-1 too.
- Hold at FF at 42 endpoints in both modes, worst -3.3 ps from pass-through stage 2 (the
  middle column, on the main tree) to stage 3 (the east column, on its own branch). Among
  the others, ``s_req_tdata`` inputs into the request buffer miss by up to 1.5 ps and
  ``scan_in[5]`` by 0.9 ps.

Not done: a hand-built clock trunk with spines along the RAM band, clock gates placed at
the centre of their registers, and a second clock gate where a gate's registers span the
RAM height (runs/clock_leaves.rst).
