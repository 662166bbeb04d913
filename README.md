# Ironwork-ECT

Ironwork-ECT is the link ECC translator of one DRAM channel on a memory-expansion chiplet. On reads it takes a 576-bit line of two RS(36,32) codewords from the memory controller, corrects one symbol per codeword, and hands the die-to-die adapter 512 data bits with host SEC-DED check bits, a link CRC-16, a poison bit and the tag. On writes it checks the host code and the CRC of the adapter's line and encodes both codewords. It is one flat ASAP7 block, `ect`, clocked at 1.1 GHz, with nine 128x64 buffer macros and a 256x32 event-log macro.

![Routed layout of release 1.4: the ten macros, the registers coloured by clock region and the clock trunk, drawn by make layout-picture's script from run fresh-19's final database](runs/pictures/fresh-19-layout.png)

**Which layout is signed off.** Release 1.4, run fresh-19's layout, is the signed-off release, and its picture is above. It is built by the flow of commit fb954ac (this commit's stage inputs are the same) from the RTL in `rtl/`, which holds the log's mark and removal since commit 2f80389 (*Interface*, section Reading the log), so that a management reset loses no log entry: the bench's `test=log_sweep` fails on release 1.3's RTL with the lost entry and passes on this RTL (run log-sweep-01). `make signoff SIGNOFF_ARGS=--record` in a fresh clone of commit fb954ac, with a new, empty build folder on 14 threads, ran every stage from synthesis to the verdict in 4 hours and 11 minutes and ended with `SIGNOFF PASS ect: 28 passed` and every own check passing ([runs/fresh-19.rst](runs/fresh-19.rst)); the hand-off views under `build/ect/views/` come from that layout. `signoff run signoff/ect.toml --release` on the same build, with this commit's empty `signoff/pending` and the figures that the build recorded, passed with `SIGNOFF PASS ect: 29 passed` ([runs/release-1.4.rst](runs/release-1.4.rst)). Its release notes are [doc/release_notes.rst](doc/release_notes.rst).

Release 1.3, the layout before it (run fresh-06, commit 84d593d), loses a log entry when `mgmt_rst_n` abandons a `LOG_DATA` read that the core side has performed; release 1.4 replaces it.

Open: [signoff/pending](signoff/pending) is empty. Release 1.4's margins are thin in places: hold +0.8 ps at the fast corner in both modes, into the `wdata_in` pins of a buffer macro; func setup +10.0 ps; the latest `core_clk` sink 340.2 ps against the 350 ps insertion limit; port registers 30.9 ps from their mean against 35 ps at the slow corner. Its known weaknesses are listed in the release notes. The functional ECO on release 1.3's database that was tried first never routed and is outside the build and CI; its scripts run at commit b4c3c16 ([doc/eco_log.rst](doc/eco_log.rst)).

## Targets and results

