=========================
Ironwork-ECT clock trunk
=========================

``core_clk`` enters on M5 at the centre of the north edge and reaches 12,650 flops and 19 macro clock pins. A root mux and a root buffer drive four regional clock gates and an ungated head, and the buffer region has a second gate that serves the line table alone. Each of these drives a spine, a balanced binary tree of buffers along the strip, and the tree builder makes only the leaf trees below the spine's taps. ``mgmt_clk`` has its own mux, a short leaf tree and a delay chain for shift mode. The stage is ``flow/cts.tcl`` and the measurement is ``scripts/clock_report.tcl``. Both find their objects by query and run unchanged on a new placement.

Structure
=========

Root and gates
--------------

The root mux ``u_core_clock_mux.mux`` is placed under the ``core_clk`` pin, 1 um inside the core's north edge. The root buffer ``clock_root`` sits 2 um above the trunk row, which runs at y = 57 um in the north band, just clear of the macro halos. The gates and the ungated head are placed side by side on the trunk row, centred under the root:

===========================  ===========  =====================================
Cell                         Offset (um)  Drives
===========================  ===========  =====================================
``u_gate_read.icg``          -6.0         read spine
``u_gate_buffer.icg``        -3.0         buffer spine, register and macro taps
``u_gate_buffer.entry_icg``  -1.5         buffer entry taps
``clock_ungated``            0            ungated spine
``u_gate_write.icg``         +3.0         write spine
``u_gate_control.icg``       +6.0         control spine
===========================  ===========  =====================================

The twin ``u_gate_buffer.entry_icg`` is added by the stage. It shares CLK, ENA and SE with ``u_gate_buffer.icg``, and the region keeps one enable. With one gate for both, the gate's net carried two spine buffers and eleven entry taps at 227.2 ps of slew (run cts-13). The enable registers stay where placement put them.

Spine and taps
--------------

Below each gate the spine has four levels. Level n, from 1 to 3, has 2^n buffers at the centres of 2^n equal slices of the core width, and level 4 holds up to 16 taps, one per slice. Every path from a gate to a tap therefore has the same wire lengths (about 88, 44, 22 and 11 um). The stage moves each load of a gate to the tap of its slice, and each kind of load gets taps of its own:

===============================  ===================  ==========================  ================================================
Tap                              Parent               Loads                       Below the tap
===============================  ===================  ==========================  ================================================
``clock_REGION_tap_N``           spine level 3        flops                       a leaf tree from the tree builder
``clock_buffer_entry_tap_N``     the twin's net       entry gate copies in N      a leaf tree to the copies, which drive the flops
``clock_REGION_macro_tap_N``     spine level 3        macro clock pins            nothing, the tap drives the pins
===============================  ===================  ==========================  ================================================

Entry taps hang on the twin's net (spine level 0) because their flops sit one gate further down than those of a register tap. Hung on level 1, the entry branch was the latest in the block and set the trim target at about 330 ps, and on level 0 the target fell by 25 to 30 ps (trial runs cts-09 and cts-11). Macro pins get separate taps because the tree builder puts macro sinks on a separate tree that it does not balance against the flops. A spine buffer left without loads is removed, and the control and ungated spines keep only the branches that reach their flops. In run cts-14 the taps are:

=========  =============  ==========  ==========  ========================
Region     Register taps  Entry taps  Macro taps  Spine buffers removed
=========  =============  ==========  ==========  ========================
read       16                                     0
buffer     9              11          9           0
write      16                                     0
control    2                          1           11
ungated    9                                      4
=========  =============  ==========  ==========  ========================

Entry gates
-----------

