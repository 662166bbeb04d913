==========================
Ironwork-ECT design review
==========================

The plan was reviewed before design work, by reading it and redoing its arithmetic against the requirements, and then fixed. Rows R1 to R26 come from that review, and rows S1 to S4 from a second reading of the same plan.

Bench runs are the testbench's ``+test=`` runs. The sign-off bench runs the build with ``DECODERS`` = 2; ``make ci`` runs the same runs on a one-decoder build too, at the RTL only (run one-decoder-01).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A poisoned read line with a fixed host check pattern gives the syndrome H d XOR pattern, so about 28% of words read as clean or corrected. A word with one bit on column 0x07 under pattern 0x03 gives 0x04, a check-bit error.
     - serious
     - Raw check bits from the buffer XOR 0x03 in every word, so every host word sees syndrome 0x03.
     - ``test=symbol_errors`` (host SEC-DED model on every word)
   * - R2
     - A poison signature that equals a single-symbol syndrome: a poisoned write read through a stuck DQ 35 leaves unpoisoned in 255 of 256 cases.
     - serious
     - Signature on the four check symbols whose syndrome matches no error of weight one or two, so a poisoned line with one more error reads uncorrectable.
     - ``model/test_model.py`` (exhaustive check), ``test=write_path``
   * - R3
     - A line waiting for an adapter credit leaves through a closed read gate and carries the previous line's deltas, tag and CRC, and it passes its own checks.
     - serious
     - Registered departure-due flag in the read and buffer enables.
     - ``test=credits``
   * - R4
     - Write-credit forwarding and the adapter credit count sit in gated regions. After reset no gate opens, so no write credit reaches the adapter and no read becomes eligible.
     - serious
     - All credit counts and the forwarding flop in the ungated ``ect_flow_control``.
     - ``test=credits`` (first read and write after reset)
   * - R5
     - Synchronous resets under closed gates leave counters, log pointers and buffer pointers unreset after traffic, and random from power-up.
     - serious
     - Enable registers reset to 1, so every gate is open during reset.
     - ``test=resets`` (random start, counters zero after a mid-traffic core reset)
   * - R6
     - A reset of one domain puts the register handshake out of step. A core reset replays the last write and the next read returns stale data, and a mgmt reset pops a log entry that nobody reads.
     - serious
     - Both halves of the handshake reset by either reset. A pending access across a core reset gets ``reg_err``. ``core_rst_n`` lasts at least four ``mgmt_clk`` periods.
     - ``test=resets``
   * - R7
     - A ``mc_rd_valid`` without a notice finds the read gate closed. The previous line is sent again and the new tag is never answered.
     - serious
     - Valid and tag captured ungated, the line leaves poisoned with its own tag, and it is counted.
     - ``test=protocol``
   * - R8
     - The write region opens on an adapter notice that the interface does not have. A write after idle is missed and its controller place never returns.
     - serious
     - The write region opens while the adapter holds a write credit. The notice is removed.
     - ``test=credits``, ``test=write_path``
   * - R9
     - With one decoder, back-to-back lines overwrite codeword 1 before it is decoded, and the first line leaves wrong but self-consistent.
     - serious
     - One valid in two cycles for a one-decoder build. A violating line leaves poisoned and is counted.
     - ``test=protocol`` on the one-decoder build (``make ci``)
   * - R10
     - The single-port log can be asked for two entries in one cycle, from a corrected read and a corrected write.
     - serious
     - The log records read lines only, one a cycle. Write-path events are counted.
     - ``test=registers``
   * - R11
     - Reading the 128-entry table through a 128:1 mux and computing the deltas in one cycle takes about 980 ps derated at LVT against 909 ps.
     - serious
     - Head register loaded one cycle ahead of each departure, with a bypass from locate.
     - Placed timing at the slow corner in runs/. ``test=credits`` for the head loading.
   * - R12
     - Single-bit correction and the CRC compare in one write stage take about 965 ps derated at LVT.
     - serious
     - Five write stages, with correction and deltas before compare and poison select.
     - Placed timing at the slow corner in runs/. ``test=write_path`` for the function.
   * - R13
     - An AO22 root, four spine levels and two leaf levels come to about 456 ps derated at RVT and 354 ps at LVT, against 350 ps.
     - serious
     - SLVT root, gates and spine, LVT or SLVT leaves, and a budget of 300 ps.
     - Trunk plan measurements (clock stage)
   * - R14
     - A flat run to global placement at this size takes about 20 minutes before the bench, mutants and checks, which is over CI's aim.
     - serious
     - CI places without timing-driven placement or resizing, beside the bench and mutants.
     - Measured CI time in runs/
   * - R15
     - Initial and returned read credits are due in the same cycle about 120 times, and one wire carries one pulse.
     - minor
     - Owed-credit counter starting at 128, one credit a cycle while it is nonzero.
     - ``test=credits``
   * - R16
     - A failed x4 device is four symbol errors, not one.
     - minor
     - Stated as beyond the code, with its miscorrection rate.
     - ``test=symbol_errors``
   * - R17
     - The five-cycle latency needs a bypass that was not stated.
     - minor
     - Head register loaded from locate when the pipeline is empty.
     - ``test=workload`` (``FIGURE read_latency_cycles``)
   * - R18
     - A credit sent as ``core_rst_n`` is released is lost in the reset synchronizer.
     - minor
     - The neighbours send nothing that would be sampled before the fourth ``core_clk`` edge after the release.
     - ``test=resets``, ``test=credits``
   * - R19
     - Leaving shift mode without a reset runs from the shifted state, and the root mux switches between running clocks.
     - minor
     - Both resets asserted across every change of ``scan_mode``.
     - ``test=resets``, scan shift simulation
   * - R20
     - A valid without a credit overwrites the head entry and strands 127 lines.
     - minor
     - Held-credit counts on both paths. Such a line is dropped and counted.
     - ``test=protocol``
   * - R21
     - A one-cycle ``reg_ack`` followed by a ``reg_req`` that is still high pops the log twice.
     - minor
     - Four-phase handshake, with ``reg_ack`` held until ``reg_req`` falls.
     - ``test=registers``
   * - R22
     - Bands of 18, 38 and 18 um exceed a 72 um core, and the 42 um log macro does not fit the middle band.
     - minor
     - Core of about 375 x 75 um, with the log macro in its own 14 um column at the west end.
     - Floorplan check in CI
   * - R23
     - The gate-enable slack was given as 650 ps, but with the gate clock arriving 260 ps early it is about 350 ps.
     - minor
     - Corrected, and the enable registers are placed within 100 um of their gates.
     - Placed timing at the slow corner in runs/
   * - R24
     - Five hold buffers per macro input cover only 40 ps of skew between trunks.
     - minor
     - Trunks within 30 ps of each other at every corner, and room for eight buffers per input.
     - Trunk plan measurements (clock stage), hold at the fast corner
   * - R25
     - When the table's taps lag, port registers can sit 46 ps from the mean arrival, which fails the 45 ps sign-off rule while meeting the 80 ps skew target.
     - minor
     - Port registers within 35 ps of the mean, checked per region.
     - Trunk plan measurements (clock stage)
   * - R26
     - The area estimate left out scan flops, hold buffers and the tree, which come to about 66,000 placed instances with two decoders.
     - minor
     - Estimate revised, table entries behind clock gates, and ``DECODERS`` chosen from the synthesized count.
     - First synthesis counts in runs/
   * - S1
     - The adapter read credit count falls on ``d2d_rd_valid``, one cycle after the departure. With one credit and two lines waiting, the departure-due flag still sees a credit and lets the second line leave too, so the adapter loses it.
     - serious
     - The count falls at the departure (the buffer read), and departure due is derived from that next-state count.
     - ``test=credits``
   * - S2
     - After a short credit stall the next line's result is neither in locate nor readable in the table, so it leaves with a stale tag, CRC and correction, or it waits with the buffer gate closed and hangs until more traffic arrives.
     - serious
     - The head is loaded from locate or L3 whenever the table entry is not yet written. Departure due comes from the head-loaded bit, and the buffer gate opens for every head load.
     - ``test=credits``
   * - S3
     - A reset crossing into the other domain asserts asynchronously into flops with synchronous resets. A mgmt reset just before a ``core_clk`` edge resets some handshake flops a cycle later than others, and a control register or log pointer takes a corrupt value.
     - serious
     - Both edges of each reset pass through an ordinary two-flop synchronizer before the other domain uses it, and the held address and data stay stable until that domain has seen the reset.
     - ``test=resets``. The crossing timing is not visible in zero-delay simulation and rests on the two-flop synchronizer structure, which sign-off's crossing check covers.
   * - S4
     - After an odd number of accesses the control gate is closed when ``mgmt_rst_n`` alone is asserted, so the core-side acknowledge toggle is not reset. The next access is acknowledged before the core acts, and later reads return the previous access's data.
     - serious
     - The control gate is held open while the synchronized mgmt reset is asserted in the core domain.
     - ``test=resets`` (mgmt reset after odd and even access counts)