The figures of this table come from run fresh-19 (commit fb954ac), the build of release 1.4, the signed-off layout: its sign-off run and its own checks. `runs/signoff.csv` holds the sign-off figures that its `--record` wrote. [runs/index.rst](runs/index.rst) gives each run's commit.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Read throughput per decoder | at least 35.2 GB/s | 70.41 GB/s, 2 decoders | fresh-19, `test=workload` | met |
| Write throughput | at least 70.4 GB/s | 70.41 GB/s | fresh-19, `test=workload` | met |
| Read latency, no contention | at most 10 cycles | 5 cycles in the bench, 5 cycles at the ports of the routed netlist | fresh-19 (`scripts/read_latency.py`) | met |
| Setup, both modes | closed | func +10.0 ps at the slow corner, +133.1 ps typical, +195.3 ps fast; shift +5,753.4 ps slow | fresh-19 | met |
| Hold, both modes | closed | every hold and removal check passes at every corner; worst +0.8 ps (fast, func and shift), func +25.5 ps slow and +16.4 ps typical | fresh-19 | met |
| core_clk insertion delay | at most 350 ps | 340.2 ps slow, 228.8 ps fast, extracted | fresh-19 (`scripts/clock_report.tcl`) | met |
| core_clk skew | at most 80 ps | 56.9 ps slow, 44.3 ps fast | fresh-19 | met |
| Regional trunks within 30 ps | 30 ps | 12.4 ps slow, 15.7 ps fast | fresh-19 | met |
| Port registers from the mean arrival | 35 ps | 30.9 ps slow, 22.6 ps fast | fresh-19 | met |
| Mgmt tree from the core mean in shift | 35 ps | +7.5 ps slow, -19.1 ps fast | fresh-19 | met |
| core_clk flops behind a regional gate | at least 90% | 99.0% | fresh-19 | met |
| SLVT share of cells | at most 32% | 13.7% | fresh-19 | met |
| Clock-pin slew, typical corner | at most 60 ps | 46.6 ps, no pin over | fresh-19 | met |
| Slew, all pins | at most 320 ps | no pin over; worst 297.1 ps at the fast corner | fresh-19 | met |
| Die area | at most 25,800 um2 | 25,761.1 um2 | fresh-19 | met |
| Placed instances | about 50,000 (the requirements' estimate) | 81,126 standard cells without fill, decap and taps, 1.6 times the estimate; 61,985 synthesized cells against the size check's bar of 75,000 | fresh-19 (the picture script's count and sign-off's placed cells, the synthesis report) | over the estimate |
| Starting utilization | 50% | 50.8% of the area outside the macros and halos, on the placed database | fresh-19 (`scripts/check_floorplan.tcl`) | met |
| Final utilization | no limit | 61.2% outside the macros and halos | fresh-19 (`scripts/utilization.tcl`) | reported |
| Static IR drop | at most 2.5% | 1.60% (11.2 mV), fed at the M7 supply pins | fresh-19 | met (estimate, macros by their stated power) |
| Power, workload | reported | 127.1 mW | fresh-19 | reported (estimate) |
| LVS | clean | pass | fresh-19 | met |
| DRC and routing rules | no error beyond a stock block's | DRC: the deck's 258 rules, 0 judged markers; router rules: pass | fresh-19 | met |
| Scan chains | at most 1,000 flops each | 16 chains, longest 945, every chain shifts through the routed netlist | fresh-19 (`scripts/scan_shift.py`) | met |
| Mutants caught | 85% and 70% | 100% and 100% | fresh-19 | met |
| RTL coverage | 90% of lines and branches | 99.4% of lines, 99.2% of branches | fresh-19 | met |

## Using the repository

You need the machine's installed tools: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python in `$PYTHON_EXE`, Python 3, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/ect.toml` signs the block off.

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It runs the model's self-test, `signoff run signoff/ect.toml --only lock,design,bench,mutants,coverage`, synthesis and a plain global placement on 15 threads, the scan stage on that placement (in `build/ect/ci_scan/`), `signoff run signoff/ect.toml --early` on that placement, and the floorplan and scan check, which holds the chains that the scan stage listed to the limit. Beside them it runs two tests of its own: the ECO stage's route recovery against a stand-in router, including the trunk nets that are routed again with a clock net (`tests/eco_route/test_eco_route.tcl`, runs eco-route-test-01 and eco-route-test-02), and the bench on the one-decoder build that *Specification*, section One decoder, accepts, which the sign-off bench does not run since it overrides no parameter (`scripts/one_decoder.py`, run one-decoder-01). The second also runs on a one-line fault that only that build shows, `STAGES` of `rtl/ect_flow_control.sv` taken as `(DECODERS == 0) ? 4 : 3`, and passes only if the bench fails on it.

Other targets:

| Target | What it builds |
|---|---|
| `make synth` | ORFS synthesis at the slow corner, `build/ect/synth.v` |
| `make floorplan` | the fixed outline, macros, pins, power grid, tie cells and scan swap, `build/ect/2_floorplan.odb` |
| `make place` | timing-driven placement, with the input delays taken off the input ports that drive nothing so that the net weights follow real slacks and the capture logic of `mc_rd_valid`, `d2d_rd_credit` and `d2d_wr_valid` held at their pins (`flow/port_fences.tcl`), then port buffers and repair, `build/ect/3_place.odb` |
| `make scan` | 16 scan chains stitched by location and the scan_en tree, `build/ect/3_scan.odb` and the chain list `build/ect/scan_chains.txt`; the stage stops if the longest chain would exceed 1,000 flops |
| `make cts` | clock trunk, leaf trees, mgmt delay chain, chain restitching (which fails if any connection outside the chains changes) and repair, `build/ect/4_cts.odb` |
| `make route` | global routing; then each net of the leaf trees whose wire delay to a load exceeds 20 ps on the global routes' parasitics gets a copy of its driver for its far loads, trimmed to the registers left on the net (`flow/clock_split.tcl`); repair, fill and detailed routing (`build/ect/5_route.odb`), then the ECO stage |
| `make eco` | the ECO stage alone: a session that lists the nets of func setup paths under 50 ps on the routed database, a shift pass that trims the mgmt delay chain and repairs hold in shift with those nets held untouched (an endpoint left with every net held gets a buffer ahead of its data pin), then up to three func rounds that mend clock-pin slew, add useful skew at capture flops (`flow/eco_skew.tcl`), repair slew and hold but not setup, and route every signal net and the clock trunk nets again from their guides; each routed round is extracted and timed in func and shift, with its clock-pin slew at the typical corner (`flow/eco_round_result.sh`), the next round starts from the better of the round and its input, and the rounds stop once setup, hold and clock-pin slew keep their margins (`flow/eco_pick.py`), or once a trial of the threshold step on a choice that misses only setup would close it; every round repairs hold in shift once more before its route, keeping its buffers off the nets of func setup paths under 50 ps; the routing steps share one recovery from DRT-1231, and when a route leaves violations the nets that its report names lose their wires and are routed again, at most three more times, before the stage fails; whenever a clock net loses its wires, every clock trunk net loses its wires too and is routed again with it (`flow/eco_route.tcl`); then a step swaps the cells of the setup paths that are left to a lower threshold of the same cell, which changes no wire (`flow/eco_vt.tcl`); the last step takes the last trim off each entry gate copy whose registers clock after 340 ps at the slow corner, where func setup and hold and shift hold keep 5 ps after the trim's delay, routes that net with the trunk nets and prints a latest sink still over 350 ps as a miss with its figure, which the own clock check judges on the final database (`flow/eco_insertion.tcl`), `build/ect/6_final.odb` |
| `make` or `make views` | GDS and the hand-off views under `build/ect/views/`, read back by `scripts/check_views.py` |
| `make signoff` | every stage, then the whole sign-off run with the project's own checks beside it, whose lines are printed after the run; make fails if either fails. `SIGNOFF_ARGS=--record` records the run in `runs/signoff.csv` |
| `make own-checks` | the project's own checks alone, each run even when one before it fails |
| `make layout-picture` | a picture of the routed layout with the macros, the registers coloured by clock region and the clock trunk, `build/ect/6_final_picture.png` |

Each stage reruns only when the content of its scripts, constraints or settings changes, or that of a stage before it, so a fresh checkout over a kept `build/` reruns nothing. The flow runs on 14 threads (`THREADS`), and the count is part of every stage's inputs, since a run repeats exactly only at a fixed count. `flow/background.sh TARGET` starts a target in the background with its process id in `build/ect/TARGET.pid`, and `flow/stop.sh TARGET` ends it by that id.

The own checks measure what `signoff` does not: insertion delay, skew, trunk spread and port-register spread per region, gated share and SLVT share (`scripts/clock_report.tcl`), starting utilization, pin sides, macros, scan flops and the chain list against sixteen chains of at most 1,000 flops on the placed database (`scripts/check_floorplan.tcl`), final utilization (`scripts/utilization.tcl`), a scan shift through every chain of the final netlist, each first held to 1,000 flops (`scripts/scan_shift.py`), the read latency at the ports of the final netlist (`scripts/read_latency.py`) and a four-state reset simulation in Icarus (`scripts/reset_xcheck.sh`). Each was seen to fail on a bad input (`--break`, `--join`, `--limit`, an `ECT_TARGET_*` override or a chain list with two chains joined).

The RTL is frozen at commit 9a17b81. An RTL change after it needs a reason from a report, a review finding or a failing test, given in its commit and in `runs/`. The one change since, at commit 2f80389, is the log's mark and removal, whose failing test is `test=log_sweep` (run log-sweep-01).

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
