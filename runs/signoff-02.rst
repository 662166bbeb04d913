Run signoff-02: the whole sign-off run on the ECO layout
========================================================

``make signoff SIGNOFF_ARGS=--record`` on run eco-01's database in
build/ect, at commit b15b733 with the open items of that time in
signoff/pending. The views stage ran first (``check_views: PASS``), and
the sign-off run took 34 minutes. Its verdict::

  SIGNOFF FAIL ect (not signed off): 20 passed; failed: crossings, routing, drc, lvs, sdc; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-01 (route-01)
     - signoff-02 (eco-01)
   * - Func setup, slow
     - -249.7 ps, 140 endpoints
     - -56.0 ps, 35 endpoints (u_syndrome[1] to the flow control's read_uncorrectable)
   * - Func hold, fast
     - -10.7 ps, 36 endpoints
     - -22.6 ps, 1 endpoint (u_buffer.ram[7] wdata_in[4])
   * - Shift hold
     - -285.9 ps, 251 endpoints (mgmt registers into core synchronizers)
     - -22.6 ps at the fast corner, 19 endpoints (the same macro input first), -1.9 ps at the typical corner on one SI
   * - Shift removal
     - -2.6 ps
     - -0.7 ps at the fast corner, 2 endpoints (core_rst_n to u_core_reset_sync)
   * - Slew over 320 ps
     - 392 pins, worst 15.84 ns
     - 2 pins at the slow corner (377.5 ps), 18 at the fast corner (324 ps)
   * - Ports without a buffer
     - 16
     - 0
   * - Clock-pin slew at the typical corner
     - 86.7 ps, 657 pins over 60 ps
     - 62.7 ps, 22 pins over
   * - Scan ports' func budgets (constrained)
     - 32 ports without
     - pass
   * - DRC, LVS, routing rules
     - pass
     - fail, see below
   * - Power, IR drop
     - 119.7 mW, 1.53% and 1.59%
     - 126.2 mW, 1.59%
   * - Wire, vias
     - 775.2 mm
     - 786.1 mm, 956,245

DRC, LVS and the routing rules failed on the layout itself. The GDS broke
V1.M2.EN.2 19,374 times, M3.S.6 1,653 times and five other rules a few to
185 times, 9 M2 shapes of the database were missing from it, and the
router's own rules found about 12,000 corner-spacing markers, where run
eco-01's detailed route had ended with none. The ECO stage wrote its
database after extracting parasitics in the same session. A DEF written
from run route-03's database before and after ``extract_parasitics`` shows
the cause: 5,815 line ends without extension before, 13,112 after, so the
extraction re-encodes the wires. The stage now writes its database before
it extracts.

Two items failed on the constraints. Crossings found ``scan_out[0]``, the
mgmt chain's output, taking ``u_reg_port.held_write`` in func, because the
func constraints now budget every scan port against core_clk. The sdc
check asked for a port entry with the scan ports' func budget, which the
limits do not give. The configuration now has both, with their reasons.

The mgmt tree's shift-mode offset, the mgmt-to-core synchronizer paths and
the reg_rdata output hold of signoff-01 no longer appear among the misses.

The own checks that the same ``make signoff`` ran afterwards:

==========================  =====================================================
Check                       Result on eco-01
==========================  =====================================================
``clock_report.tcl``        0 misses: insertion 348.4 ps slow, skew 73.9 ps,
                            trunk spread 19.5 ps, port registers within 30.6 ps,
                            mgmt tree +17.5 ps slow and -10.0 ps fast from the
                            core mean in shift, gated share 99.0%, SLVT 15.0%
``check_floorplan.tcl``     pass, starting utilization 50.8%
``utilization.tcl``         pass, 60.6% outside the macros and halos
``scan_shift.py``           pass, 16 chains, longest 945 flops, every chain
                            shifted through the routed netlist
``read_latency.py``         pass, 5 cycles at the ports of the routed netlist,
                            limit 10
``reset_xcheck.sh``         pass, 543 core_clk cycles, 0 unknown control
                            outputs after release
==========================  =====================================================

Every own check passed, and ``make signoff`` stopped with an error because
the sign-off run failed.
