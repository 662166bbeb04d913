========================
Ironwork-ECT integration
========================

The translator ``ect`` is one flat ASAP7 block in an east-west strip. The memory controller abuts its north edge, the die-to-die adapter's bump field lies beyond its south edge, and the management and test ports are on its west edge. It runs on ``core_clk`` at 1.1 GHz and holds nine 128x64 buffer macros in a row across the middle of the strip and a 256x32 log macro at the west end. The function of every port is given in *Interface*, section Ports.

Outline
=======

The outline was fixed at RTL freeze, and later changes to the netlist raise the utilization instead of moving it. *Specification*, section Floorplan, derives it. The core leaves four rows (1.08 um) on each side for the pins and starts at (1.08, 1.08) um.

======  ==========  ===========  ===========
Part    Width (um)  Height (um)  Area (um^2)
======  ==========  ===========  ===========
Die     353.376     72.900       25,761.1
Core    351.216     70.740       24,845.0
======  ==========  ===========  ===========

West of the nine macro slices of 37.47 um, a 14 um column holds the log macro.

Pins
====

The signal pins lie on the die edge, 0.192 um deep, and the layers alternate from one pin to the next. Pins are placed by slice. Each data bit sits above the buffer macro of its host word, and the check bits and control pins sit over the check slice in the middle. The positions below were read from the floorplan database of run place-04.

=====  =====  ==============================================================  ======
Edge   Pins   Groups                                                          Layers
=====  =====  ==============================================================  ======
North  1,175  ``mc_*`` (1,173), ``core_clk``, ``core_rst_n``                  M3, M5
South  1,206  ``d2d_*``                                                       M3, M5
West   121    ``reg_*`` (84), ``mgmt_clk``, ``mgmt_rst_n``, ``scan_*`` (35)   M4, M6
East   0
=====  =====  ==============================================================  ======

``core_clk`` (x = 176.17 um) and ``core_rst_n`` (x = 177.18 um) are both on M5 at the centre of the north edge, with the check-symbol bits and the controller's control pins on either side. On the west edge the log macro splits the pins. ``mgmt_clk``, ``mgmt_rst_n`` and the register request pins are above it (y = 59.6 to 70.7 um). The register reply pins and the scan pins are below it (y = 2.2 to 13.4 um).

Each input pin that the block reads drives a single cell input. Placement puts a ``BUFx2_ASAP7_75t_R`` at the pin of every data input that reaches anything but a buffer or an inverter, and the clock stage does the same for the scan inputs that scan stitching joined straight to a flop. Hold repair therefore has a cell to work with between each pin and its register. The clock inputs are not buffered at the pin. ``core_clk`` and ``mgmt_clk`` each drive one input of their root mux (an AO22 cell), and ``scan_clk`` drives a repeater. In the database of run cts-14, 1,219 inputs have a port buffer, and the 33 register port inputs that the specification leaves unread drive nothing.

Clocks and modes
================

============  ======  ========================  ==============================  =====
Clock         Period  Setup / hold uncertainty  Pin                             Mode
============  ======  ========================  ==============================  =====
``core_clk``  909 ps  30 / 10 ps                north edge, centre              func
``mgmt_clk``  10 ns   300 / 10 ps               west edge, above the log macro  func
``scan_clk``  10 ns   300 / 10 ps               west edge, below the log macro  shift
============  ======  ========================  ==============================  =====

=========  ==============  ============  =======================================================
Mode       ``scan_mode``   ``scan_en``   Effect
=========  ==============  ============  =======================================================
func       0               0             Root muxes pass ``core_clk`` and ``mgmt_clk``. Reset
                                         synchronizers are in circuit. Clock gates follow their
                                         enables and scan flops take D.
shift      1               1             Both root muxes pass ``scan_clk``. Reset synchronizers
                                         pass the pins through. Every clock gate is forced on and
                                         scan flops take SI.
=========  ==============  ============  =======================================================

The other two combinations are neither constrained nor timed. You must treat ``scan_mode`` as static and change it only under both resets (section Test mode), because the root muxes switch between running clocks and the shifted state is not a valid functional state.

In func, ``core_clk`` passes a root mux and a root buffer to four regional clock gates and an ungated branch, and each of these drives a balanced spine of buffers along the strip. The insertion delay to each flop and macro clock pin must stay within 350 ps at the slow corner, to match the neighbours that share ``core_clk``. The latency to give those neighbours is the mean late arrival at the block's ``core_clk`` flops with extracted parasitics, 314.3 ps at the slow corner and 207.1 ps at the fast corner in release 1.4 (run fresh-19's clock report; *Clock trunk*, section Latency for the neighbours, gives release 1.3's by region). The table below is the placement estimate of run cts-14, kept for the mgmt and shift trees.

