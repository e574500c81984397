# Estoril-RRT

Estoril-RRT is the RDMA-read and atomic response tracker of an InfiniBand-to-Ethernet
gateway, one per 200 Gb/s port. It logs the reads and atomics that the proxy forwards for
256 queue pairs with ``SLOTS`` = 10 outstanding requests each, and matches the returning
response headers to them by PSN, retried and out-of-order responses included. It takes one
header a cycle at 900 MHz, keeps a two-entry duplicate cache of executed atomics per QP,
carries a 576-bit pass-through bus with a fixed latency of three cycles, and is configured
over a 16-bit register ring. It is one flat block in ASAP7 with 14 SRAM macros.

![Routed layout: RAMs in orange, flops dark blue, other cells light blue, clock buffers red](runs/layout_routed.png)

The design is **not signed off**. It has been routed to a GDS with no router violations,
setup met and hold missed by up to 15.7 ps at FF; the hold ECO and a complete sign-off run
that passes are still to come (see Status).

## Targets and results

Figures name the run in runs/README.rst and the commit that made them. Macro timing rests on
the kit's typical-only RAM and register-file models, so those slacks are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Header rate | at least 900 per us | 900.09 per us | function-3, 87a587f |
| Match latency | at most 7 cycles | 7 cycles | function-3, 87a587f |
| Core clock, slow corner (SS 0.63 V 100 C, 5% OCV) | setup slack >= 0 at 1.111 ns | +2.9 ps at placement, ideal clocks (estimate) | place-slots10, 2ba2bd2 |
| Core clock, routed | setup slack >= 0 | signoff, func: +34 ps at SS, +271 ps at FF | signoff-full-1, 4fe2f84 |
| Hold, routed | slack >= 0 | signoff: -12.8 ps at FF on 22 endpoints (flow: -15.7 ps) | signoff-full-1, 4fe2f84 |
| RAM clock lead at FF | at least 50 ps | 35.3 ps (lane 4) to 80.0 ps (cache) | route-2, 4fe2f84 |
| Hold buffers on RAM inputs | few | 0; worst macro-input hold +14.9 ps | route-2, 4fe2f84 |
| Clock-pin slew at typical | at most 60 ps | 143 ps, 128 pins over (placement parasitics) | cts-route-1, cb02b25 |
| Routing | no overflow, no violation | none at global route (M6 at 31.7%), 0 router violations | cts-route-1, cb02b25; route-2, 4fe2f84 |
| Size | planned 48,000 cells, corrected to 27,000 | 26,578 cells after synthesis, ``SLOTS`` = 10, 14 macros | synth-slots, 5730f68 |
| Outline | about 1.5:1 at 52% | core 258.66 x 161.73 um (1.599:1), 52.5% at floorplan | place-slots10, 2ba2bd2 |
| Vt mix | SLVT at most 28% of instances | 6.35% of 29,674 | place-slots10, 2ba2bd2 |
| Scan | full scan, 16 chains | 15 core chains of 448 or 449 flops, ring chain of 52, flush passes | place-slots10, 2ba2bd2 |
| Reset | no control output unknown after reset | passes (Icarus, four-state) | reset-x, 4a647f5 |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.7% of branches | function-3, 87a587f |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 | function-3, 87a587f |
| Static IR drop | at most 2.4% per rail at virus power | signoff: VSS 3.12% (fails, macro Liberty power counted twice), VDD passes; own check on the placed database: virus 1.44% VDD, 1.60% VSS, sustained 0.87%, 0.97% (estimate) | signoff-full-1, 4fe2f84; ir-placed, 60634ea |
| DRC and LVS | clean | DRC: 0 beyond a stock block's; LVS passes | signoff-full-1, 4fe2f84 |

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
RTL at ``SLOTS`` = 10; the reference model and the self-checking testbench; coverage and
mutants; the constraints for both modes; the flow through placement with its own target,
Vt, fit, scan flush and four-state reset checks; `signoff run --early` on the placed
database.

Open, each with its figure in signoff/pending: the first complete `signoff run` on the routed
GDS (signoff-full-1, 4fe2f84) gave FAIL. It passed the bench, coverage, mutants, gate-level
simulation, equivalence, placement, routing, power, DRC and LVS. It failed hold by 12.8 ps at FF, the
shift-mode reset constraint, the port skew at pass-through stage 1, slew on 62 to 69 pins,
buffers on 16 scan ports, IR drop on VSS (3.12%, with the kit's own macro Liberty power
counted on top of the specification's 2.0 mW per macro), the record row, and, before their
configuration was corrected, structure and crossings, which pass since eece813
(runs/signoff_first_run.rst). Also open:
the RAM clock lead at the lanes (35 ps against 50 ps at FF) and the clock skew of the gated
branches (132 ps at SS). RTL freeze has not been declared.