Clock tree change after the first routed layout
===============================================

Rows C1 to C6 come from checking the clock tree change that followed run route-01 against the requirements and the plan, with the logs of runs cts-09 to cts-11, the first full clock stage of the change (run cts-13) with its clock report, and the kit's Liberty, all before routing.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The clock stage sizes the mgmt delay chain from the arrival of ``scan_clk`` at the two mux inputs, timed as data in func at SS. In run cts-13 that gave 96.8 ps and 19 stages, but the clock report's means differ by 130.5 ps between the modes (131.0 ps in run cts-09). In shift the mgmt registers therefore arrive 32.1 ps before the ``core_clk`` registers' mean at SS and 48.4 ps before it at FF. The extra 16 ps at FF comes from the chain itself, because a ``BUFx4f_ASAP7_75t_SL`` keeps about 0.63 of its SS delay at FF while the trunk with the ``scan_clk`` repeaters keeps about 0.68. With 5% OCV on two branches that share almost nothing and 10 ps of uncertainty, the hold check from ``u_reg_port.req_toggle`` to ``u_regs.u_request_sync.first`` is estimated to miss by 30 to 50 ps at FF, and routing lengthens the trunk but not the chain. No flow stage repairs hold in shift, because the clock, routing and ECO stages read only the func constraints.
     - serious
     - Size the chain from the shift-mode sink means at both corners, as the clock report reads them. With the figures above, three more stages give about +13 ps at SS and -20 ps at FF before routing. Then repair hold with the shift constraints at FF in a session of its own. Hold buffers on these paths cost nothing in func, where the crossing is bounded by 909 ps without clock latency. The alternative for these endpoints is a hold exception in shift, with the reason that the synchronizer first stages are overwritten while both resets are held for at least 44 ``core_clk`` cycles after every change of ``scan_mode``.
     - ``scripts/clock_report.tcl`` mgmt offset check in shift, which misses at FF in run cts-13 (48.4 ps against 35 ps). Sign-off's slack check (hold in shift at SS and FF) on the routed database.
   * - C2
     - The change lowers the trim target, but the limit holds for the latest sink after routing. Run cts-13 measures 328.2 ps at SS with placement parasitics. In run route-01, routing added 22.6 ps to the latest sink over the estimate of run cts-07 (370.6 against 348.0 ps), and the same growth gives about 351 ps against 350 ps. Clock routing on M4 to M7 is meant to reduce that growth, but no routed run shows it yet.
     - serious
     - Measure the routed insertion at SS before more work builds on this tree. The buffer gate's net (C3) is the first place to win margin back.
     - ``scripts/clock_report.tcl`` insertion check on the routed database, the ``clock_insertion`` row of ``signoff/pending``
   * - C3
     - With the entry taps on level 0, the buffer region's ``ICGx8DC_ASAP7_75t_SL`` drives its two level-1 spine buffers and eleven entry-tap buffers (``BUFx12f``, 2.34 fF each) along about 220 um of trunk, about twice its earlier load. Run cts-13 has the worst slew in the tree at ``clock_buffer_entry_tap_13/A``, 227.2 ps at SS, against 95.4 ps in run cts-09 and 133.4 ps after routing in run route-01. That is 71% of the 320 ps Liberty limit before routing, on the net that clocks 58% of the ``core_clk`` flops. The slower gate output also delays the buffer region's own register taps, which set the trim target in the first pass of run cts-13 (310.1 to 314.7 ps).
     - serious
     - Split the load. A second ``ICGx8DC`` on the same enable, clock and SE, beside the first on the trunk row, can drive the entry taps, and the region keeps one enable as the entry gate copies do. A ``set_max_transition -clock_path`` in the SDC would then hold every tree pin to a limit, which make signoff must measure at each corner and mode.
     - Open. ``scripts/clock_report.tcl`` prints the worst tree slew but holds it to no limit. Sign-off's electrical check holds the 320 ps Liberty limit after routing.
   * - C4
     - The entry taps now skip the level-1 spine buffer, which carried 52 to 57 ps in run cts-11, so every entry gate copy is early and gets its own series trims. Run cts-13 placed 5,074 trims for 1,355 copies (3,926 in run cts-09 and 2,659 in run cts-05), about 590 um^2 of cells. Most of them sit ahead of the entry gates' clock pins and toggle whenever the buffer gate is open. From the TT Liberty each takes about 1.8 fJ a cycle with one ``BUFx4f`` load, which comes to about 10 mW at 1.1 GHz, or 8% of the 119.7 mW of run signoff-01. Trims and the long gate net also scale differently from the spine between corners. At FF the table registers below the central entry taps arrive as early as 188.5 ps against a mean of 206.5 ps, and the buffer region's spread at FF rose from 24.2 ps (run cts-09) to 40.1 ps.
     - minor
     - Put the lag that every copy below one entry tap shares into one trim chain ahead of that tap, and trim each copy only for the rest. The delay of the skipped spine buffer is common to every copy, so up to three trims per copy can go. This saves cells and power but leaves the FF spread, which comes from replacing a spine stage with buffer delay.
     - Open for the trim count and power. ``scripts/clock_report.tcl`` skew check (40.1 ps against 80 ps in run cts-13) and sign-off's hold check at FF cover the spread.
   * - C5
     - Run route-01 reached zero global-route overflow only in the 29th of its 30 congestion rounds, with the column over ``ram[3]`` the fullest, and the routing stage stops on any overflow. The buffer macros block M1 to M4, so a clock wire over them now has only M5 to M7, and M6 already carries every east-west wire across them. The new range moves every clock leaf wire and the short nets of about 5,000 trims and 1,355 gate copies off M2 and M3, mostly in the table's channels. It still does not keep the trunk on M6 and M7 as the plan places it, and the ``clock_trunk`` rule widens only M6 and M7. The ECO stage sets the clock range back to M2 to M7 for the nets that it reroutes.
     - minor
     - Compare the global-route overflow and the rounds it needs with run route-01 before the detailed route. Give the trunk nets M6 and M7 only, and use the routing stage's clock range in the ECO stage too.
     - The routing stage's overflow stop. The ECO stage has used the routing stage's clock range of M4 to M7 since it was added (commit 708c36a). Open for the trunk layers.
   * - C6
     - The documents still describe the tree before the change. *Clock trunk* hangs the entry taps on the first spine level, counts 1,025 copies of 1 to 22 registers and has no mgmt delay chain. *Specification*, section Scan, keeps each chain within one region, while the control and ungated flops now share chains. *Integration* calls the ``mgmt_clk`` tree an ordinary one, while the chain puts its registers 411.0 ps after ``mgmt_clk`` at SS, 98.4 ps after the core mean, and the block's timing models carry that into every ``reg_*`` arc.
     - minor
     - Update the three documents with the level-0 entry taps, copies of at most eight registers, the chain and how its length is chosen, the shared control and ungated chains, and the ``mgmt_clk`` and ``scan_clk`` insertion.
     - Open

