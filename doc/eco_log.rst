================
Log removal ECO
================

Release 1.4 changes how the host takes entries from the event log (*Interface*, section Reading the log). The change is built as a functional ECO on release 1.3's routed database, so that the RTL, testbench and flow of release 1.3 stay as they were signed off and ``make`` still rebuilds release 1.3 byte for byte. Only the log's control logic, one new register and the nets around them change.

Sources
=======

``rtl/``, ``tb/`` and ``model/`` stay at release 1.3. The change lives in two patches:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Patch
     - Change
   * - ``eco/rtl.patch``
     - ``ect_event_log``: the mark register, removal by ``remove`` of a marked entry, and no pointer move on a read. ``ect_regs``: removal on a ``LOG_DATA`` write, ``reg_err`` on a removal without a mark, ID version 8'h02. ``ect``: the two new nets between them.
   * - ``eco/bench.patch``
     - The testbench takes every entry by the host's two steps, checks the new refusals and ID, and adds ``test=log_sweep``. The model gains ``EventLog``, the log's register protocol in both releases, with its own tests.

``make eco-log-src`` applies both to a copy in ``build/ect_eco_log/src/``. ``eco/design.json`` names that copy, and ``signoff/ect_eco_log.toml`` (configuration ``ect-eco-log``) judges it with the same locked limits as release 1.3.

The stage
=========

``make eco-log`` runs the stage in ``build/ect_eco_log/`` from release 1.3's ``build/ect/6_final.odb``, which it reads and never writes:

1. Synthesis of the patched RTL with release 1.3's settings (``flow/config.mk``, the same cells left out), ``build/ect_eco_log/synth.v``. This netlist is the sign-off's ``files.synth``, so the equivalence check proves the ECO's layout against the new RTL.
2. A dump of both netlists, and the plan (``flow/eco_log_plan.py``). Every register, macro and output port of the new netlist is compared with the database by the function of its data pins. Functions are first compared by structure, through buffers, inverter pairs, resizing and swaps of like pins. A pin whose structure differs is simulated on 4,096 random patterns from the cells' Liberty functions, and so is the database. Each register group draws its bits with one bias per pattern word, so that address decodes see all-zero and all-one values, and a pin whose new logic reads a register that the database lacks counts as changed. The plan copies the fan-in cone of each changed pin from the new netlist. It reuses every database net of the same structure, and every database net of the same simulated values once Yosys has proved the two equal. Gate and net names of the two netlists do not match, and register names do. The gates that then drive nothing are taken off. Before the plan is written, the edited database's logic at every changed pin and at the new register's inputs is proved equal to the new netlist's in Yosys, and the plan stops if any pin is left unproven.
3. The edit (``flow/eco_log.tcl``, mode ``edit``): the new cells and nets, the changed pins, the removed cells. Each new cell is placed at the mean of the cells it connects to. A target in a 5 um bin that is more than 45% full moves to the nearest bin within 15 um that is at most 35% full, because the cones otherwise pack beside the log macro's pins. The cells are legalized with two free sites on either side and every other cell locked. A new register is a scan flop. It takes the clock leaf and scan enable of the nearest register of its module, which for the log is a control-region leaf, and joins that register's scan chain just ahead of it. ``build/ect_eco_log/scan_chains.txt`` is the chain list with it. The rows are filled again, and only the nets whose pins changed lose their wires and are routed again, through the shared recovery from DRT-1231 (``flow/eco_route.tcl``). Where the router stops with violations, every signal net whose routing guides cross the box around them, widened by 2 um, loses its wires too and the route runs again, at most twice, since the router does not resolve conflicts among older wires of its own accord (trial runs eco-log-01 to eco-log-04).
4. Extraction, then one session per mode that times every corner and the paths through the new cells, and fails on a setup miss in func or a hold miss in either mode. The shift session writes ``build/ect_eco_log/6_final.odb`` and its files.

``make eco-log-views`` writes the hand-off views from it as the release does, and ``make eco-log-signoff`` runs the sign-off with the own checks beside it.

Planned size
============

The plan's figures come from the synthesized difference (trial run eco-log-02, on the release build of run fresh-07):

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Figure
     - Planned
   * - Pins whose function changes
     - 20
   * - Registers added
     - 1 (``u_log.marked``)
   * - Gates added
     - 113
   * - Cells removed
     - 98
   * - Nets with changed pins, to route
     - 204

The 20 pins are the data inputs of ``LOG_COUNT`` (9), the read pointer (8), ``held_err`` and the two ID bits of ``held_rdata`` that the version changes. Of the 1,670 register and macro pins whose logic synthesis mapped anew, the other 1,650 keep the same function on every pattern and are left alone. The sign-off's equivalence check proves them, with the rest of the layout, against the new netlist. The cones are larger than the RTL change, because the count and pointer logic is copied whole, since the new removal term reaches every bit of both.

Sign-off
========

``signoff/ect_eco_log.toml`` includes the same locked limits as release 1.3 and carries over its crossings, allowances, scan insertion, port budgets and power workload. Its ``[frozen]`` table starts from release 1.3's final database and keeps the ports, pin shapes and order, outline, placement and clock tree. The new mark register and the 98 gates that the plan takes off are listed under ``except``. Its goals are the planned sizes (at most 114 cells added and 98 removed, none moved) and setup and hold in each mode at each corner no more than 2 ps below release 1.3's. The own checks run on the ECO's database too: the clock report, utilization, the scan shift through every chain with ``build/ect_eco_log/scan_chains.txt``, the read latency, and the four-state reset check on the patched RTL (``scripts/reset_xcheck.sh --design eco/design.json``).

Status
======

The RTL and bench patches are done and pass (run log-sweep-01), and the plan is proved. The route of the edit has not converged: every trial left 212 or more violations beside the log macro, and taking the wires off 150 and then 2,736 nets there gave 212 again (runs eco-log-01 to eco-log-05), so the stage has not yet reached extraction, timing, the views or the sign-off, and no figure of release 1.4's layout exists. Release 1.3 stays the signed-off release.
