================
Log removal ECO
================

The log's mark and removal (*Interface*, section Reading the log) were first built as a functional ECO on release 1.3's routed database. The layout that now carries them is built from synthesis instead, with the change in ``rtl/`` (*Specification*, section RTL freeze), so the ECO is outside the build and CI. Its files stay in the tree: ``eco/rtl.patch``, ``eco/bench.patch`` and ``eco/design.json``, ``flow/eco_log_plan.py``, ``flow/eco_log.tcl`` and ``signoff/ect_eco_log.toml``. They run at commit b4c3c16, whose Makefile has the targets ``eco-log-src``, ``eco-log``, ``eco-log-views`` and ``eco-log-signoff`` and whose ``rtl/``, ``tb/`` and ``model/`` are release 1.3's, to which the patches apply. On the current tree the patches no longer apply, since their changes are in it.

The stage
=========

At commit b4c3c16, ``make eco-log`` runs the stage in ``build/ect_eco_log/`` from release 1.3's ``build/ect/6_final.odb``, which it reads and never writes:

1. Synthesis of the patched RTL with release 1.3's settings, ``build/ect_eco_log/synth.v``.
2. A dump of both netlists, and the plan (``flow/eco_log_plan.py``). Every register, macro and output port of the new netlist is compared with the database by the function of its data pins, first by structure, through buffers, inverter pairs, resizing and swaps of like pins, then on 4,096 random patterns from the cells' Liberty functions. The cones of the pins that differ are copied, reusing cells that Yosys proves equal, and the whole edit is proved against the new netlist before the plan is written.
3. The edit (``flow/eco_log.tcl``, mode ``edit``): the new cells and nets, the changed pins, the removed cells, their placement, the mark register's clock leaf and scan place, and the route of the changed nets.
4. Extraction, then one session per mode that times every corner.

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

The 20 pins are the data inputs of ``LOG_COUNT`` (9), the read pointer (8), ``held_err`` and the two ID bits of ``held_rdata`` that the version changes. Of the 1,670 register and macro pins whose logic synthesis mapped anew, the other 1,650 keep the same function on every pattern and are left alone. The sign-off's equivalence check would have proved them against the new netlist; it never ran on the ECO. The cones are larger than the RTL change, because the count and pointer logic is copied whole, since the new removal term reaches every bit of both.

Status
======

The route of the edit never converged: trials eco-log-01 to eco-log-05 left 297, 228, 212, 212 and 212 violations beside the log macro, and taking the wires off 150 and then 2,736 nets there gave 212 again (run eco-log-01's record). The stage never reached extraction, timing, views or sign-off, and ``signoff/ect_eco_log.toml`` has never judged a layout. Whether the 212 violations come from the edit or from a detailed route of release 1.3's database without any edit was not tested.