Clock edits of the ECO stage
============================

Rows E1 to E5 come from checking the clock edits of the ECO stage (``flow/eco_clock_slew.tcl``, ``flow/eco_skew.tcl``, ``flow/eco_clock.tcl``, ``flow/eco.tcl`` and, for context, ``flow/eco_vt.tcl``) against the requirements and the plan, with the logs and records of runs eco-07 to eco-10, signoff-07 and release-1.1, the clock report of run signoff-08, and read-only probes on run eco-10's layout and its extraction.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The clock buffer for clock-pin slew was never inserted. ``mend_clock_slew`` in ``flow/eco.tcl`` escapes the brackets of an instance name that the database already holds escaped, so in every func round of runs eco-07 to eco-09, and in the stopped fourth round, ``get_pins`` found nothing (``[WARNING STA-0363] pin 'u_table.entry\\[13\\].stored\\[22\\]$_DFF_P_/CLK' not found``, then ``[WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified``). The stage still printed ``1 of 7 loads behind a new clock buffer at 177.0 12.0`` and carried on. Run eco-10's layout holds no ``eco_clock`` cell. The register stays 55.8 um from ``clock_entry_13_gate_8_1_cell`` and about 48 um below the copy's other six registers, and it is the worst clock pin of the block, 59.6 ps against 60 ps at the typical corner (59.638 ps in run signoff-07, 60.6 ps in run eco-07's slew session). A probe on run eco-10's layout reads 73.7 ps there at the slow corner, against 60.7 to 61.2 ps at the six neighbours, and a clock 10.3 ps later than theirs. ``mend_slew`` builds its pin names the same way, so a signal slew repair on a bracketed name would also do nothing, although it did not run in these rounds.
     - serious
     - Take the load pins without adding escapes (from the STA objects of the instances, for example), and stop the round when ``insert_buffer`` adds no cell. Run slew-01 measured a simpler mend on release 1.1's layout: sizing the copy from ICGx4 to ICGx5 takes that pin from 59.6 to 55.5 ps at the typical corner and its clock 2.0 ps earlier at the slow corner, where a buffer would make it later (not legalized, routed or timed). The lasting fix is in the clock stage: split an entry gate copy whose registers lie more than 20 um apart, so that this register gets a copy beside it and the ECO has nothing to mend.
     - Fixed in commits 9abfb3f and 456d23c for the script: the load pins are taken by the names that the database holds, the round fails when a load stays on its old net, and an entry gate copy gets no buffer. Commit 456d23c sized such a copy up, which made its slew worse in run fresh-03, so the mend now leaves it alone (row K3). The lasting fix in the clock stage is not made. On run clean-05's layout about 560 of the 1,355 entry gate copies have registers more than 20 um apart, so the split would add several hundred copies and change the clock architecture, which needs a build through routing of its own to judge. Commit 84d593d takes the cheaper way: the clock stage hands a register more than 20 um from its copy to the nearest copy of the same entry within 20 um that has room, which moved ``u_table.entry[13].stored[22]`` to copy 8_0 at 12.2 um in run cts-17 with no gate added (rows D1 to D7). Run fresh-06, the first build through routing with it, read no clock driver over 56 ps after the route and a worst clock pin of 53.4 ps at the typical corner after its first round, and ended in SIGNOFF PASS. Run cts-16 tried the split at the clock stage alone: 2,000 copies, none over 20 um, and the register behind ``clock_entry_13_gate_8_1`` from 61.3 to 8.1 ps at the slow corner, for 2,670 more clock cells, 420 more hold buffers, 4.2% more cell area and 2.4 ps of setup. It did not lower the block's worst clock pin at the typical corner, whose next holder is a leaf buffer's register, and it was not routed, so it is not in the flow. Sign-off's clock-pin slew item at the typical corner covers it.
   * - E2
     - The documents describe clock edits that the signed-off layout does not hold and leave out some that it does. *Clock trunk*, section Cells and layers, says that a driver over 56 ps gets an ``eco_clock_N`` buffer, and *Release notes*, section Known weaknesses, lists such buffers in the layout. There are none (E1), and runs eco-08 and eco-09 quote the stage's buffer line as if it had worked. No document says that run eco-07 moved the leaf buffers ``clkbuf_3_3_0_clock_read_tap_6`` and ``clkbuf_3_7_0_clock_read_tap_6`` to their loads (22 and 15 registers, 61.1 and 56.1 ps before). The two skew buffers are named ``eco_skew_118777`` and ``eco_skew_218778`` in the layout, not ``eco_skew_1`` and ``eco_skew_2`` as in run eco-08, because ``insert_buffer`` appends a number to the cell name as well as to the net name. *Clock trunk*, section Measurement, defines skew as the spread over all sinks without saying that flops delayed on purpose are among them, and the 19.1 ps spread of ``clock_buffer_tap_8`` at the slow corner (run signoff-08) comes from them.
     - minor
     - Describe the edits that run eco-10's layout holds: two skew buffers on five ``u_table.head`` flops, two moved leaf buffers and no ``eco_clock`` cell. Use the layout's names, add the cells to the table of cells, and note under Measurement that delayed flops count in the skew and tap figures.
     - Open
   * - E3
     - The skew step bounds the hold slack at D only. The clock stage restitches the chains so that the flops of one leaf net follow each other, so delaying part of a leaf puts the step straight onto SI links. In run eco-10's layout ``u_table.head[49]`` takes SI from ``u_table.result[52]``, an undelayed flop below the same tap, with 13.6 ps of hold at the fast corner in shift (probe), while its skew buffer delays it by about 10.5 ps at that corner. The func session times that SI hold at the same 13.6 ps, but the step does not read it. A second step, which the script allows in a later pass, would add about 21 ps at the fast corner. Run eco-08 routed its skew buffers with no shift hold repair after them.
     - minor
     - Bound the step by the lower hold slack of D and SI.
     - Fixed in commit 9abfb3f: the step reads the hold slack at SI as well as at D. Sign-off's hold check in shift covers it.
   * - E4
     - A clock buffer that the slew mend moves to its loads' centre takes their clock with it, and nothing bounds the port offset, insertion, skew or the slew at its own input. Both buffers that run eco-07 moved clock port registers (``u_ingress.line`` and ``u_recoder.d2d_rd_data``). Their distance from ``clkbuf_0_clock_read_tap_6``, which drives their inputs, grew from 11.5 and 14.8 um to 42.2 and 38.1 um. The registers fell to 19.8 and 18.2 ps of slew at the typical corner, but ``clkbuf_3_3_0_clock_read_tap_6/A`` reads 56.2 ps there (probe on run eco-10's layout). That pin is not among the 12,713 register clock pins that the slew session and sign-off count, and the clock report reads tree slew at the slow and fast corners only. Nothing fails in this layout, since every sink of ``clock_read_tap_6`` lies between 296.5 and 306.0 ps at the slow corner against a mean of 304.9 ps (run signoff-08).
     - minor
     - Do not move a buffer that clocks port registers, as the skew step leaves them alone, or bound the move by the port offset. Have the slew session read the inputs of the moved buffers too.
     - Partly fixed in commit 456d23c: a driver that clocks port registers, directly or through buffers, gets no new buffer ahead of them. A buffer whose loads all lie far away still moves, as in run eco-07, since that move mended the slew where sizing up in run eco-03 did not. The clock report's port register check and sign-off's port skew items cover it. Open for the slew at tree pins.
   * - E5
     - Checked and found to hold on run eco-10's layout. Every clock edit sits on default-rule leaf nets below a tap and behind its regional gate, and the trunk, the gates and the taps are unchanged. The two skew buffers (``BUFx4f_ASAP7_75t_SL``) clock ``u_table.head[49]``, ``[54]`` and ``[55]``, and ``[50]`` and ``[51]``, on the two leaf nets of ``clock_buffer_tap_8``, within 1.7 um of their flops. These flops arrive at 338.7 to 338.9 ps at the slow corner and 223.9 to 224.1 ps at the fast corner, against 319.8 to 322.2 ps and 211.9 to 214.0 ps for the rest of the two leaves, so each buffer adds about 17 and 10.5 ps, inside the 18 and 12 ps that the step allows. The latest register stays ``u_table.entry[40].stored[30]`` at 347.5 ps. The clock report walks through the skew buffers and counts the five flops in the buffer region, and they move neither end of the 71.5 ps skew. The gated share stays 99.0% (12,528 of 12,650). Func hold at their D pins is 19.1 ps or more at the fast corner. The moved leaf buffers were legalised within 3.6 um of the spots that the stage chose. The skew buffers take about 5 uW on the workload (run signoff-07's power by instance) against 24.2 mW of clock power, the moves add no cell, and run eco-10 swapped no clock cell.
     - none
     -
     - The clock report and sign-off's hold, clock-pin slew and port skew items (runs signoff-07 and signoff-08)