``mgmt_clk`` is asynchronous to ``core_clk``. It passes its own mux at the west end and a chain of delay buffers to a small tree for the 63 flops of the register port. The two domains meet only at the register handshake and at the reset synchronizers, and the constraints bound those crossings by one ``core_clk`` period without clock latency. The ``reg_*`` budgets count from the mgmt tree's own mean arrival, so the chain costs no slack in func. Note that the timing models carry the whole mgmt tree, chain included, into every ``reg_*`` arc.

In shift, ``scan_clk`` drives both trees from the west edge, and the handshake's synchronizers then cross between the two trees on one clock. The delay chain is there to bring the mgmt registers to the ``core_clk`` registers' mean in this mode. *Clock trunk*, section The mgmt_clk tree, describes how its length is set. ``scan_clk`` has no latency limit, since it runs at 100 MHz.

.. list-table:: Mean clock arrival at the flops, run cts-14, placement parasitics (ps)
   :header-rows: 1
   :widths: 15 20 35 15 15

   * - Mode
     - Clock
     - Tree
     - Slow
     - Fast
   * - func
     - ``mgmt_clk``
     - mgmt, with the delay chain
     - 397.6
     - 241.1
   * - shift
     - ``scan_clk``
     - ``core_clk`` tree
     - 474.1
     - 318.8
   * - shift
     - ``scan_clk``
     - mgmt, with the delay chain
     - 438.1
     - 271.2

Resets
======

Both resets are active low and assert asynchronously into a reset synchronizer in their domain, so you can drive them from any source. The other control flops take the synchronizer output as a synchronous reset.

==============  ==============  ===========================================================
Reset           Minimum length  Domain leaves reset
==============  ==============  ===========================================================
``core_rst_n``  40 ns           at the second or third ``core_clk`` edge after the pin rises
``mgmt_rst_n``  40 ns           at the second or third ``mgmt_clk`` edge after the pin rises
==============  ==============  ===========================================================

The minimum of 40 ns is four ``mgmt_clk`` periods or 44 ``core_clk`` cycles. You can release the two resets in either order. While the management side sees the core reset, it answers each access, and one pending when the reset began, with ``reg_err``, except as *Interface*, section Where requests meet, row "Register handshake and ``core_rst_n``", states.

While the core domain is in reset, the block drives ``mc_rd_credit``, ``d2d_wr_credit``, ``d2d_rd_valid`` and ``mc_wr_valid`` low and ignores every notice, valid and credit. Lines in flight are lost. The controller and the adapter must reset their credit state with ``core_rst_n`` and drive no notice, valid or credit that the block would sample before the fourth ``core_clk`` edge after ``core_rst_n`` rises. A ``mgmt_rst_n`` alone leaves the register port idle with ``reg_ack`` low, and the host must lower ``reg_req`` while it is asserted. See *Specification*, section Resets, and *Interface*, section Resets at the ports.

The signed-off layout, release 1.4, loses no log entry on ``mgmt_rst_n``: a ``LOG_DATA`` read marks the oldest entry and leaves it in the log, and only a ``LOG_DATA`` write removes a marked entry, so a host that repeats the access that the reset abandoned, as *Interface*, section Reading the log, asks, takes every entry once. Release 1.3, the layout before it, loses one: a ``LOG_DATA`` read that the reset abandons after the core side has performed it takes its entry out of the log, and the repeated read returns the next one.

Test mode
=========

Shift mode loads and unloads 16 scan chains on ``scan_clk``. You enter and leave it under both resets, in the order that the project's scan shift simulation of the final netlist uses:

#. Assert ``core_rst_n`` and ``mgmt_rst_n``.
#. Set ``scan_mode`` and ``scan_en`` to 1.
#. Hold both resets for at least 40 ns, then start ``scan_clk``.
#. Shift every chain at once from ``scan_in[i]`` to ``scan_out[i]``.
#. Stop ``scan_clk``, and set ``scan_en`` and ``scan_mode`` to 0 with both resets still asserted.
#. Hold both resets for at least 40 ns with ``core_clk`` and ``mgmt_clk`` running, then release them.

A bit reaches ``scan_out[i]`` after as many ``scan_clk`` cycles as chain i has flops, 945 for the longest chains. ASAP7's scan flop has only an inverted output, so each flop passes its bit on inverted, and a chain of odd length delivers it inverted.