Each of the 128 table entries clocks 56 registers, which placement spreads over 130 to 240 um of the table. The stage clones each entry gate for every tap slice that holds some of its registers, sorts a slice's registers by height and splits them into groups of at most eight. Each copy is placed at the centre of its group. A copy shares CLK and ENA with its original and takes SE from the ``scan_en`` leaf of one of its registers. The original keeps its name and its first group, and the copies are named ``clock_entry_E_gate_S_P`` for entry E, slice S and group P. Run cts-14 has 1,355 entry gates in all. Copies of up to 24 registers gave 86.7 ps of clock-pin slew at the typical corner against 60 ps (run signoff-01).

Since commit 84d593d the stage then hands a register that lies more than 20 um from its copy's centre to the nearest other copy of the same entry whose centre lies within 20 um of it and that drives fewer than eight registers, and centres both copies again. Groups cut by height alone had left ``u_table.entry[13].stored[22]`` 55.8 um from ``clock_entry_13_gate_8_1`` and about 48 um below the copy's six other registers. Once routed it read 60.6 ps at the typical corner, the worst clock pin that the ECO stage cannot mend. In run cts-17, 192 registers moved, that register went to copy 8_0 at 12.2 um, and 178 copies still have a register more than 20 um away, since no copy of their entry with room lies near it. A copy can then serve registers of two slices and hang on the entry tap of one of them (143 registers in run cts-17), so its name no longer gives the slice of every register. A copy keeps the SE that it took from its first register before the hand-off, which in 70 copies of run cts-17 is a ``scan_en`` leaf that none of its remaining registers uses. Every copy is trimmed on the mean arrival of its own registers as before (*Design review*, rows D1 to D7).

Trims
-----

After the leaf trees are built, the stage reads the mean late arrival at the slow corner of the sinks below each register tap, macro tap and entry gate copy. The target is the latest mean of a register tap or an entry gate copy. Each branch that is early gets ``BUFx4f_ASAP7_75t_SL`` trims in series ahead of its tap buffer or its gate's CLK pin, one per 18 ps of lag. A branch within 13.5 ps of the target gets none. Each trim drives a single input and adds about the same delay. The stage makes up to five passes, because the target rises by 1 to 2 ps with each pass (run cts-14). Entry taps are not trimmed, because the copies below one tap drive different numbers of registers. Run cts-14 placed 5,001 trims, and its last target was 310.7 ps (``clock_read_tap_1``).

The trims are set from placement estimates. Routed, a copy with one register far from it can come later than the rest: in run clean-03 ``u_table.entry[40].stored[30]``, 21.1 um from its copy ``clock_entry_40_gate_6_0_cell``, clocked at 350.1 ps at the slow corner, about 11 ps after every other sink. The last step of the ECO stage (``flow/eco_insertion.tcl``) therefore takes the last trim off each entry gate copy whose registers clock after 340 ps at the slow corner with extracted parasitics, where func setup into its registers and enable keeps 5 ps after the trim's slow delay, and func and shift hold out of its registers keep 5 ps after the larger of its slow and fast delays. It leaves alone a copy that drives a clock cell, and a copy whose trim hangs on a shared net, since that net's new route would move every other copy on it. It then routes the trim's input net to the gate, together with every trunk net, whose wires it takes off first, and the func check after the route prints a latest sink over the 350 ps limit as a miss with its figure and goes on; the own clock check judges the limit on the final database. In run clean-04 it took ``clock_trim_4901_cell`` (16.0 ps at the slow corner, 8.4 ps at the fast corner) off ahead of that copy, and the latest sink became ``u_table.head[54]`` at 339.2 ps in the step's own timing. In run fresh-06, the build of release 1.3, the latest sink read 337.5 ps before the step, so it took no trim off.

Stretched leaf nets
-------------------

The leaf trees and the trims rest on the stage's own wire model, from placement, which cannot see a net that the global router takes round crowded columns. In run fresh-16 the global router took ``clknet_1_0__leaf_clock_write_tap_6``, a BUFx12f driving 14 leaf buffers over a box of 19 by 33 um beside ram[3], over 181.5 um of wire, twice the length of any other net of the trees (149 um on M5). Its far leaves took 39.6 ps of wire delay at global route and 42.0 ps routed, where no other net of the trees took more than 15.0 ps, and their registers arrived up to 376.5 ps at the slow corner once routed, against the 350 ps insertion limit; the stage's model had put them at 311.1 ps (run fresh-15).