Rows I1 to I8 come from checking the last step of the ECO stage (``flow/eco_insertion.tcl`` and its recipe in the ``Makefile``) against the requirements and the plan, with the logs of run clean-04, its netlist and a comparison of its extraction before and after the step. Nothing was run in OpenROAD for this check.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The step never holds its result to a limit. The func and shift sessions print the latest sink and fail only on negative slack, so a layout where no trim qualifies, or where the route makes a sink later, passes the step with insertion over 350 ps. Skew and the port register offsets are not read either. In the shift session ``-clock core_clk`` names no clock, and the latest sink that it prints (496.7 ps in run clean-04) is a ``scan_clk`` figure.
     - minor
     - Fail the func session when the latest sink is later than the target, and drop the latest sink line from the shift session.
     - Fixed in commit a892970: the func session fails on a latest sink over 350 ps (seen to fail with the limit set to 330 ps on run clean-04's result), and the shift session prints no sink. Run clean-05 gives the same layout.
   * - I2
     - The hold rule pairs the wrong corner's delay. ``slack_min`` is the worse of the slow and fast corners, and the rule takes off the trim's fast delay. Where the slow corner's hold is the worse one, the trim's slow delay (16.0 ps against 8.4 ps in run clean-04) is not allowed for.
     - minor
     - Take off the larger of the two delays.
     - Fixed in commit a892970 (run clean-05: the same trim qualifies, 29.5 ps of hold against 16.0 ps)
   * - I3
     - Flops behind a useful-skew buffer are skipped. ``gate_registers`` takes the cells on the gate's output net, and an ``eco_skew`` buffer there gives only an input pin, which has no slack to read, so the flops that it delays for setup are never checked. No entry gate copy drives such a buffer in run clean-04.
     - minor
     - Walk through buffers to the flops, or leave such a gate alone.
     - Fixed in commit a892970: a gate that drives a buffer, inverter or gate is left alone. No such case arose in run clean-05, so the branch has not run.
   * - I4
     - A copy with a single trim would lose it onto the entry tap's leaf net, and the step would strip and route that whole net again, moving the clock of every other copy on it. Every entry gate copy has two to five trims in run clean-04 (11, 607, 657 and 80 copies with two, three, four and five).
     - minor
     - Take a trim off only where its input net has one load.
     - Fixed in commit a892970. No such case arose in run clean-05, so the branch has not run.
   * - I5
     - The trim list holds timing names, with the brackets unescaped, and the edit session looks the gate up in the database, which holds original entry gates escaped (``u_table.entry[0].u_gate.icg``). Such a gate stops the edit session with an error, so 128 of 1,355 gates cannot be handled. It fails loudly and does not pass silently.
     - minor
     - Write the database name into the list.
     - Fixed in commit a892970: the list holds database names and the edit session finds the gate's registers by that name. Run clean-05 handled a copy without brackets; no original gate was late, so the bracketed case has not run.
   * - I6
     - The comment above the route says that the router keeps every other wire as written. The extraction after the step differs on 159 other nets, among them ``clock_root`` and the spines (+0.42% on ``clock_write_spine1_0``, at most +1.44% on a signal net). Slack is unchanged to 0.1 ps, and both check sessions time the new extraction.
     - note
     - Reword the comment.
     - Fixed in commit a892970
   * - I7
     - Shift setup is not held by the rule or checked after the route, and the new wire gets no antenna check of its own. Shift setup is +5,791.7 ps.
     - note
     - None needed at this margin.
     - Sign-off's setup and antenna items
   * - I8
     - The ``Makefile`` says that a change to the step reruns this step only, but the threshold step reruns with it, because its shift session writes the database that this step reads.
     - note
     - Reword the comment.
     - Fixed in the ``Makefile`` comment

Rows K1 to K9 come from checking the ECO changes of commit 9abfb3f (the round choice and the clock edits in ``flow/eco.tcl``, ``flow/eco_skew.tcl``, ``flow/eco_pick.py``, ``flow/eco_round_result.sh`` and their recipes in the ``Makefile``) against the requirements and the plan, with the logs of runs clean-03 to clean-05, trial run eco-12 and a one-flop probe of the name handling. No routed round of the change existed at the time.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - Round 3 ran its func session and its shift hold session as ``a && b`` under ``set -e``, which does not stop on a failure of ``a``. A failed func session then went on to extract and judge whatever ``6_eco_func3.odb`` lay in the folder, in a kept folder the previous build's.
     - serious
     - Run the two sessions as separate commands, and clear the round's outputs when it starts.
     - Fixed in commit 456d23c
   * - K2
     - The round choice ranked rounds by the worst of setup and hold alike. With run fresh-01's figures, round 1 (setup +0.8 ps, hold -0.2 ps) would beat a round 3 at setup -7.5 ps with hold met, and the threshold step, which recovers setup only, would then stop on the hold miss.
     - serious
     - Rank a round that keeps hold in both modes above any that does not, then by the worst slack, and say when the rounds end with their margins open.
     - Fixed in commit 456d23c: hold in both modes and a worst clock-pin slew within 60 ps at the typical corner rank first, and make reports open margins before the threshold step.
   * - K3
     - Sizing up clock drivers repeats what run eco-03 recorded: two drivers sized up there read 71.6 and 72.3 ps after legalization and routing. The size ladder went on to ICGx5p33DC, more than twice as wide as ICGx4, and the round choice counted drivers over 56 ps but not the worst slew.
     - serious
     - Stop the gate ladder at ICGx5, report where resized clock cells land, and carry the worst typical clock-pin slew into the round result.
     - Commit 456d23c stopped the ladder at ICGx5, reported where resized clock cells land and ranked a round over 60 ps below any other, but sizing up still made it worse: in run fresh-03 the legalizer moved ``clock_entry_13_gate_8_1_cell`` 4.5 um when it became ICGx5, and its worst clock pin went from 60.6 to 69.2 ps at the typical corner once routed. The mend now leaves entry gate copies alone, as the layouts of releases 1.1 and 1.2 in effect did (59.1 ps in run clean-04), and the rounds stop on a worst clock pin of 59 ps rather than on the mend's 56 ps target. Runs fresh-06 and fresh-07 ran with this change and the hand-off of commit 84d593d: the slew session found no driver over 56 ps (worst 53.3 ps), so the mend did nothing, and the routed round read 53.4 ps. Sizing up a buffer is still allowed. The lasting fix is the split of row E1, and commit 84d593d now hands the register behind that copy to a nearer copy of its entry in the clock stage (run cts-17).
   * - K4
     - Sizing up a buffer ahead of port registers has no bound. ``u_wr_path.mc_wr_data[4]`` is 32.9 ps from the mean against 35 ps (run clean-04), so a faster write leaf buffer could break the budget.
     - minor
     - Skip the sizing ahead of port registers, or bound it by their offset from the mean.
     - Open. The clock report's port register check covers it. In release 1.3 (run fresh-06) the worst port register is ``u_ingress.line[240]`` at 32.2 ps from the mean at the fast corner, and no clock cell was sized up there.
   * - K5
     - The clock buffer insertion, which now works, has no insertion bound, and the latest sink was already at 346.9 ps in run fresh-01.
     - minor
     - Bound the far loads' arrival plus one step, as the skew step does.
     - Open. The insertion is never made behind an entry gate copy or ahead of port registers, and the last ECO step fails the build on a latest sink over 350 ps.
   * - K6
     - The margins at which the rounds stop are read at the slow and fast corners only, while sign-off also times hold at the typical corner, where run signoff-02 missed by 1.9 ps. Stopping after round 1 skips round 3's shift hold repair with its 8 ps margin.
     - minor
     - Add the typical corner to the round result, or ask for more hold before skipping round 3.
     - Partly fixed in commit f58bde8: every round repairs shift hold before its route, so stopping after round 1 no longer skips it. The typical corner is still not read; sign-off's hold items cover it, and in release 1.3 (run fresh-06) typical hold is +15.8 ps in func and +11.7 ps in shift.
   * - K7
     - The skew step checked its new net by name, and ``eco_skew_net_11*`` also matches buffer 1's net ``eco_skew_net_118777``.
     - note
     - Compare the flop's net before and after the insertion.
     - Fixed in commit 456d23c
   * - K8
     - *Clock trunk* still described the moved buffers and an insertion that never took effect, rows E1, E3 and E4 were not brought up to date, and a comment called the register behind ``clock_entry_13_gate_8_1_cell`` the latest sink of the block.
     - minor
     - Bring the documents and the comment to the change.
     - Fixed with this row
   * - K9
     - The signal slew mend (``mend_slew``) runs after repair_design, when the placement estimate and the extraction are loaded, and it sizes buffers and inverters up. Trial run eco-12 showed that a cell swapped in that state stops the next repair with EST-0104 (inconsistent parasitics state). The mend did not run in runs clean-03 and fresh-03, because repair_design left no slew violation.
     - minor
     - Mend the signal slew by new buffers only, or in a session of its own.
     - Open. The round fails loudly with EST-0104 rather than passing.

Entry gate hand-off in the clock stage
======================================

Rows D1 to D7 come from checking commit 84d593d, which hands a register far from its entry gate copy to a nearer copy of the same entry in ``flow/cts.tcl``, against the requirements (*Requirements*, sections Clocks and modes and Targets) and the plan (*Architecture*, sections Clock structure and Scan). The evidence is the clock stage logs of test run cts-17 and baseline run fresh-03 (same scan database), the read-only measurement of both on placement parasitics, the clock-pin slew lists of runs fresh-03 and fresh-05, and a read-only probe of both clock stage databases. Nothing was routed for this check.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The copies are grouped by an entry number parsed from the original gate's name, and the ``regexp`` result is not checked. A gate whose name does not match keeps the previous gate's ``entry``, its copies join that entry's list, and the hand-off can then move a register onto a copy with another enable. Nothing compares the two copies' ENA before the move. Today's netlist is not affected (D7).
     - minor
     - Key the copies by the original gate instance, stop with an error when the name does not match, and check that both copies share the ENA net before a register moves.
     - Fixed in commit 3ca7c52: the copies are keyed by their original gate, whose ENA net they all share, so no register can move to a copy with another enable, and the stage stops with an error on an entry gate or a regional gate whose name does not match (each seen to fail on a database with one such gate renamed, run cts-18). The clock stage writes the same database, byte for byte, as run fresh-06's (run cts-18).
   * - D2
     - A copy takes SE from the scan_en leaf of its lowest register before the hand-off, and that register can be handed away. In run cts-17, 70 copies take SE from a leaf that none of their registers uses (none in run fresh-03). The leaf still carries ``scan_en``, so shift still forces every copy on, but the SE wire can reach a register more than 20 um away, and the stage comment and *Clock trunk*, section Entry gates, no longer hold.
     - minor
     - Connect SE after the hand-off, from a register that the copy keeps.
     - Open. Connecting SE after the hand-off changes the netlist of 70 copies, and the repository's clock stage keeps the netlist of release 1.3 (runs fresh-06 and fresh-07) until a build from an empty folder can check such a change. The netlist of this layout is not affected otherwise (row D7). Trial run cts-19 connected SE after the hand-off, together with row D3's repeated sweep, and ran up to global route; it was not adopted.
   * - D3
     - The reach test and the search for the nearest copy use the centres of the clone step, and the copies are centred again only at the end. A copy that receives a register moves toward it, so its own registers can end up more than 20 um away, and a copy that has lost registers is still judged by its old centre. The pass is a single greedy sweep in the order of the gate's loads. After it, 178 copies still have a register more than 20 um from the placed copy (267 in run fresh-03), the farthest at 42.8 um. How many of these the re-centring caused was not checked. The run record cts-17 calls the 178 registers, but the measurement counts copies.
     - minor
     - Centre both copies again after each move and repeat the sweep until no register moves. Correct the run record.
     - The run record cts-17 is corrected. The repeated sweep is open, for the reason of row D2: it would change the netlist. Trial run cts-19 repeated the sweep three times: 210 registers moved, and 164 copies kept a register more than 20 um from the placed copy against 178, for 43 more trims and 30 more hold buffers. The stage now counts the registers still beyond the reach from the copies' centres before legalization: 299 registers of 166 copies in run cts-18, the farthest 42.8 um.
   * - D4
     - The pass prints one line per moved register (192 lines, with escaped names) and then only the farthest distance. The count of registers still beyond the 20 um reach, which is the figure that tells you whether the pass worked, is not printed.
     - minor
     - Print the count moved and the count still beyond the reach, and leave the per-register lines out.
     - Fixed in commit 3ca7c52: the stage prints one line with the registers moved (192 in run cts-18) and the registers and copies still beyond the reach (299 and 166), and no line per register.
   * - D5
     - In run cts-17, 143 registers hang below an entry tap of another slice (none in run fresh-03), and at least 98 of the 192 moves go between copies named for different slices. One copy changed its tap after re-centring (``clock_buffer_entry_tap_11`` 102 sinks against 101, ``clock_buffer_entry_tap_12`` 78 against 79). The plan places only the loads of a regional gate by slice, and each copy is trimmed on its own mean, so no rule breaks. However, the comment above the clone step, *Clock trunk*, section Entry gates, and the copy names ``clock_entry_E_gate_S_P`` still say that a copy serves one slice, and rows E1 and K3 still say that the clock stage fix is not made.
     - minor
     - Describe the hand-off, the copies that serve two slices and the SE source in *Clock trunk*, and bring rows E1 and K3 up to date.
     - *Clock trunk*, section Entry gates, now describes the hand-off, the copies that serve two slices and the SE source, and rows E1 and K3 name the change. The stage comment now says that the hand-off can move a copy's SE source away and that a copy can serve two slices (commit 3ca7c52).
   * - D6
     - The commit message says that ``u_table.entry[13].stored[22]`` was the block's worst clock pin in every routed build, at 60.6 ps in runs fresh-03 and fresh-05. In both runs the routed slew list has a load of ``clkbuf_3_3_0_clock_read_tap_6`` worse, at 61.2 ps. The register was the worst pin that the ECO cannot mend. The message and the code comment put the register 55.8 um below the other six, while row E1 gives 55.8 um from the copy and about 48 um below the six, and the stage reads 55.4 um from the copy's centre. "No cell added" holds for the pass, but the trims rose from 5,001 to 5,002. The other figures match the logs: 192 moved, 12.2 um to copy 8_0, 48.4 to 17.5 ps (typical) and 61.3 to 24.6 ps (slow) at the register, worst slow pin 61.3 to 53.2 ps, setup +0.1 ps (+0.6), hold +9.8 ps (+9.9) and 7,290 hold buffers (7,327).
     - minor
     - Correct the code comment and state the figures this way in the run record.
     - The run record cts-17 states the figures this way. The commit message stays as it is. The code comment gives the figures this way since commit 3ca7c52.
   * - D7
     - Checked and found to hold. In both databases every one of the 7,168 table registers sits on a copy whose ENA traces through buffers to its own entry's enable driver, and the 128 entries have 128 distinct drivers. Exactly 192 registers changed copies, as the log says. Every copy drives 1 to 8 registers, and its CLK traces through trims and its entry tap to ``u_gate_buffer.entry_icg``. No gate is added (1,360 clock gates in both), and no register leaves the buffer region's gate, so the gated share cannot change. The loops iterate over copies of the dictionaries, so changing ``copy_members`` inside them is safe, and a register moves at most once. Restitching reads each flop's clock net from the database after the hand-off (2,528 links between clock nets against 2,549, 1,666 SI hold buffers against 1,679). At the slow corner the latest register is 318.8 ps (319.8 ps), the earliest 239.1 ps in both and the mean 303.0 ps (303.1 ps). The latest fast-corner register is 216.1 ps (216.2 ps), the trim target is 310.7 ps in both, and the measured hold at the fast corner is 9.6 ps (7.8 ps). The setup path at +0.1 ps ends at ``u_table.head[26]`` and involves no moved register.
     - none
     -
     - Not checked: the routed clock-pin slew at the typical corner, which is the reason for the change, and the clock report (skew by its definition, port registers, shift mode).

Log removal change
==================

Rows L1 to L10 come from checking the log removal change of release 1.4 before its RTL was built: the register protocol in *Interface* (sections Registers, Reading the log and Where requests meet) and *Specification* (sections Registers and event log, Resets and RTL freeze), the RTL patch, the ECO's design file and sign-off configuration, against the requirements. The RTL was read and linted, not simulated. The testbench patch was written after this check, from the same documents.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The testbench is not patched. The ECO's bench expects ID version 8'h01, expects a read to remove its entry, and lets the mgmt reset sweep lose an entry, so it fails on the patched RTL and tests nothing of the new protocol.
     - serious
     - Patch the bench and the model for the protocol: the host procedure of Reading the log in every log read, the new ID, the refused removals, and a sweep of ``mgmt_rst_n`` over every cycle of a read and of a removal.
     - Fixed by the bench patch: ``test=registers`` (ID, repeated read, removal before a read, second removal, removal after a core reset, removal on an empty log), ``test=resets`` (LOG_COUNT falls by one after every finished removal) and ``test=log_sweep``. The model's log protocol is tested by ``model/test_model.py``. The bench and model changes are in ``tb/`` and ``model/`` since commit 2f80389.
   * - L2
     - Reading the log relies on the host keeping the entry from step 1 and its place in the procedure across ``mgmt_rst_n``, and no document says so. A host that starts again at step 1 after a performed removal loses the removed entry.
     - moderate
     - State the requirement on the host, and that the block cannot close the case because it cannot tell which entry the host holds.
     - Fixed in *Interface*, section Reading the log. ``test=log_sweep`` models a host that keeps its state. A host that does not is not tested, because it loses entries by design.
   * - L3
     - The plan of the ECO is missing: its size, the slack of the new removal path into ``LOG_COUNT`` and the read pointer, and where the mark flop is clocked and scanned.
     - moderate
     - Write the plan with the cell budget from the synthesized difference, the mark flop's clock gate and scan chain, and the timing of the changed paths.
     - *Log removal ECO* gave the plan, the mark register's clock leaf and scan place, and the planned size, but its route never converged (runs eco-log-01 to eco-log-05). The change is now built from synthesis (commit 2f80389), so the mark register is clocked, scanned and timed by the flow like every other register, and the sign-off times the changed paths with the rest.
   * - L4
     - The ECO's sign-off configuration lacks the crossings, allowances, inserted scan, port budgets and power workload of the release configuration, and has no ``[frozen]`` table or goals.
     - moderate
     - Carry the release configuration's entries over, add ``[frozen]`` on release 1.3's final database and the ECO's goals.
     - ``signoff/ect_eco_log.toml``, which judges the ECO only at commit b4c3c16 and has never judged a layout. The layout built from synthesis is judged by ``signoff/ect.toml``.
   * - L5
     - The mark cannot be set while the log is empty, so "a read of an empty log clears the mark" describes a mux term that never changes the flop and costs ECO cells.
     - minor
     - Set the mark only when a read returns an entry, and say so.
     - Fixed in the RTL patch and in *Interface*.
   * - L6
     - Reading the log does not say what the host does after a read that returns 0 or is refused. Taken literally, the host records an entry of 0.
     - minor
     - Say that such a read means no entry is waiting and that step 2 is skipped.
     - Fixed in *Interface*. ``test=registers`` checks that a removal on an empty log is refused.
   * - L7
     - The row for a read and ``mgmt_rst_n`` calls the read abandoned after ``reg_ack`` has risen, and promises the same entry where the abandoned read was not performed.
     - minor
     - Say that an answered read is complete, and what a repeated read returns in each case.
     - Fixed in *Interface*. ``test=log_sweep`` sweeps the reset over every cycle of a read.
   * - L8
     - Reading the log says that every other register is the same in both releases, but ``ID`` differs in its version.
     - minor
     - Name the version.
     - Fixed in *Interface*. ``test=registers`` checks the ID.
   * - L9
     - Where requests meet has no row for a removal under both resets and none for a removal with entries held but none read since the last removal.
     - minor
     - Widen the removal row to any removal with no marked entry and add a row for both resets.
     - Fixed in *Interface*. ``test=registers`` covers a removal before any read. Both resets during a removal are not swept by the bench.
   * - L10
     - The release notes, the README and ``signoff/pending`` still give ``log_pop_on_mgmt_reset`` as open with the old plan of a receipt before the pop.
     - minor
     - Scope the pending row to release 1.3 and describe the mark in a release 1.4 section of the release notes.
     - Fixed: release 1.4 is signed off (run fresh-19), the row has left ``signoff/pending``, and the release notes describe the mark under release 1.4.
