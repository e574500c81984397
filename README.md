# Estoril-RRT

Estoril-RRT is the RDMA-read and atomic response tracker of an InfiniBand-to-Ethernet
gateway, one per 200 Gb/s port. It logs the reads and atomics that the proxy forwards for
256 queue pairs with ``SLOTS`` = 10 outstanding requests each, and matches the returning
response headers to them by PSN, retried and out-of-order responses included. It takes one
header a cycle at 900 MHz, keeps a two-entry duplicate cache of executed atomics per QP,
carries a 576-bit pass-through bus with a fixed latency of three cycles, and is configured
over a 16-bit register ring. It is one flat block in ASAP7 with 14 SRAM macros.

![Routed layout: RAMs in orange, flops dark blue, other cells light blue, clock buffers red](runs/layout_routed.png)

The design is **not signed off**. `make signoff` ran from a clean checkout of 6860166
(release-1), reached GDS and ran every check in both modes. The slew repair stage of
1e1d92d was then pulled into the same folder, and `make eco` redid only that stage and the
final report and GDS (release-2, runs/release_pass.rst). The recorded sign-off run on
release-2 gave SIGNOFF OPEN, with 27 groups passing and clocks open on its row. It meets setup (+4.2 ps at SS) and hold (+2.8 ps at FF)
in both modes, pin slew and load, port skew, routing, DRC, LVS and IR drop. Two items are
open, each a row in signoff/pending: the clock-pin slew at 24 lane registers (70.0 ps
against 60 ps) and, in the own clock check, 26 tree pins over 60 ps.

## Targets and results

Figures name the run in runs/README.rst and the commit that made them. Macro timing rests on
the kit's typical-only RAM and register-file models, so those slacks are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Header rate | at least 900 per us | 900.09 per us | release-2, 1e1d92d |
| Match latency | at most 7 cycles | 7 cycles | release-2, 1e1d92d |
| Setup, func, SS 0.63 V 100 C, 5% OCV | slack >= 0 at 1.111 ns | +4.2 ps; +244.4 ps at FF; before the ECO -24.1 ps (flow) | release-2, 1e1d92d |
| Hold, both modes | slack >= 0 | +2.8 ps at FF, +8.6 ps at SS; before the ECO -9.5 ps at FF (flow) | release-2, 1e1d92d |
| Shift mode | setup, hold, recovery, removal >= 0 | setup +278 ps, removal +7.9 ps; hold and recovery met | release-2, 1e1d92d |
| RAM clock lead at FF | at least 50 ps | 61.8 ps (own check), 51.6 ps (flow, routed); no hold buffer on a RAM input, worst macro-input hold +27.5 ps | release-2, 1e1d92d |
| Clock-pin slew at typical | at most 60 ps | 70.0 ps, 24 of 6,786 register pins over; 26 tree pins over in the own check, worst 80.2 ps | release-2, 1e1d92d |
| Port skew | within 5% of the period | 32.6 ps at SS (limit 55.6 ps), 0 of 1,834 port registers over | release-2, 1e1d92d |
| Pin slew and load | 0.32 ns, 23 fF | worst 0.287 ns at SS, load met; 44 pins over on one net before the slew repair stage (release-1) | release-2, 1e1d92d |
| Routing | no overflow, no violation | 0 router violations, 478,933 um of wire | release-2, 1e1d92d |
| DRC and LVS | clean | DRC 0 beyond a stock block's, LVS passes | release-2, 1e1d92d |
| Static IR drop | at most 2.4% per rail at virus power | sign-off: VDD 1.59%, VSS 1.62% at 54.7 mW (28.0 mW macros); own check (RTL activity, estimate): virus 1.13% and 1.24%, sustained 1.05% and 1.21%, maps in runs/ir/ | release-2, 1e1d92d |
| Size | planned 48,000 cells, corrected to 27,000 | 26,578 cells after synthesis (sign-off counts 25,224 without buffers and ties), ``SLOTS`` = 10, 14 macros; 36,845 placed | synth-slots, 5730f68; release-2 |
| Outline | about 1.5:1 at 52% | core 258.66 x 161.73 um (1.599:1), 52.5% at floorplan, 55% routed | place-slots10, 2ba2bd2; release-2 |
| Vt mix | SLVT at most 28% of instances | 5.63% of 36,845 | release-2, 1e1d92d |
| Scan | full scan, 16 chains | 15 core chains of 448 or 449 flops, ring chain of 52; flush passes on the routed database | release-2, 1e1d92d |
| Reset | no control output unknown after reset | passes (Icarus, four-state) | release-2, 1e1d92d |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.7% of branches | release-2, 1e1d92d |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 | release-2, 1e1d92d |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written by `make handoff`, `handoff-check` passes | release-1, 6860166; release-2, 1e1d92d |

