# Estoril-RRT

Estoril-RRT is the RDMA-read and atomic response tracker of an InfiniBand-to-Ethernet
gateway, one per 200 Gb/s port. It logs the reads and atomics that the proxy forwards for
256 queue pairs with ``SLOTS`` = 10 outstanding requests each, and matches the returning
response headers to them by PSN, retried and out-of-order responses included. It takes one
header a cycle at 900 MHz, keeps a two-entry duplicate cache of executed atomics per QP,
carries a 576-bit pass-through bus with a fixed latency of three cycles, and is configured
over a 16-bit register ring. It is one flat block in ASAP7 with 14 SRAM macros.

![Routed layout: RAMs in orange, flops dark blue, other cells light blue, clock buffers red](runs/layout_routed.png)

The design is **not signed off**. The last complete sign-off run (signoff-full-4, on the
GDS of the timing ECO, flow files of 6c54af5) gave FAIL on stale pending rows only; against
the specification it meets setup (+8.6 ps at SS) and hold (+3.2 ps at FF) in both modes,
routing, DRC, LVS and IR drop, and it leaves three small items open: the clock-pin slew at
one register (60.4 ps against 60 ps), the port skew at one gated register (62.5 ps against
55.6 ps) and the slew at two pins (0.418 ns against 0.32 ns). Each is a row in
signoff/pending (see Status).

## Targets and results

Figures name the run in runs/README.rst and the commit that made them. Macro timing rests on
the kit's typical-only RAM and register-file models, so those slacks are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Header rate | at least 900 per us | 900.09 per us | signoff-full-4, 6c54af5 |
| Match latency | at most 7 cycles | 7 cycles | signoff-full-4, 6c54af5 |
| Setup, func, SS 0.63 V 100 C, 5% OCV | slack >= 0 at 1.111 ns | +8.6 ps; +231.4 ps at FF; before the ECO -33.5 ps | signoff-full-4, 6c54af5; signoff-base-4, d5e7e2b |
| Hold, both modes | slack >= 0 | +3.2 ps at FF, +4.7 ps at SS; before the ECO -25.0 ps at FF on 274 endpoints | signoff-full-4, 6c54af5; signoff-base-4, d5e7e2b |
| Shift mode | setup, hold, recovery, removal >= 0 | setup +278.6 ps; hold, recovery and removal met | signoff-full-4, 6c54af5 |
| RAM clock lead at FF | at least 50 ps | 75.3 ps (lane 0) to 115.9 ps (flow, routed); no hold buffer on a RAM input, worst macro-input hold +43.8 ps | eco-2, 6c54af5 |
| Clock-pin slew at typical | at most 60 ps | 60.4 ps, 1 of 6,786 register pins over; buffer and gate pins up to 148.5 ps (own check) | signoff-full-4, 6c54af5; own-checks-2, 37f07f2 |
| Port skew | within 5% of the period | 62.5 ps at 1 of 1,834 port registers (limit 55.6 ps) | signoff-full-4, 6c54af5 |
| Routing | no overflow, no violation | 0 router violations, 477,950 um of wire | signoff-full-4, 6c54af5 |
| DRC and LVS | clean | DRC 0 beyond a stock block's, LVS passes | signoff-full-4, 6c54af5 |
| Static IR drop | at most 2.4% per rail at virus power | sign-off: VDD 1.62%, VSS 1.69% at 54.5 mW (28.0 mW macros); own check (RTL activity, estimate): virus 1.12% and 1.28%, sustained 1.04% and 1.22%, maps in runs/ir/ | signoff-full-4, 6c54af5; own-checks-2, 37f07f2 |
| Size | planned 48,000 cells, corrected to 27,000 | 26,578 cells after synthesis (sign-off counts 26,564), ``SLOTS`` = 10, 14 macros; 37,653 placed | synth-slots, 5730f68; signoff-full-4 |
| Outline | about 1.5:1 at 52% | core 258.66 x 161.73 um (1.599:1), 52.5% at floorplan, 54.8% routed | place-slots10, 2ba2bd2; signoff-full-4 |
| Vt mix | SLVT at most 28% of instances | 5.50% of 37,653 | own-checks-2, 37f07f2 |
| Scan | full scan, 16 chains | 15 core chains of 448 or 449 flops, ring chain of 52; flush passes on the routed database | own-checks-2, 37f07f2 |
| Reset | no control output unknown after reset | passes (Icarus, four-state) | own-checks-2, 37f07f2 |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.7% of branches | signoff-full-4, 6c54af5 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 | signoff-full-4, 6c54af5 |

