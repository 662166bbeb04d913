# Ironwork-ECT

Ironwork-ECT is the link ECC translator of one DRAM channel on a memory-expansion chiplet. On reads it takes a 576-bit line of two RS(36,32) codewords from the memory controller, corrects one symbol per codeword, and hands the die-to-die adapter 512 data bits with host SEC-DED check bits, a link CRC-16, a poison bit and the tag. On writes it checks the host code and the CRC of the adapter's line and encodes both codewords. It is one flat ASAP7 block, `ect`, clocked at 1.1 GHz, with nine 128x64 buffer macros and a 256x32 event-log macro.

![Routed layout, run route-01](runs/pictures/route-01.png)

The block is **not signed off**. Run route-01 is its first routed layout: global routing without overflow, detailed routing with no violations, GDS streamed. It was routed without setup repair at global route, for lack of session time, so setup misses by 249.7 ps at the slow corner. The whole sign-off run on it (run signoff-01) passes equivalence, gate-level simulation, crossings, placement, macros, grid, routing, power, IR drop, DRC and LVS, and leaves slack, electrical, clock-pin slew and the func budgets of the scan ports open. Structure passed in a later run of that check alone, once the register port inputs that the specification leaves unread were listed. [signoff/pending](signoff/pending) lists every open item with its figure.

## Targets and results

The bench, coverage and mutant figures come from run signoff-01 on the RTL frozen at commit 9a17b81. Every other figure names its run, and [runs/index.rst](runs/index.rst) gives each run's commit.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Read throughput per decoder | at least 35.2 GB/s | 70.41 GB/s, 2 decoders | signoff-01, `test=workload` | met |
| Write throughput | at least 70.4 GB/s | 70.41 GB/s | signoff-01, `test=workload` | met |
| Read latency, no contention | at most 10 cycles | 5 cycles in the bench, 5 cycles at the ports of the routed netlist | signoff-01, route-01 (`scripts/read_latency.py`) | met |
| Setup, slow corner, func, placed | within 5% of the period at placement | +0.4 ps, ideal clocks | place-03 | met at placement |
| Setup, both modes, routed | closed | func SS -249.7 ps (140 endpoints), TT -9.3 ps | signoff-01 | open |
| Hold, both modes, routed | closed | func -7.9 ps SS, -10.7 ps FF (36 endpoints); shift -285.9 ps SS (251 endpoints, mgmt registers into non-scan synchronizers) | signoff-01 | open |
| core_clk insertion delay | at most 350 ps | 370.6 ps slow, 257.0 ps fast, extracted | route-01 (`scripts/clock_report.tcl`) | open |
| core_clk skew | at most 80 ps | 59.9 ps slow, 61.3 ps fast, extracted | route-01 | met |
| Regional trunks within 30 ps | 30 ps | 10.1 ps slow, 8.2 ps fast | route-01 | met |
| Port registers from the mean arrival | 35 ps | 21.7 ps slow, 20.8 ps fast | route-01 | met |
| core_clk flops behind a regional gate | at least 90% | 99.0% | route-01 | met |
| SLVT share of cells | at most 32% | 11.3% | route-01 | met |
| Starting utilization | 50% | 50.5% of the area outside macros and halos | place-03 (`scripts/check_floorplan.tcl`) | met |
| Final utilization | no limit | 57.6% outside macros and halos, 58.2% with macros over the core | route-01 (`scripts/utilization.tcl`) | reported |
| Static IR drop per rail | at most 2.5% | 1.53% VDD, 1.59% VSS, fed at the M7 supply pins | signoff-01 | met (estimate, macros by their stated power) |
| DRC and LVS | no error beyond a stock block's | pass | signoff-01 | met |
| Scan chains | at most 1,000 flops each | 16 chains, longest 1,024, every chain flushes in the routed netlist | route-01 (`scripts/scan_shift.py`) | open |
| Mutants caught | 85% and 70% | 2 of 2 items pass | signoff-01 | met |
| RTL coverage | 90% of lines and branches | pass, 3 of 3 items | signoff-01 | met |

## Using the repository

You need the machine's installed tools: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python in `$PYTHON_EXE`, Python 3, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/ect.toml` signs the block off.

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It runs the model's self-test, `signoff run signoff/ect.toml --only lock,design,bench,mutants,coverage`, synthesis and a plain global placement on 15 threads, `signoff run signoff/ect.toml --early` on that placement, and the floorplan and scan check.

Other targets:

| Target | What it builds |
|---|---|
| `make synth` | ORFS synthesis at the slow corner, `build/ect/synth.v` |
| `make floorplan` | the fixed outline, macros, pins, power grid, tie cells and scan swap, `build/ect/2_floorplan.odb` |
| `make place` | port buffers and timing-driven placement with repair, `build/ect/3_place.odb` |
| `make scan` | 16 scan chains stitched by location and the scan_en tree, `build/ect/3_scan.odb` |
| `make cts` | clock trunk, leaf trees, mgmt delay chain, chain restitching and repair, `build/ect/4_cts.odb` |
| `make route` | global routing with repair, fill and detailed routing (`build/ect/5_route.odb`), then the ECO stage |
| `make eco` | the ECO stage alone: a shift pass that trims the mgmt delay chain and repairs hold in shift, then a func pass that repairs on extracted parasitics and routes again, `build/ect/6_final.odb` |
| `make` or `make views` | GDS and the hand-off views under `build/ect/views/`, read back by `scripts/check_views.py` |
| `make signoff` | every stage, the whole sign-off run, then the project's own checks. `SIGNOFF_ARGS=--record` records the run in `runs/signoff.csv` |
| `make own-checks` | the project's own checks alone, each run even when one before it fails |

Each stage reruns only when the content of its scripts, constraints or settings changes, or that of a stage before it, so a fresh checkout over a kept `build/` reruns nothing. The flow runs on 14 threads (`THREADS`), and the count is part of every stage's inputs, since a run repeats exactly only at a fixed count. `flow/background.sh TARGET` starts a target in the background with its process id in `build/ect/TARGET.pid`, and `flow/stop.sh TARGET` ends it by that id.

The own checks measure what `signoff` does not: insertion delay, skew, trunk spread and port-register spread per region, gated share and SLVT share (`scripts/clock_report.tcl`), starting utilization, pin sides, macros and scan flops on the placed database (`scripts/check_floorplan.tcl`), final utilization (`scripts/utilization.tcl`), a scan shift through every chain of the final netlist (`scripts/scan_shift.py`), the read latency at the ports of the final netlist (`scripts/read_latency.py`) and a four-state reset simulation in Icarus (`scripts/reset_xcheck.sh`). Each was seen to fail on a bad input (`--break`, `--limit` or an `ECT_TARGET_*` override).

The RTL is frozen at commit 9a17b81. An RTL change after it needs a reason from a report, a review finding or a failing test, given in its commit and in `runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `ect` |
| `sim/` | simulation models of the two macros |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and its self-test |
| `tests/cases/` | known-answer vectors generated by `model/gen_cases.py` |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |

The specification is [doc/specification.rst](doc/specification.rst), the port and register reference [doc/interface.rst](doc/interface.rst), the review findings with their tests [doc/design_review.rst](doc/design_review.rst), the clock trunk plan [doc/clock_trunk.rst](doc/clock_trunk.rst) and the notes for chip integration [doc/integration.rst](doc/integration.rst). The block is flat, so flat timing across a hierarchy does not apply.