RTL freeze: the RTL is frozen at commit 878f453 with ``SLOTS`` = 10 and 26,578 synthesized
cells; core 258.66 x 161.73 um (41,833 um2) and die 262.98 x 166.05 um (43,668 um2) at
52.5% starting utilization; a 5 x 3 bump array on a 50 um grid (8 VDD, 7 VSS). Details
are in the specification (Floorplan, RTL freeze). Coverage and mutants run in CI.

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
| `make signoff` | `make eco`, the whole `signoff run`, the own checks below on the final database and the hand-off views; fails if any fails |
| `make signoff-record` | The whole `signoff run` with `--record`, which writes runs/signoff.csv |
| `make own-checks` | Four-state reset, scan flush through every chain, clock slew, skew, insertion and macro lead at every corner and mode, IR drop per rail for the virus and sustained workloads, SLVT share, floorplan and scan targets |
| `make handoff` | Hand-off views under build/handoff: GDS, abstract LEF, netlist, SPEF, a Liberty timing model per corner, SDC; `make handoff-check` checks them |
| `make picture` | The layout picture of the final database, runs/layout_routed.png |

Make `build/` a link to a folder outside the checkout (for example under /var/cache)
before a long run. Each flow stage writes its database, and a later stage starts from it.
A stage is redone when the content of its inputs changes (scripts/content_dates.sh).

## Status

Closed: the specification, interface, integration notes and review table; the Murphi
models; the full-size RTL, frozen at 878f453 with ``SLOTS`` = 10; the reference model and
the self-checking testbench; coverage and mutants (in CI); the constraints for both modes;
the flow to GDS with scan stitching, the clock tree with its macro and column branches and
repeaters on its long wires, the power grid with bump sources, the timing ECO on the routed
database and its slew repair after routing; `make signoff` from a clean checkout
(release-1, 6860166, two hours and 17 minutes); the recorded sign-off run on release-2
(runs/signoff.csv), which meets setup, hold, pin slew and load, port skew, routing, DRC,
LVS and IR; the own checks, of which the four-state reset, scan flush, IR, Vt mix and
floorplan and scan targets pass; the hand-off views and their check. Review findings 10
to 13 have their runs and pass (doc/design_review.rst).

Open, each with its figure in signoff/pending (release-2, 1e1d92d):

- Clock-pin slew 70.0 ps against 60 ps at typical at 24 register pins, the lane payload
  registers of lanes 9, 1 and 3. The worst leaf net carries 16 registers over 98 um.
- Own clock check: 26 tree pins over 60 ps at typical (the 24 register pins, the east
  column's north trunk input at 80.2 ps and one lane clock gate input at 63.0 ps). Before the
  repeated tree it was 57 pins, worst 142.2 ps (clean-1).

The target check of 6860166 failed on release-1's chain 0, which reaches its port through
two buffers. The check of 496ff5a follows any number of buffers and passes on release-1
and release-2. The hand-off views were written again from release-2, and `handoff-check` passes.