RTL freeze: the RTL is frozen at commit 878f453 with ``SLOTS`` = 10 and 26,578 synthesized
cells; core 258.66 x 161.73 um (41,833 um2) and die 262.98 x 166.05 um (43,668 um2) at
52.5% starting utilization; a 5 x 3 bump array on a 50 um grid (8 VDD, 7 VSS). Details
are in the specification (Floorplan, RTL freeze). Coverage and mutants run in CI.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | Units, memories and row formats, pipeline and forwarding, sizes and margins, floorplan, clocking, power grid and bumps, scan, model checking |
| doc/interface.rst | Ports, header, descriptor and verdict formats, tracking rules, where headers meet, ring protocol, register map, resets |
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
| `make model` | Both Murphi models and their fault variants (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | Flow stages, each saved under build/flow |
| `make eco` | The flow to GDS, then the timing ECO on the routed database (build/flow/.../eco), whose GDS is the block's |
| `make signoff` | `make eco`, the whole `signoff run` and the own checks below on the final database; fails if any fails |
| `make signoff-record` | The whole `signoff run` with `--record`, which writes runs/signoff.csv |
| `make own-checks` | Four-state reset, scan flush through every chain, clock slew, skew, insertion and macro lead at every corner and mode, IR drop per rail for the virus and sustained workloads, SLVT share, floorplan and scan targets |
| `make picture` | The layout picture of the final database, runs/layout_routed.png |

Make `build/` a link to a folder outside the checkout (for example under /var/cache)
before a long run. Each flow stage writes its database, and a later stage starts from it.
A stage is redone when the content of its inputs changes (scripts/content_dates.sh).

## Status

Closed: the specification, interface and review table; the Murphi models; the full-size
RTL, frozen at 878f453 with ``SLOTS`` = 10; the reference model and the self-checking
testbench; coverage and mutants (in CI); the constraints for both modes; the flow to GDS
with scan stitching, the clock tree with its macro and column branches, the power grid with
bump sources, and the timing ECO on the routed database; a complete `signoff run --record`
(signoff-full-4, runs/signoff.csv) that meets setup, hold, routing, DRC, LVS and IR; the own
checks on the final database (own-checks-2), of which the four-state reset, scan flush,
IR, Vt mix and floorplan and scan targets pass. Review findings 10 to 13 have their runs and pass
(doc/design_review.rst).

Open, each with its figure in signoff/pending (signoff-full-4, flow files of 6c54af5):

- Clock-pin slew 60.4 ps against 60 ps at typical at one register,
  ``gen_lane[3].u_lane.payload[44]``.
- Port skew 62.5 ps against 55.6 ps at one port register behind a moved clock gate,
  ``u_regs.g_counter[7].snapshot[5]``.
- Slew over 0.32 ns at SS on two pins (0.418 ns and, at the ECO's own buffer, 0.413 ns).
- Own clock check on the final database: 38 tree pins over 60 ps of slew at typical
  (27 buffer inputs, 9 clock gate inputs, one buffer output, one register), worst 148.5 ps
  at a clock gate; macro clock pins are within it. The repair that
  met the limit doubled the skew and was not adopted (runs/second_and_third_passes.rst).

Not done: `make signoff` from a clean checkout (the recorded run was made on the databases
built stage by stage in the session, with the committed scripts); the hand-off views other than the GDS (LEF, Liberty, netlist, SPEF
and SDC targets).