Since commit 4c9fb59 the routing stage therefore reads the leaf trees on the global routes' parasitics before its repairs (``flow/clock_split.tcl``). A net whose driver and loads are all cells of the tree builder, and whose wire delay to a load exceeds 20 ps at the slow corner, gets a copy of its driver (``clkbuf_split_N``) on the same input, at the centre of the loads that take more than 10 ps, and those loads move to it. BUFx4f_ASAP7_75t_SL trims (``clkbuf_split_N_trim_K``), one per 18 ps of lag, then bring the moved registers to the mean arrival of those left on the net, as the clock stage trims its taps. The stage's setup and hold repairs follow on the same parasitics. In a trial on run fresh-16's global-routed database (run clock-split-01), 5 of the 14 leaves moved to the copy, whose registers went from 338.9 to 301.2 ps on average against 301.5 ps for those left on the net, so no trim was needed, and the latest ``core_clk`` sink fell to 331.4 ps at global route.

Scan restitching
----------------

Once the tree is built, the stage restitches each scan chain so that the flops of one leaf clock net follow each other. Flops on one leaf differ by a few ps, and their SI links need few hold buffers. The leaf groups keep the order of their mean position in the scan stage's order, and each group is walked nearest first. Taking each group latest clock first made the SI wires 4.4 times longer and global routing overflowed (run cts-07). The chains keep their ports and lengths, and 2,549 links cross between clock nets in run cts-14. The stage rewrites ``scan_chains.txt`` in the new order. Toward each ``scan_out`` it moves only a pin that serves the chain's output alone, since a repair buffer on the old last flop's output can also drive logic, and it fails if any input pin other than SI changed its net (run fresh-13).

The mgmt_clk tree
-----------------

``mgmt_clk`` passes through its own mux, ``u_mgmt_clock_mux.mux``, beside the log macro at the west end. The tree builder makes a leaf tree below it for the 63 flops of the register port, and the stage then puts a chain of ``BUFx4f_ASAP7_75t_SL`` buffers (``clock_mgmt_delay_N``) between the mux and that tree. The chain is there for shift mode, in which ``scan_clk`` drives both trees and the register handshake's synchronizers cross between them. Without it the mgmt registers clocked about 340 ps before the core_clk registers, and shift hold missed by 285.9 ps (run signoff-01).

The clock stage sizes the chain in func at the slow corner. It times ``scan_clk`` as data to its input on each mux, which puts the core mux 96.8 ps behind the mgmt mux, and adds buffers until the mgmt mean arrival is the core_clk mean plus that difference. Run cts-14 ended with 18 buffers (19 in run cts-13). This sizing falls short in shift, where the clock report measures more than 35 ps between the two means at both corners (section Figures before routing). *Design review*, row C1, explains the gap.

``flow/eco_clock.tcl`` corrects the length on the routed database. It runs the clock report in shift on the extracted parasitics, reads the mgmt offset and the delay of one chain buffer at each corner, and adds or removes buffers at the chain's end to leave the smaller worst offset of the two corners. At least two buffers remain, and at most 12 are added.

In func the ``mgmt_clk`` budgets count from the mgmt tree's own mean, and the crossings between the two clocks are bounded with ``-ignore_clock_latency``. The chain therefore costs no slack in func, although it puts the mgmt registers 94.5 ps after the core mean at the slow corner (run cts-14).

Cells and layers
================