==========  ==========================================  ============
Chains      Flops                                       Per chain
==========  ==========================================  ============
0           register port (``mgmt_clk``)                59
1           control and ungated (``core_clk``)          406
2 and 3     read                                        945
4 to 11     buffer                                      910
12          write                                       767
13 to 15    write                                       768
==========  ==========================================  ============

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The lengths come from the scan stage of run fresh-19, release 1.4's build, 12,706 flops in all (release 1.3: 405 in chain 1 and 12,705 in all); the scan stage stops if a chain would exceed 1,000 flops, and the floorplan check and the scan shift check the list again. The chains are stitched by location after placement, and the clock stage then changes the order within each chain so that the flops of one leaf clock net follow each other, without changing a chain's length or ports. The first stages of the two-flop synchronizers and the flops of the reset synchronizers are plain flops and stay out of the chains. The order of the flops in each chain is written to ``build/ect/scan_chains.txt``, which is not among the hand-off views.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, in one voltage domain. The supply pins are the 33 ``VDD`` and 33 ``VSS`` straps on M7, which run north to south over the full core height inside the outline (run place-04). You connect the top-level grid to them with vias from M8.

=====  ==========  =================================  ==========  ==========  ===================
Layer  Direction   Use                                Width (um)  Pitch (um)  Spacing (um)
=====  ==========  =================================  ==========  ==========  ===================
M1     horizontal  follow-pin rails                   0.018       0.54
M2     horizontal  follow-pin rails                   0.018       0.54
M5     vertical    straps, tied to macro M4 rails     0.12        5.4         0.072
M6     horizontal  straps                             0.288       5.4         0.096
M7     vertical    straps and supply pins             0.544       10.8        0.544
=====  ==========  =================================  ==========  ==========  ===================

The pitch is that of a ``VDD`` and ``VSS`` pair, and the spacing lies between the two straps of a pair, as the floorplan script sets them.

Routing layers
==============

Signals route on M2 to M7, and M1 carries only the rails and cell pins. The routing stage keeps clock nets on M4 to M7, and the clock trunk nets carry a non-default rule of three times the minimum width and twice the minimum spacing on M6 and M7. Nothing in the block is drawn above M7. The abstract covers M1 to M7 with obstructions over the whole outline, so the top level may route over the block on M8 and M9 only.

Port timing
===========

Budgets are the delays outside the block, measured from the mean clock arrival at the block's registers, with a minimum of 0. Inputs are driven by BUFx4_ASAP7_75t_R.

================================================  =====  ============  ===========  ============  =============================
Ports                                             Mode   Clock         Input delay  Output delay  Load
================================================  =====  ============  ===========  ============  =============================
``mc_*``                                          func   ``core_clk``  400 ps       400 ps        4 fF
``d2d_*``                                         func   ``core_clk``  480 ps       480 ps        10 fF
``reg_*``                                         func   ``mgmt_clk``  4.5 ns       4.5 ns        4 fF
``scan_in``, ``scan_out``                         func   ``core_clk``  400 ps       400 ps        4 fF
all but ``scan_clk``, ``scan_mode``, ``scan_en``  shift  ``scan_clk``  3 ns         3 ns          4 fF, ``d2d_*`` outputs 10 fF
================================================  =====  ============  ===========  ============  =============================

The scan ports carry nothing in func, because ``scan_en`` holds all flops on D. They get the controller's budget only so that no port is left without one, and the ports of the register port's chain then time as crossings under the bounds below.

The constraints take the reference from the sign-off tool's ``at_mean_arrival`` procedure, which picks the clock pin of the register closest to the mean arrival once the tree is built. You therefore need the sign-off tool installed to read ``constraints/func.sdc`` and ``constraints/shift.sdc``.

The budgets hold only while the port registers are clocked close to the mean. A register reached from an ``mc_*`` or ``d2d_*`` input, or reaching such an output, must be clocked within 35 ps of the mean arrival. *Clock trunk*, section Figures before routing, gives the estimate of run cts-14. In the layout of release 1.3 (run fresh-06) the 2,412 port registers lie within 29.6 ps of the mean at the slow corner and 32.2 ps at the fast corner.

In func both reset pins are bounded to their synchronizers by 909 ps with no hold check, and the register handshake by 909 ps in each direction, all without clock latency. In shift the resets and the ``core_clk`` and ``mgmt_clk`` pins are timed as data against ``scan_clk``, since the bypassed synchronizers pass the resets straight to the flops.

Hand-off views
==============

``make gds`` writes the views below to ``build/ect/views/``. It first rebuilds any stage whose inputs have changed, back to synthesis. The final stage then writes the layout views, and the parasitics and timing stage runs once for each corner. Each of these runs in an OpenROAD session of its own.

