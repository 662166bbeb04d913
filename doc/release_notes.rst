==========================
Ironwork-ECT release 1.4
==========================

Release 1.4 hands over the layout of run fresh-19, built by the flow at commit fb954ac from the RTL in ``rtl/``, which holds the event log's mark and removal since commit 2f80389 (*Interface*, section Reading the log). It is **signed off**: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit fb954ac, with a new, empty build folder, ran every stage from synthesis to the verdict in 4 hours and 11 minutes and ended with ``SIGNOFF PASS ect: 28 passed`` and every own check passing (run fresh-19). No stage of the build was kept from an earlier one. ``signoff run signoff/ect.toml --release`` on the same build, with an empty ``signoff/pending``, then ended with ``SIGNOFF PASS ect: 29 passed`` (*Release 1.4* in the run records). A management reset that abandons a ``LOG_DATA`` read loses no entry: the bench's ``test=log_sweep`` fails on release 1.3's RTL and passes on this RTL (run log-sweep-01).

Contents
========

The views are built by ``make`` from a clean checkout into ``build/ect/views/``. *Integration*, section Views, lists each file, how it is rebuilt and which figures are estimates. The buffer and log macros are placed without layout in the GDS, because the kit ships none for them.

Figures against the targets
===========================

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.4 (run fresh-19)
     - State
   * - Read throughput per decoder
     - at least 35.2 GB/s
     - 70.41 GB/s, 2 decoders
     - met
   * - Write throughput
     - at least 70.4 GB/s
     - 70.41 GB/s
     - met
   * - Read latency without contention
     - at most 10 cycles
     - 5 cycles, in the bench and at the ports of the routed netlist
     - met
   * - Func setup, slow, typical and fast corner
     - closed
     - +10.0, +133.1 and +195.3 ps
     - met
   * - Hold and removal, both modes
     - closed
     - worst +0.8 ps (fast corner, func and shift); func +25.5 ps slow, +16.4 ps typical
     - met
   * - core_clk insertion delay
     - at most 350 ps
     - 340.2 ps slow, 228.8 ps fast
     - met
   * - core_clk skew
     - at most 80 ps
     - 56.9 ps slow, 44.3 ps fast
     - met
   * - Regional trunks
     - within 30 ps
     - 12.4 ps slow, 15.7 ps fast
     - met
   * - Port registers from the mean arrival
     - within 35 ps
     - 30.9 ps slow, 22.6 ps fast
     - met
   * - Gated share of core_clk flops
     - at least 90%
     - 99.0%
     - met
   * - SLVT share of cells
     - at most 32%
     - 13.7%
     - met
   * - Clock-pin slew, typical corner
     - at most 60 ps
     - 46.6 ps
     - met
   * - Scan chain length
     - at most 1,000 flops
     - 945 flops, 16 chains
     - met
   * - Die area
     - at most 25,800 um2
     - 25,761.1 um2
     - met
   * - Starting and final utilization
     - 50% at the start
     - 50.8% and 61.2% outside the macros and halos
     - met
   * - Static IR drop
     - at most 2.5%
     - 1.60% (11.2 mV)
     - met
   * - Power on the workload
     - reported
     - 127.1 mW
     - reported
   * - DRC, LVS, routing rules
     - clean
     - pass (the DRC deck's 258 rules, 0 judged markers)
     - met

The figures come from run fresh-19's ``make signoff`` and its own checks. Power and IR drop are estimates, because the macros' power is only what their typical Liberty states, and every path that touches a macro is timed on the macros' typical view at each corner. The layout holds 81,126 standard cells without fill, decap and taps, 1.6 times the requirements' estimate of about 50,000 placed instances.

Open items
==========

Nothing in release 1.4 fails, and ``signoff/pending`` is empty.

Known weaknesses
================

* Small margins: hold +0.8 ps at the fast corner in func and shift, from ``u_ingress.line[302]`` into ``wdata_in[14]`` of ``u_buffer.ram[5]``; the ECO kept its first round, which ended under the rounds' 2 ps hold margin, since its second and third rounds read worse setup. Func setup +10.0 ps at the slow corner. The latest ``core_clk`` sink is 340.2 ps against 350 ps, and the port registers lie up to 30.9 ps from their mean against 35 ps. A top that times the block flat can read hold inside it a few ps worse than the block does alone.
* One build from an empty folder has signed off this commit's flow, on 14 threads on this machine (run fresh-19); a second build to compare it byte for byte has not run. A build on another thread count, another machine or other tool versions may route differently; the ECO's margins then decide whether it signs off.
* The ``u_flow.head_read_address`` fan-out paths read -118.8 ps on the routed database and closed only through the ECO's skew buffers and 327 swaps to a lower threshold.
* The ECO's route recovery and the trunk's second route with a clock net did not run in this build, since every route came clean and the latest-sink step took no trim. The recovery is tested against a stand-in router in CI (runs eco-route-test-01 and eco-route-test-02), and the trunk's second route was run on run fresh-16's database (run insertion-trunk-01).
* The one-decoder build is simulated at the RTL only (``make ci-one-decoder``): no synthesis, layout or sign-off of it.
* The kit has no LVS deck: sign-off traced the GDS's metal and vias to the cells' pins and extracted no device. Equivalence of the final netlist with the synthesised one is proved for every output, register and macro input, with scan_en held at 0, and the scan outputs are not compared.
* The crossing entry for ``scan_out[0]`` names the ``held_addr`` bus, on which the mgmt chain ends in this layout, and must follow it when the chain is stitched again.

Changes since release 1.3
=========================

* RTL: a ``LOG_DATA`` read marks the entry, and a ``LOG_DATA`` write of a marked entry removes it (ID version 8'h02), so that a read that ``mgmt_rst_n`` abandons loses no entry (commit 2f80389; *Interface*, section Reading the log).
* Placement holds the capture logic of ``mc_rd_valid``, ``d2d_rd_credit`` and ``d2d_wr_valid`` at their pins (``flow/port_fences.tcl``), and global routing derates M4 by 0.05 and M6 not at all.
* The clock stage's scan restitch moves only a pin that serves a chain's output alone, and fails if any other connection changes.
* The routing stage splits a leaf-tree net whose wire delay on the global routes exceeds 20 ps, so that its far leaves are driven by a copy of its driver (``flow/clock_split.tcl``, *Clock trunk*, section Stretched leaf nets).
* The ECO's shift pass holds the nets of short func setup paths untouched; an ECO route that leaves violations routes the nets that its report names again, up to three more times; whenever a clock net loses its wires, every trunk net is routed again with it; and the latest-sink step prints a sink over the limit as a miss and the build goes on to its verdict.
* CI runs the bench on the one-decoder build and on a one-line fault that only that build shows, and the route recovery against a stand-in router.

Release 1.3
===========

Release 1.3 hands over the layout of run fresh-06, built from the RTL frozen at commit 9a17b81 by the flow at commit 84d593d. It is **signed off**, and it is the first release that one make call rebuilt from nothing: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 84d593d, with a new, empty build folder, ran every stage from synthesis to the verdict in 3 hours and 22 minutes and ended with ``SIGNOFF PASS ect: 28 passed`` and every own check passing (run fresh-06). A second such build of the same commit (run fresh-07) gave the same layout, byte for byte, and the same verdict. ``signoff run signoff/ect.toml --release`` on the same build then ended with ``SIGNOFF PASS ect: 29 passed`` (*Release 1.3* in the run records). No stage of the build was kept from an earlier one. It loses a log entry when ``mgmt_rst_n`` abandons a ``LOG_DATA`` read that the core side has performed (*Open items of 1.3*); use release 1.4 instead.

Contents of 1.3
---------------

The views are built by ``make`` from a clean checkout into ``build/ect/views/``. *Integration*, section Views, lists each file, how it is rebuilt and which figures are estimates. The buffer and log macros are placed without layout in the GDS, because the kit ships none for them.

Figures against the targets of 1.3
----------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.3 (run fresh-06)
     - State
   * - Read throughput per decoder
     - at least 35.2 GB/s
     - 70.41 GB/s, 2 decoders
     - met
   * - Write throughput
     - at least 70.4 GB/s
     - 70.41 GB/s
     - met
   * - Read latency without contention
     - at most 10 cycles
     - 5 cycles, in the bench and at the ports of the routed netlist
     - met
   * - Func setup, slow, typical and fast corner
     - closed
     - +10.3, +116.9 and +168.2 ps
     - met
   * - Hold and removal, both modes
     - closed
     - worst +3.0 ps (shift, fast corner); func +6.6 ps (fast corner)
     - met
   * - core_clk insertion delay
     - at most 350 ps
     - 337.5 ps slow, 229.5 ps fast
     - met
   * - core_clk skew
     - at most 80 ps
     - 68.4 ps slow, 49.2 ps fast
     - met
   * - Regional trunks
     - within 30 ps
     - 14.4 ps slow, 6.2 ps fast
     - met
   * - Port registers from the mean arrival
     - within 35 ps
     - 29.6 ps slow, 32.2 ps fast
     - met
   * - Gated share of core_clk flops
     - at least 90%
     - 99.0%
     - met
   * - SLVT share of cells
     - at most 32%
     - 16.6%
     - met
   * - Clock-pin slew, typical corner
     - at most 60 ps
     - 53.4 ps
     - met
   * - Scan chain length
     - at most 1,000 flops
     - 945 flops, 16 chains
     - met
   * - Die area
     - at most 25,800 um2
     - 25,761.1 um2
     - met
   * - Starting and final utilization
     - 50% at the start
     - 50.8% and 61.2% outside the macros and halos
     - met
   * - Static IR drop
     - at most 2.5%
     - 1.59% (11.2 mV)
     - met
   * - Power on the workload
     - reported
     - 126.8 mW
     - reported
   * - DRC, LVS, routing rules
     - clean
     - pass (DRC on the deck's 58 sampled windows of 288)
     - met

The figures come from run fresh-06's ``make signoff`` and its own checks, and the release run on the same build gave the same sign-off figures. Power and IR drop are estimates, because the macros' power is only what their typical Liberty states, and every path that touches a macro is timed on the macros' typical view at each corner.

Open items of 1.3
-----------------

Nothing in release 1.3 fails. At its release ``signoff/pending`` kept two rows under which nothing fails:

* ``log_pop_on_mgmt_reset``: a ``LOG_DATA`` read that ``mgmt_rst_n`` abandons after the core has performed it loses its log entry. Closing it needs the management side to confirm receipt before the pop commits.
* ``limit_planned_cells``: the locked limits plan 100,000 cells against the requirements' about 50,000 placed instances; the sign-off run counts 58,204 synthesised cells; the requirements count placed instances, and release 1.3 places 80,723 standard cells without fill, decap and taps (run fresh-06's clock report), 1.6 times the estimate, so the design is over it. The limits now plan 50,000 cells and the row is gone.

Release 1.4 closes ``log_pop_on_mgmt_reset``.

Known weaknesses of 1.3
-----------------------

* Small margins: hold +3.0 ps at the fast corner in shift, on ``d2d_wr_data[76]`` into ``u_wr_path.in_data[76]``, and +6.6 ps in func; func setup +10.3 ps at the slow corner; port registers 32.2 ps from the mean at the fast corner against 35 ps. A top that times the block flat can read hold inside it a few ps worse than the block does alone.
* Two builds from an empty folder have signed off this commit, and both gave the same layout, byte for byte (runs fresh-06 and fresh-07), on 14 threads. A build on another thread count, another machine or other tool versions has not run, and its detailed route may differ; the ECO's margins then decide whether it signs off (*Release 1.3* in the run records, section Clean builds of this commit).
* The ECO's first round read -51.1 ps of func setup after its route, and the threshold step closed it with 79 swaps to a lower threshold. The round's setup repair ends worse than it starts in its own view (run eco-13), so the rounds rely on the threshold step for setup.
* Three branches of the ECO stage have never run in a clean build: the choice between two routed rounds, the last step's recovery from DRT-1231, and the slew mend's clock buffer in a routed round.
* 178 entry gate copies still have a register more than 20 um away, where no copy of the same entry with room lies near it. Rows D2 and D3 of *Design review* (the SE source of a copy after a hand-off, and a single greedy sweep) stay open, since each would change the netlist. Rows D1 and D4 (an unchecked name match and the report) are fixed after the release in commit 3ca7c52, whose clock stage writes the same database, byte for byte (run cts-18).
* DRC runs on a sample of 58 of the die's 288 windows. Besides the release run's draw, four more draws on the same build (``--only drc --seed 2`` to ``5``, run drc-02) found 0 judged markers each; the draws may overlap, and no run is known to have covered every window.
* The kit has no LVS deck: sign-off traced the GDS's metal and vias to the cells' pins and extracted no device. Equivalence of the final netlist with the synthesised one is proved for every output, register and macro input, with scan_en held at 0, and the scan outputs are not compared.
* The crossing entry for ``scan_out[0]`` names the last flop of the mgmt chain in this layout, and must follow it when the chain is stitched again.

Changes in 1.3 since release 1.2
--------------------------------

* Every routing step of the ECO stage recovers from DRT-1231 by one shared procedure (``flow/eco_route.tcl``): it clears the wires of the instances whose pins have no access point and routes again. One make call at commit c71bfd7 (run fresh-01) had stopped in the last step on DRT-1231, for want of such a recovery.
* Each routed ECO round is extracted and timed in func and shift with its clock-pin slew at the typical corner. The next round starts from the better of the round and its input, and the rounds stop once setup, hold and clock-pin slew keep their margins, or once a trial of the threshold step on a round that misses only setup would close it (``flow/eco_round_result.sh``, ``flow/eco_pick.py``). Every round repairs hold in shift before its route.
* The clock stage hands a register that lies more than 20 um from its entry gate copy to a nearer copy of the same entry with room (run cts-17). Before the first ECO round the worst clock pin at the typical corner read 61.2 ps in runs fresh-03 and fresh-05 and 53.3 ps in run fresh-06, so the ECO's slew mend had nothing to do, and the latest sink came out at 337.5 ps, so the last step took no trim off.
* The ECO's edit steps check that their edits took place, and the slew mend finds its load pins (*Design review*, row E1). ``make layout-picture`` draws the routed layout with the macros, the registers by clock region and the clock trunk.
* The slow and fast views are written side by side, each in a session with only its own corner loaded, and the own checks run beside the sign-off run.

Release 1.2
===========

Release 1.2 hands over the layout of run clean-04, built from the RTL frozen at commit 9a17b81 by the flow at commit d63c414. It is **signed off**: ``make signoff SIGNOFF_ARGS=--record`` ended with ``SIGNOFF PASS`` and every own check passing (run clean-04), and ``signoff run signoff/ect.toml --release`` on the same build ended with ``SIGNOFF PASS ect: 28 passed`` (*Release 1.2* in the run records). Every stage of the build ran from committed files in one clean checkout, over three make calls: synthesis through routing in run clean-01, the ECO's shift pass and three func rounds in run clean-03, and the last two ECO steps, the views and the sign-off in run clean-04. Make reran in each call only the stages whose inputs had changed, and the inputs of every reused stage are those of commit d63c414.

Contents of 1.2
---------------

The views are built by ``make`` from a clean checkout into ``build/ect/views/``. *Integration*, section Views, lists each file, how it is rebuilt and which figures are estimates. The buffer and log macros are placed without layout in the GDS, because the kit ships none for them.

Figures against the targets of 1.2
----------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2
     - State
   * - Read throughput per decoder
     - at least 35.2 GB/s
     - 70.41 GB/s, 2 decoders
     - met
   * - Write throughput
     - at least 70.4 GB/s
     - 70.41 GB/s
     - met
   * - Read latency without contention
     - at most 10 cycles
     - 5 cycles, in the bench and at the ports of the routed netlist
     - met
   * - Func setup, slow, typical and fast corner
     - closed
     - +12.0, +114.3 and +165.7 ps
     - met
   * - Hold and removal, both modes
     - closed
     - worst +3.6 ps (fast corner, both modes)
     - met
   * - core_clk insertion delay
     - at most 350 ps
     - 339.2 ps slow, 225.1 ps fast
     - met
   * - core_clk skew
     - at most 80 ps
     - 67.3 ps slow, 48.2 ps fast
     - met
   * - Gated share of core_clk flops
     - at least 90%
     - 99.0%
     - met
   * - SLVT share of cells
     - at most 32%
     - 16.2%
     - met
   * - Clock-pin slew, typical corner
     - at most 60 ps
     - 59.1 ps
     - met
   * - Scan chain length
     - at most 1,000 flops
     - 945 flops, 16 chains
     - met
   * - Die area
     - at most 25,800 um2
     - 25,761.1 um2
     - met
   * - Starting and final utilization
     - 50% at the start
     - 50.8% and 61.0% outside the macros and halos
     - met
   * - Static IR drop
     - at most 2.5%
     - 1.59% (11.1 mV)
     - met
   * - Power on the workload
     - reported
     - 126.4 mW
     - reported
   * - DRC, LVS, routing rules
     - clean
     - pass (DRC on the deck's 58 sampled windows of 288)
     - met

The figures come from run clean-04's ``make signoff`` and its own checks. Power and IR drop are estimates, because the macros' power is only what their typical Liberty states, and every path that touches a macro is timed on the macros' typical view at each corner.

Open items of 1.2
-----------------

Nothing fails. ``signoff/pending`` keeps two rows under which nothing fails:

* ``log_pop_on_mgmt_reset``: a ``LOG_DATA`` read that ``mgmt_rst_n`` abandons after the core has performed it loses its log entry. Closing it needs the management side to confirm receipt before the pop commits.
* ``limit_planned_cells``: the locked limits plan 100,000 cells against the requirements' about 50,000 placed instances; the sign-off run counts 58,204 synthesised cells; the requirements count placed instances, which this figure does not give, and release 1.3's 80,723 placed standard cells (run fresh-06) show that the layouts are over the estimate.

Known weaknesses of 1.2
-----------------------

* Small margins: hold +3.6 ps at the fast corner in both modes, func setup +12.0 ps at the slow corner, port registers 32.9 ps from the mean against 35 ps, clock-pin slew 59.1 ps against 60 ps at the typical corner.
* The build ran in three make calls over commits de706ac, b8a3e1e and d63c414, each reusing the stages whose inputs had not changed. No single make call has run from synthesis to sign-off.
* In the flow of commit d63c414 the last ECO step held no limit of its own, and its hold rule took off the trim's fast delay from the worse of the two corners' hold (*Design review*, rows I1 to I8). Commit a892970 fixes both and four smaller findings, and run clean-05 rebuilt the step with it into the same layout, byte for byte, with the same sign-off figures. Three of the new branches (a copy that drives a clock cell, a trim on a shared net and a bracketed original gate) did not arise and have not run.
* DRC runs on a sample of 58 of the die's 288 windows, and no run covered every window of this layout.
* The kit has no LVS deck: sign-off traced the GDS's metal and vias to the cells' pins and extracted no device. The equivalence of RTL and netlist rests on random simulation for 212 of 40,715 compare points, and is compared with scan_en held at 0.
* The ECO stage's clock buffer for clock-pin slew (``eco_clock_N``) is never inserted, because the stage looks its load pins up under wrongly escaped names, and the stage's log still reports it as added. The layout holds no such cell, and its worst clock pin, ``u_table.entry[13].stored[22]/CLK``, meets the 60 ps limit by 0.9 ps (*Design review*, row E1).
* The ECO's repairs estimate changed nets with twice the signal wire resistance, which reads paths on those nets up to about 40 ps worse than the route does; repair_timing then stops on them (RSZ-0062).
* The crossing entry for ``scan_out[0]`` names the last flop of the mgmt chain in this layout, and must follow it when the chain is stitched again.

Changes in 1.2 since release 1.1
--------------------------------

* The ECO's last shift hold repair keeps its buffers off the nets of func setup paths under 50 ps (run eco-11), since a hold buffer on ``d2d_wr_valid`` cost 4.3 ps of setup in a build from synthesis (run clean-02).
* A last ECO step (``flow/eco_insertion.tcl``) takes the last trim off each entry gate copy whose registers clock after 340 ps at the slow corner, where setup and hold keep 5 ps after the trim's delay. In run clean-04 it took one trim off ahead of ``clock_entry_40_gate_6_0_cell``, and insertion fell from 350.1 to 339.2 ps.
* Every stage of the layout ran from committed files in a clean checkout.

Release 1.1
===========

Release 1.1 hands over the layout of run eco-10 at commit b78f691, built from the RTL frozen at commit 9a17b81. It is **signed off**: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of that commit ended with ``SIGNOFF PASS`` and every own check passing, and ``signoff run signoff/ect.toml --release`` on the same build ended with ``SIGNOFF PASS ect: 28 passed`` (*Release 1.1* in the run records). The clone reused the kept build folder, and no stage reran, since every stage's inputs matched: the ECO's rounds were built by earlier commits and adopted, so the layout was not rebuilt from synthesis by this commit (section Known weaknesses).

Contents
--------

The views are built by ``make`` from a clean checkout into ``build/ect/views/``. *Integration*, section Views, lists each file, how it is rebuilt and which figures are estimates. The buffer and log macros are placed without layout in the GDS, because the kit ships none for them.

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1
     - State
   * - Read throughput per decoder
     - at least 35.2 GB/s
     - 70.41 GB/s, 2 decoders
     - met
   * - Write throughput
     - at least 70.4 GB/s
     - 70.41 GB/s
     - met
   * - Read latency without contention
     - at most 10 cycles
     - 5 cycles, in the bench and at the ports of the routed netlist
     - met
   * - Func setup, slow, typical and fast corner
     - closed
     - +11.0, +115.5 and +165.2 ps
     - met
   * - Hold and removal, both modes
     - closed
     - worst +6.1 ps (fast corner)
     - met
   * - core_clk insertion delay
     - at most 350 ps
     - 347.5 ps slow, 229.6 ps fast
     - met
   * - core_clk skew
     - at most 80 ps
     - 71.5 ps slow, 49.1 ps fast
     - met
   * - Gated share of core_clk flops
     - at least 90%
     - 99.0%
     - met
   * - SLVT share of cells
     - at most 32%
     - 16.2%
     - met
   * - Clock-pin slew, typical corner
     - at most 60 ps
     - 59.6 ps
     - met
   * - Scan chain length
     - at most 1,000 flops
     - 945 flops, 16 chains
     - met
   * - Die area
     - at most 25,800 um2
     - 25,761.1 um2
     - met
   * - Starting and final utilization
     - 50% at the start
     - 50.8% and 61.1% outside the macros and halos
     - met
   * - Static IR drop
     - at most 2.5%
     - 1.59% (11.1 mV)
     - met
   * - Power on the workload
     - reported
     - 126.5 mW
     - reported
   * - DRC, LVS, routing rules
     - clean
     - pass (DRC on the deck's 58 sampled windows of 288)
     - met

The figures come from the release run's ``make signoff`` and its own checks (run signoff-08, the same figures as run signoff-07). Power and IR drop are estimates, because the macros' power is only what their typical Liberty states, and every path that touches a macro is timed on the macros' typical view at each corner.

Open items
----------

Nothing fails. ``signoff/pending`` keeps two rows under which nothing fails:

* ``log_pop_on_mgmt_reset``: a ``LOG_DATA`` read that ``mgmt_rst_n`` abandons after the core has performed it loses its log entry. Closing it needs the management side to confirm receipt before the pop commits.
* ``limit_planned_cells``: the locked limits plan 100,000 cells against the requirements' about 50,000 placed instances; run signoff-03 counted 58,204 synthesised cells; the requirements count placed instances, which this figure does not give, and release 1.3's 80,723 placed standard cells (run fresh-06) show that the layouts are over the estimate.

Known weaknesses
----------------

* The build was not rebuilt from synthesis at the release commit. The shift pass and the three func rounds of the ECO ran under commits f12c7b7, fc1d62b and a30301a (runs eco-07 to eco-09) and were adopted with ``make -t``; the shift pass read the shift constraints in their older order, so a clean build would repair differently there. Only the threshold step (run eco-10) ran under the code of this release. A build from synthesis in a fresh clone of a later commit with the same stage inputs (runs clean-01 and clean-02) matched the kept build byte for byte through the clock tree, and its detailed route differed slightly (786,724 against 786,694 um of wire). Its ECO rounds and sign-off then ran to the end and gave ``SIGNOFF FAIL`` on one func setup path, -4.3 ps from ``d2d_wr_valid`` into ``u_flow.write_gate_enable``, because the last shift hold repair put a hold buffer on that port's net. So the release's closure is not reproduced by a build from synthesis with this release's flow. A later commit keeps those buffers off short func paths (run eco-11). With it, the same build's ECO, views and sign-off ran again from the route (run clean-03, commit b8a3e1e): ``SIGNOFF PASS`` with func setup +12.0 ps, but the clock report's insertion missed, 350.1 ps against 350 ps at ``u_table.entry[40].stored[30]``, which is also release 1.1's latest sink (347.5 ps). So no build from synthesis has yet met every check and every own check.
* Small margins: func setup +11.0 ps at the slow corner, hold +6.1 ps at the fast corner, clock-pin slew 59.6 ps against 60 ps, insertion 347.5 ps against 350 ps.
* DRC runs on a sample of 58 of the die's 288 windows. Besides the release run's draw, three more draws on the same build (``--only drc --seed 2``, ``3`` and ``4``, run drc-seeds) found 0 judged markers each; the draws may overlap, and no run covered every window.
* The kit has no LVS deck: sign-off traced the GDS's metal and vias to the cells' pins and extracted no device. The equivalence of RTL and netlist rests on random simulation for 215 of 40,715 compare points.
* The ECO stage's clock buffer for clock-pin slew (``eco_clock_N``) is never inserted, because the stage looks its load pins up under wrongly escaped names, and the stage's log still reports it as added. The layout holds no such cell, and its worst clock pin, ``u_table.entry[13].stored[22]/CLK``, meets the 60 ps limit by 0.4 ps. *Design review*, section Clock edits of the ECO stage, lists this and the other findings on the ECO's clock edits. The script is unchanged in this release, since a change would rerun the whole ECO stage.
* The ECO's repairs estimate changed nets with twice the signal wire resistance, which reads paths on those nets up to about 40 ps worse than the route does; repair_timing then stops on them (RSZ-0062).
* The crossing entry for ``scan_out[0]`` names the last flop of the mgmt chain in this layout, and must follow it when the chain is stitched again.

Changes since release 1.0
-------------------------

* The clock stage draws the trunk at three times the minimum width on M6 and M7 (run cts-15), which the kit's rules M6.W.3 and M7.W.3 allow.
* The routing stage repairs setup twice at global route (run route-04).
* The ECO stage writes its database before any extraction, so the GDS passes DRC, LVS and the router's rules. It runs a shift pass and three func rounds, each on parasitics extracted in a session of its own from the round before, and each routing every signal net and the clock trunk nets again. From the second round on it delays the clock of a few capture flops (useful skew), and the last round repairs hold in shift once more before its route.
* A last ECO step swaps the cells of the setup paths that the last route left to a lower threshold of the same cell, which changes no wire: 14 cells in run eco-10, from -3.9 ps to +11.0 ps.
* The shift constraints measure the scan_clk reference before scan_en is held, as sign-off does.

Release 1.0
===========

Release 1.0 hands over the layout of run eco-01, built at commit b15b733 from the RTL frozen at commit 9a17b81. It is **not signed off**. The whole sign-off run on it (run signoff-02) ended with ``SIGNOFF FAIL``, and so did the release run on the same build, in which 23 checks passed and routing, DRC, LVS, slack, clocks and electrical failed (*Release 1.0* in the run records). Its open items are listed below. Use release 1.4 instead.

Contents of 1.0
---------------

The views are built by ``make`` from a clean checkout into ``build/ect/views/``. *Integration*, section Views, lists each file, how it is rebuilt and which figures are estimates. The buffer and log macros are placed without layout in the GDS, because the kit ships none for them.

Figures of 1.0
--------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0
     - State
   * - Read throughput per decoder
     - at least 35.2 GB/s
     - 70.41 GB/s
     - met
   * - Write throughput
     - at least 70.4 GB/s
     - 70.41 GB/s
     - met
   * - Read latency without contention
     - at most 10 cycles
     - 5 cycles
     - met
   * - core_clk insertion delay, slow corner
     - at most 350 ps
     - 348.4 ps
     - met
   * - core_clk skew
     - at most 80 ps
     - 73.9 ps slow, 51.5 ps fast
     - met
   * - Gated share of core_clk flops
     - at least 90%
     - 99.0%
     - met
   * - SLVT share of cells
     - at most 32%
     - 15.0%
     - met
   * - Scan chain length
     - at most 1,000 flops
     - 945 flops, 16 chains
     - met
   * - Die area
     - at most 25,800 um2
     - 25,761.1 um2
     - met
   * - Static IR drop
     - at most 2.5%
     - 1.59%
     - met
   * - Func setup and hold, shift hold
     - closed
     - -56.0 ps setup, -22.6 ps hold
     - open
   * - Slew and clock-pin slew
     - 320 ps and 60 ps
     - 377.5 ps on 2 pins, 62.7 ps on 22 pins
     - open
   * - DRC, LVS, routing rules
     - clean
     - fail
     - open

The clock figures come from ``scripts/clock_report.tcl`` on the extracted layout, the others from run signoff-02. Power (126.2 mW on the workload) and IR drop are estimates, because the macros' power is only what their typical Liberty states.

Open items of 1.0
-----------------

* Setup misses by 56.0 ps at the slow corner on 35 endpoints and hold by 22.6 ps on one buffer macro input, in func and shift. The ECO stage repaired both, then routed the whole block again, and the new wires moved the slack.
* Two pins exceed the 320 ps slew limit at the slow corner, and 18 pins reach 324 ps at the fast corner.
* 22 clock pins reach 62.7 ps of slew at the typical corner against 60 ps.
* The GDS and the database break DRC, LVS and the router's rules, because the ECO stage wrote the database after extraction had re-encoded its wires. The stage now writes the database first, and the ECO has not been run again at this release.

Known weaknesses of 1.0
-----------------------

* A ``LOG_DATA`` read that ``mgmt_rst_n`` abandons after the core has performed it loses its log entry.
* The ECO stage routes the whole block again rather than the changed nets alone, so its repairs do not hold. It must route incrementally, with extraction in a session of its own.
* The shift-mode SDC views take a different reference register from sign-off, because OpenSTA passes no clock through a clock gate whose scan enable is held.
* The crossing entry for ``scan_out[0]`` names the last flop of the mgmt chain in this layout, and must follow it when the chain is stitched again.

Known weakness of 1.0, fixed in release 1.1: the ``clock_trunk`` rule drew trunk wires at twice the minimum width on M6 and M7, and the kit's rules M6.W.3 and M7.W.3 forbid an edge of an even multiple of the minimum width. Every short piece and jog of a trunk net broke them, in release 1.0 as well. The rule now draws three times the minimum width (runs cts-15 and route-04).