============================  ======================================  ================================================
Part                          Cell                                    Note
============================  ======================================  ================================================
Root mux                      AO22x2_ASAP7_75t_SL                     swapped from the synthesized cell
Root buffer                   BUFx16f_ASAP7_75t_SL
Regional gates and twin       ICGx8DC_ASAP7_75t_SL                    five gates
Entry gates                   ICGx4_ASAP7_75t_SL                      1,355 copies of 128 gates, at most 8 flops each
Spine, taps, ungated head     BUFx12f_ASAP7_75t_SL
Trims                         BUFx4f_ASAP7_75t_SL                     ``clock_trim_N``, 5,001 in run cts-14
Split copies                  the driver's cell                       ``clkbuf_split_N`` at global route, 1 in run clock-split-01
Mgmt delay chain              BUFx4f_ASAP7_75t_SL                     18 in run cts-14
Leaf trees                    BUFx4f, BUFx6f, BUFx8, BUFx12f (SLVT)   root buffer BUFx12f_ASAP7_75t_SL
Useful-skew buffers           BUFx4f_ASAP7_75t_SL                     ``eco_skew_N``, 2 in run eco-10
============================  ======================================  ================================================

The trunk nets carry the non-default rule ``clock_trunk``, which triples the width (0.096 um) and doubles the spacing (0.064 um) on M6 and M7. Until run cts-15 it doubled the width too, and a wire of twice the minimum width broke the kit's rule against M6 and M7 edges of an even multiple of the minimum width at every short piece and jog (M6.W.3 and M7.W.3 in run signoff-eco03). They run from the root mux output through the gates, the twin, the ungated head and the spine to the tap outputs. The leaf trees are built with ``-apply_ndr none``, and the entry gate outputs, the trims and the mgmt chain use the default rule too. The trunk cells are set FIRM after legalization, and later detailed placement leaves them where the stage put them.

The routing stage routes signals on M2 to M7 and keeps clock nets on M4 to M7, off the resistive lower layers on which routed leaf wires lengthened the earlier tree (section Budget). The rule names only M6 and M7, so a trunk wire that the router puts on M4 or M5 has the default width and spacing. The ECO stage routes every signal net and every trunk net again in each of its func rounds, with the same ranges. Its first rounds kept the trunk wires and routed the signal nets beside them, and the router held the new wires to a narrow wire's spacing from the wide trunk wires: run signoff-05 found 129 spacing markers on M6 and M7, each beside a trunk net. Routed in one session with the signal nets, the trunk had none (run eco-07). A clock net routed again beside kept trunk wires meets the same: in run fresh-16 the ECO's latest-sink step routed the input nets of the 31 trims that it took off so, and sign-off found 12 M6 spacing markers between them and ``clock_ungated``, ``clock_read_spine2_1`` and ``clock_buffer_entry_gate``, where the router had reported none. Since commit 4c9fb59, whenever a step of the ECO stage takes the wires off a clock net (the latest-sink step, the recovery of a route that leaves violations, and the restart after DRT-1231), every trunk net loses its wires too and is routed again with it (``clear_trunk_wires`` in ``flow/eco_route.tcl``).