==============================================  ===========================================================================
File                                            Contents
==============================================  ===========================================================================
``ect.gds``                                     Layout streamed from the routed DEF with the kit's cell GDS
``ect.lef``                                     Abstract with the outline, the pins and the obstructions
``ect.v``                                       Routed netlist without the physical-only cells
``ect_physical.v``                              Routed netlist with every cell and its supply connections
``ect_slow.lib``, ``ect_fast.lib``              Func-mode timing models at SS and FF (libraries ``ect_slow``, ``ect_fast``)
``ect_slow.spef``, ``ect_fast.spef``            Extracted parasitics
``ect_func_slow.sdc``, ``ect_func_fast.sdc``    Func constraints at SS and FF, as sign-off reads them
``ect_shift_slow.sdc``, ``ect_shift_fast.sdc``  Shift constraints at SS and FF
==============================================  ===========================================================================

The kit ships no layout for the buffer macros (``fakeregfile_128x64``) or the log macro (``fakeram7_256x32``), so both are empty cells in ``ect.gds``. The GDS places them by name but defines no cell for them, and you must merge their layout at the top level. The physical-only cells are the masters without a signal pin, which are the fillers, decaps, taps and end caps.

============  ==============================================================================
Target        What it builds
============  ==============================================================================
make route    routed database, DEF, netlist and SDC in ``build/ect/``
make gds      the views above
make signoff  every stage, the whole sign-off run, and the project's own checks
============  ==============================================================================

Abstract
--------

``ect.lef`` holds the die outline, every signal pin on the edge and layer where the floorplan placed it (section Pins), and the ``VDD`` and ``VSS`` straps on M7 as supply pins. Each of M1 to M7 carries one obstruction over the whole outline, and so does each implant layer that the cells use. The signal pins lie under the obstruction of their own layer, as in the kit's macro abstracts, and the top level reaches them from outside the outline.

``write_abstract_lef`` draws each obstruction over the bounding box of the block's shapes. On the east edge, where there are no pins, that box stops at the core and leaves the 1.08 um margin open. The final stage therefore redraws every obstruction as the die outline.

Timing models
-------------

Each Liberty file is written in a session that loads only its corner, because with both corners loaded the fast model takes the slow clock-to-output and hides hold misses at the top level. It is written from ``constraints/func.sdc`` with ``set_driving_cell`` removed, because ``write_timing_model`` counts the clock port's driver into every arc. The clocks are propagated and their source latency is set to 0. ``write_timing_model`` lists ``VDD`` and ``VSS`` as signal inputs, so the stage rewrites them as ``pg_pin`` groups with a ``voltage_map``. No shift-mode model is written.

Note that the kit's extraction rules hold one RC model. Both SPEF files therefore carry the same parasitics, and the corners differ only in the cell Liberty.

The macros' Liberty is typical only, and the constraints derate it by 10%. Every arc of a model that rests on it is an estimate. These are the arcs of any port whose path starts or ends at a macro pin. The timing stage counts such ports in its log, on the line that ends in ``ports time against a macro``. On the current routed layout the count is 0 at both corners, because every port meets a register before it reaches a macro.

Constraints
-----------

The SDC files stand alone, so you can read them without the sign-off tool. Each is written by ``write_sdc`` in a session that reads ``constraints/func.sdc`` or ``constraints/shift.sdc`` as sign-off does, with one corner's Liberty, the extracted parasitics and ``::clock_tree_built`` set, so the clocks are propagated. The budget reference from ``at_mean_arrival`` is written out as a ``-reference_pin`` on the clock pin of the register nearest the mean arrival at that corner. This register can differ between corners, so each corner has its own file. Use the file of the corner that you are timing. Times are in ps and capacitances in fF, the units of the kit's Liberty, so read a cell library of the kit before the SDC.

Note that OpenSTA passes no clock edge through a clock gate whose SE is held high. The gated flops therefore have no ``scan_clk`` arrival in the shift session and are left out of the mean, while sign-off times them. The shift files can count the budgets from another register than sign-off does. The func files name the same register as sign-off.

Rebuilding the views
--------------------

To rebuild only the views from a routed database, run these commands from the project root with ``ECT_BUILD`` set to the build folder that holds ``6_final.odb`` and the DEF, netlist and SDC of the routing stage:

.. code-block:: bash

   ECT_THREADS=3 openroad -exit -no_init flow/final.tcl
   ECT_THREADS=3 ECT_CORNER=slow openroad -exit -no_init flow/corner_views.tcl
   ECT_THREADS=3 ECT_CORNER=fast openroad -exit -no_init flow/corner_views.tcl
   python3 scripts/check_views.py --views $ECT_BUILD/views