The ECO stage also edits the tree below the taps. Before each func round, a session at the typical corner lists every clock driver whose register clock pins read over 56 ps of slew, and the round mends each one ahead of its repairs. An entry gate copy is left alone. A buffer behind it would make its registers, which are among the latest sinks, later still, and sizing it up to ICGx5 made ``clock_entry_13_gate_8_1_cell`` worse in run fresh-03, from 60.6 to 69.2 ps once it was legalized 4.5 um away and routed (*Design review*, row K3). A buffer whose loads all lie more than 20 um from it moves to their centre. Run eco-07 moved ``clkbuf_3_3_0_clock_read_tap_6`` and ``clkbuf_3_7_0_clock_read_tap_6`` this way, and both clock port registers. A buffer with only some loads that far away gets a clock buffer (``eco_clock_N``, BUFx4f_ASAP7_75t_SL) for them, unless it clocks port registers, and any other driver is sized up. The round reports where each moved or resized clock cell lands after legalization, and fails if a new buffer leaves a load on its old net. Up to commit 9abfb3f the buffer was never inserted, because the stage escaped the load pins' names twice (*Design review*, row E1), so the layouts of releases 1.1 and 1.2 hold no ``eco_clock`` cell. In every func round, ``flow/eco_skew.tcl`` delays the clock of capture flops whose setup slack is short while the paths that they launch and their hold at D and SI have slack to give. Each such group of up to eight flops on one leaf net gets a BUFx4f_ASAP7_75t_SL in front of its clock pins, about 18 ps at the slow corner, and no flop is delayed past the latest register's arrival or past 335 ps at the slow corner. The ceiling keeps a delayed flop clear of the latest sinks, since in run clean-04 a delayed ``u_table.head`` flop was the latest sink of the block at 339.2 ps. ``insert_buffer`` appends a number to the name given, so release 1.2's layout has two skew buffers, ``eco_skew_118777`` and ``eco_skew_218778``, on five ``u_table.head`` flops below ``clock_buffer_tap_8``. Release 1.3's layout (run fresh-06) has none, and no ``eco_clock`` cell either, since its ECO stage, which then added skew from the second round on, stopped after the first round and its slew session found no driver over 56 ps. Registers of ``mc_`` and ``d2d_`` port paths are left alone. The paths that this serves cross from one region's spine to another's, where the 5% derate takes about 45 ps from the unshared 300 ps of clock path even though the two flops clock within a few ps of each other (run eco-07).

Before routing, clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``) in the stage and in the report. The platform default of 51 ohm/um is more than twice what the trunk and the upper leaf wires see.

Budget
======

The limit is 350 ps of insertion delay to every flop and macro clock pin at the slow corner, so that the block matches the neighbours that share ``core_clk``. The plan spends 300 ps and leaves 50 ps for routing and for the difference between estimated and extracted wires:

==========================  ===========
Stage                       Budget (ps)
==========================  ===========
Root mux and root buffer    65
Regional gate               25
Spine, four levels          110
Leaf tree                   100
Total                       300
==========================  ===========

The trims lift the early branches to the latest one and spend the budget that those branches leave. In run cts-14 the latest sink arrives at 319.8 ps at the slow corner with placement parasitics, 30.2 ps inside the limit. On the earlier tree, with the entry taps on spine level 1, routing added 22.6 ps to the latest sink (run route-01 against the estimate of run cts-07).

Measurement
===========

``scripts/clock_report.tcl`` measures a database in func and in shift, each in a separate OpenROAD session that reads ``constraints/func.sdc`` or ``constraints/shift.sdc`` with propagated clocks. If ``ECT_SPEF`` names a SPEF, the report reads it at both corners. A routed database is extracted with the kit's rules, and the SPEF is written beside it as ``clock_report.spef``. A placed database gets wires estimated from placement, with clock wires on M5 as in the stage.

From the root mux on ``core_clk`` the report walks the tree through buffers, inverters and clock gates to the sinks, which are the flop and macro clock pins. A regional gate names the region of everything below it, and a sink above no regional gate is ungated. A sink belongs to the last tap buffer above it. The mgmt tree is walked the same way from its mux, through the delay chain.

Times are late arrivals of the rising edge, of ``core_clk`` in func and of ``scan_clk`` in shift, at each corner. The report forms the figures below from them:

==============  ===================================================================  ============  ===========================
Figure          Definition                                                           Limit         Override
==============  ===================================================================  ============  ===========================
Insertion       latest sink, func only                                               350 ps        ``ECT_TARGET_INSERTION``
Skew            latest minus earliest sink at one corner                             80 ps         ``ECT_TARGET_SKEW``
Trunk spread    spread of the mean arrivals of read, buffer, write and control       30 ps         ``ECT_TARGET_TRUNK_SPREAD``
Port registers  largest distance of a port register from the mean over all flops     35 ps         ``ECT_TARGET_PORT_OFFSET``
Mgmt offset     mgmt sinks' mean minus the core_clk flops' mean, held in shift only  35 ps         ``ECT_TARGET_MGMT_OFFSET``
Gated share     core_clk flops below a regional gate                                 at least 90%  ``ECT_TARGET_GATED_SHARE``
SLVT share      SLVT standard cells of all standard cells                            at most 32%   ``ECT_TARGET_SLVT_SHARE``
==============  ===================================================================  ============  ===========================

The sinks include the flops that the ECO stage delays on purpose (useful skew), so their delay counts in the skew of their region and tap. In run signoff-08 they set the 19.1 ps spread of ``clock_buffer_tap_8`` at the slow corner.

Port registers are the flops reached from an ``mc_*`` or ``d2d_*`` input or reaching such an output. The report also prints the worst slew over both corners at the tree pins and sinks. It holds that slew to a limit only when the mode's SDC sets ``set_max_transition -clock_path``. For each region it prints the sinks, the earliest and latest arrival, the mean and the skew. In func it also prints the sinks, the earliest and latest arrival and the skew of each tap. Everything is also written to ``clock_report.txt`` beside the database, and the report exits with 1 on any miss.

In shift the report leaves ``scan_en`` free, because OpenSTA passes no clock edge through an ICG whose SE is held at 1. The clock arc through the gate is the same either way.

Figures before routing
======================

The figures below come from run cts-14, the report on the database that the clock stage wrote from the scan database of run place-04. Wires are estimated from placement, and the macros' Liberty is typical only, so they are estimates. Times are in ps.

.. list-table:: Targets, run cts-14, placement parasitics
   :header-rows: 1
   :widths: 45 20 35

   * - Target
     - Limit
     - Slow / fast
   * - Insertion delay, func
     - at most 350 ps
     - 319.8 / 216.2
   * - Skew
     - at most 80 ps
     - 39.1 / 34.7
   * - Spread of the four gated regions' means
     - at most 30 ps
     - 4.7 / 12.2
   * - Port registers from the mean arrival
     - at most 35 ps
     - 15.8 / 19.1 (2,412 registers)
   * - Mgmt registers from the core_clk mean, shift
     - at most 35 ps
     - -36.0 / -47.5, missed
   * - Flops behind a regional gate
     - at least 90%
     - 99.0% (12,528 of 12,650)
   * - SLVT cells
     - at most 32%
     - 13.9% (10,991 of 79,016)
   * - Worst slew in the tree
     - none in the SDC
     - 151.8 at ``clock_buffer_entry_tap_13/A``

The worst port register is ``u_ingress.line[240]`` at both corners.

.. list-table:: core_clk arrival by region in func, run cts-14, placement parasitics
   :header-rows: 1
   :widths: 12 14 12 12 12 12 12

   * - Corner
     - Region
     - Sinks
     - Min
     - Max
     - Mean
     - Skew
   * - slow
     - read
     - 1,890
     - 290.7
     - 319.0
     - 301.9
     - 28.3
   * - slow
     - buffer
     - 7,298
     - 294.4
     - 319.8
     - 304.1
     - 25.4
   * - slow
     - write
     - 3,071
     - 290.8
     - 312.7
     - 301.4
     - 21.9
   * - slow
     - control
     - 288
     - 280.7
     - 310.5
     - 306.1
     - 29.8
   * - slow
     - ungated
     - 122
     - 295.2
     - 311.8
     - 303.4
     - 16.7
   * - fast
     - read
     - 1,890
     - 191.9
     - 216.2
     - 202.1
     - 24.4
   * - fast
     - buffer
     - 7,298
     - 181.5
     - 209.4
     - 194.1
     - 27.9
   * - fast
     - write
     - 3,071
     - 191.5
     - 207.5
     - 200.4
     - 16.1
   * - fast
     - control
     - 288
     - 190.3
     - 209.7
     - 206.3
     - 19.4
   * - fast
     - ungated
     - 122
     - 193.2
     - 203.6
     - 198.5
     - 10.4