Each corner session starts two more sessions, one for each mode's constraints. With three threads the final stage takes about a minute and each corner about 8 minutes.

The DEF must be a file in the build folder and not a link, because KLayout looks for the LEFs relative to the DEF's real folder. Without them it drops the routing vias with only a warning, so the final stage stops on that warning.

Checking the views
------------------

``scripts/check_views.py`` reads the views back and compares them with the ports of ``rtl/ect.sv``, with every bus expanded to its bits. The RTL is the reference because the scan ports are declared there too. The check reports its progress, and it fails with a message for a missing or empty view, a line that it can't read, or any of the following:

* a port that is missing from the LEF, either Liberty file or either netlist, or that has another direction there,
* a pin that is not in the RTL, apart from ``VDD`` and ``VSS``, which must be supply pins on M7 in the LEF, ``pg_pin`` groups in the Liberty and ports of ``ect_physical.v`` alone,
* a pin that is not on the edge and layers that section Pins gives it,
* ``core_clk`` more than 1.0 um from the middle of the north edge, which is the span that the floorplan keeps for ``core_clk`` and ``core_rst_n`` on either side of the middle,
* an obstruction on M1 to M7 that does not cover the outline,
* a filler, decap or tap in ``ect.v``, or none in ``ect_physical.v``,
* an SDC that sources another file, lacks its mode's clocks or their propagation, or does not hold ``scan_mode`` at the mode's value,
* a SPEF without its header, a GDS cut short, a GDS cell that is placed but not defined (apart from the macros), or a macro that has layout.

To see the check fail, add ``--break``. It then checks a copy of the views in which the LEF has ``mc_rd_valid`` as an output, has no ``reg_err`` and has ``core_clk`` 5 um west, and the slow Liberty has ``reg_ack`` as an input.

Open items
==========

* Release 1.4, run fresh-19's layout (the flow of commit fb954ac, the RTL in ``rtl/`` with the log's mark and removal), is signed off: one ``make signoff`` from an empty build folder ended with ``SIGNOFF PASS ect: 28 passed`` and every own check passing (*Release notes*, release 1.4). The views that ``make`` builds from this commit are its hand-off.
* Release 1.3, run fresh-06's layout at commit 84d593d, was signed off (runs fresh-06 and release-1.3) and loses a log entry on ``mgmt_rst_n`` (section Resets); use release 1.4. Release 1.2, run clean-04's layout, was signed off in a build assembled over three make calls, and release 1.1, run eco-10's layout, was signed off with ECO rounds built by earlier commits and adopted. Release 1.0, the older layout of run eco-01, is not signed off.
* The GDS of release 1.0 breaks DRC, LVS and the router's rules, because the ECO stage wrote its database after extraction had re-encoded the wires. Do not merge that GDS into a tape-out.
* Small margins in release 1.4 (run fresh-19): hold +0.8 ps at the fast corner in func and shift, from ``u_ingress.line[302]`` into ``wdata_in[14]`` of ``u_buffer.ram[5]``, func setup +10.0 ps at the slow corner, the latest ``core_clk`` sink 340.2 ps against 350 ps, and port registers 30.9 ps from the mean against 35 ps at the slow corner. Clock-pin slew is 46.6 ps against 60 ps at the typical corner. A top that times the block flat can read hold inside it a few ps worse than the block does alone, so it should check hold at the block's inputs again, since +0.8 ps is what the block keeps on its own.
* The ``core_clk`` latency for the neighbours, the mean late arrival over the block's ``core_clk`` flops in func with extracted parasitics, is 314.3 ps at the slow corner and 207.1 ps at the fast corner in release 1.4 (run fresh-19's clock report). In shift the mgmt registers sit +7.5 ps and -19.1 ps from the core registers' mean. *Clock trunk*, section Latency for the neighbours, gives release 1.3's figures by region (304.3 ps and 197.3 ps); release 1.2 (run clean-04) had 305.1 ps and 198.3 ps, release 1.1 (run eco-10) 304.9 ps and 198.0 ps, and release 1.0 (run eco-01) 305.3 ps and 198.2 ps.
* The constraints set no clock slew limit. Only sign-off's electrical and clock-pin checks hold the tree's slew.
* In release 1.0 the clock trunk's non-default rule draws M6 and M7 wires at twice the minimum width, which breaks the kit's rules M6.W.3 and M7.W.3 at every short piece and jog of a trunk net. Since run cts-15 the rule draws three times the minimum width, and runs signoff-04 to signoff-07 found no marker in the deck's sampled windows.