In shift the same tree adds 171.0 ps (slow) and 121.6 ps (fast) to each sink for ``scan_clk``, which reaches the root mux over repeaters from the west edge. Skew, spread and port registers are the same as in func.

The report lists each of the 73 taps. The table below sums them by region and kind at the slow corner, with the tap of the largest skew in each group.

.. list-table:: Taps at the slow corner in func, run cts-14, placement parasitics
   :header-rows: 1
   :widths: 11 11 8 10 10 10 40

   * - Region
     - Taps
     - Count
     - Sinks
     - Min
     - Max
     - Largest skew
   * - read
     - register
     - 16
     - 1,890
     - 290.7
     - 319.0
     - 12.8 (``clock_read_tap_7``)
   * - buffer
     - entry
     - 11
     - 7,168
     - 294.4
     - 319.8
     - 24.5 (``clock_buffer_entry_tap_6``)
   * - buffer
     - register
     - 9
     - 112
     - 298.2
     - 309.4
     - 2.1 (``clock_buffer_tap_3``)
   * - buffer
     - macro
     - 9
     - 18
     - 296.7
     - 310.1
     - 0.1
   * - write
     - register
     - 16
     - 3,071
     - 290.8
     - 312.7
     - 13.4 (``clock_write_tap_3``)
   * - control
     - register
     - 2
     - 287
     - 280.7
     - 310.5
     - 29.8 (``clock_control_tap_0``)
   * - control
     - macro
     - 1
     - 1
     - 307.2
     - 307.2
     - 0.0
   * - ungated
     - register
     - 9
     - 122
     - 295.2
     - 311.8
     - 2.1 (``clock_ungated_tap_8``)

The latest sink is a table register below ``clock_buffer_entry_tap_6``. The earliest sink and the widest tap are both below ``clock_control_tap_0``.

Latency for the neighbours
==========================

The ``core_clk`` latency that the neighbours sharing the clock should use is the mean late arrival over the block's ``core_clk`` flops in func, at each corner, with extracted parasitics. The figures below come from the clock report on run fresh-06, the layout of release 1.3, in the own checks of its ``make signoff`` (commit 84d593d). Release 1.2, the layout of run clean-04, had a mean of 305.1 ps at the slow corner and 198.3 ps at the fast corner, release 1.1, the layout of run eco-10, 304.9 ps and 198.0 ps, and release 1.0, the layout of run eco-01, 305.3 ps and 198.2 ps.

.. list-table:: core_clk arrival at the flops in func, run fresh-06, extracted
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Corner, region
     - Sinks
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
   * - slow, all
     - 12,669
     - 304.3
     - 269.1
     - 337.5
     - 68.4
   * - slow, read
     - 1,890
     - 303.0
     - 282.1
     - 333.8
     - 51.7
   * - slow, buffer
     - 7,298
     - 307.7
     - 295.1
     - 337.5
     - 42.4
   * - slow, write
     - 3,071
     - 297.6
     - 276.6
     - 312.5
     - 36.0
   * - slow, control
     - 288
     - 293.3
     - 269.1
     - 300.3
     - 31.2
   * - slow, ungated
     - 122
     - 312.5
     - 304.4
     - 321.8
     - 17.3
   * - fast, all
     - 12,669
     - 197.3
     - 180.4
     - 229.5
     - 49.2
   * - fast, read
     - 1,890
     - 202.3
     - 184.8
     - 229.5
     - 44.7
   * - fast, buffer
     - 7,298
     - 196.2
     - 180.4
     - 218.2
     - 37.9
   * - fast, write
     - 3,071
     - 196.6
     - 181.8
     - 207.3
     - 25.5
   * - fast, control
     - 288
     - 196.9
     - 181.6
     - 202.5
     - 20.9
   * - fast, ungated
     - 122
     - 207.2
     - 201.6
     - 212.8
     - 11.2

Insertion is 337.5 ps at the slow corner against 350 ps, at ``u_table.entry[40].stored[30]`` below ``clock_buffer_entry_tap_6``, and 229.5 ps at the fast corner. The trunk spread is 14.4 ps and 6.2 ps, and the 2,412 port registers lie within 29.6 ps of the mean at the slow corner and 32.2 ps at the fast corner (worst ``u_ingress.line[240]`` at both). In shift, ``scan_clk`` reaches the same tree 166.9 ps (slow) and 117.3 ps (fast) later than ``core_clk`` does in func, over the repeaters from the west edge; skew and spreads are the same, and the mgmt registers sit +13.0 ps (slow) and -12.1 ps (fast) from the core registers' mean. In func they sit 118.1 ps and 60.9 ps after it, which the mgmt budgets, counted from the mgmt tree's own mean, do not see. The report's per-tap lines are in ``build/ect/clock_report.txt`` after ``make own-checks``. Every clock pin meets 60 ps of slew at the typical corner in run fresh-06 (53.4 ps at ``u_table.entry[85].stored[15]``); the SDC sets no clock slew limit, so the report prints the worst tree slew (160.7 ps at the input of ``clock_buffer_entry_tap_13_cell``) and holds it to none.

Running the stage
=================

The clock stage follows floorplan, place and scan, and the route, ECO and views stages follow it. Make reruns a stage only when the content of its inputs changes (scripts, constraints, settings and thread count) or those of a stage before it. The stage reads ``$ECT_BUILD/3_scan.odb`` and writes ``$ECT_BUILD/4_cts.odb`` with a picture beside it::

  ECT_BUILD=build/ect ECT_THREADS=14 openroad -exit -no_init flow/cts.tcl

After the tree, the stage repairs the slew on ``scan_en`` and ``scan_mode``, which the gate copies loaded further. It then repairs setup, and hold with a 10 ps margin, at both corners. In run cts-14 the repair left +0.6 ps of setup and +9.9 ps of hold slack with placement parasitics. It added 7,327 hold buffers, of which 1,679 end at SI pins, 1,168 at D pins and 2,989 drive other hold buffers.

For a trial of the tree alone, set ``ECT_SKIP_REPAIR=1`` to leave out the timing repair, which takes most of the stage's time. Set ``ECT_KEEP_CHAINS=1`` to keep the scan stage's chain order. A database written with either is not fit for the next stage. Note that OpenROAD reads a script as it runs, so a stage's scripts must not change during its run.

To measure a database, run::

  ECT_DB=build/ect/6_final.odb openroad -exit -no_init scripts/clock_report.tcl

``make own-checks`` runs the report on the final database with the other checks of the project.

Open items
==========

* The routed figures above come from run fresh-06, the layout of release 1.3, which runs fresh-06 and release-1.3 sign off. Its build ran as one make call from an empty build folder (*Release notes*, release 1.3). A second build of the same commit from an empty build folder (run fresh-07) gave the same layout, byte for byte.
* The ECO stage trims the mgmt delay chain (``flow/eco_clock.tcl``) and repairs hold in shift, in its shift pass and again before the last round's route. In run eco-07 it added three chain buffers; the shift offsets of +15.1 ps and -11.9 ps pass on run eco-10, and every shift hold check passes in run signoff-07.
* The SDC sets no ``set_max_transition -clock_path``, so the report prints the worst clock slew but holds it to no limit. Sign-off's electrical check holds the 320 ps Liberty limit, and its clock-pin slew check 60 ps at the typical corner.
* The trims toggle whenever their branch is open. Moving the lag that all copies below one entry tap share into one chain ahead of that tap would save cells and power (*Design review*, row C4).
* The trunk nets are not kept on M6 and M7. Clock nets route on M4 to M7 in both the routing and the ECO stage (*Design review*, row C5).
* The enable registers stay where placement put them, and the bound of 100 um from their gates (*Design review*, row R23) is neither enforced nor checked.
