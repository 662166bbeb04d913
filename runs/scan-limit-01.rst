Run scan-limit-01: the scan chain limit checks, each on a good and a bad input
==============================================================================

Three checks hold the chains to *Specification*, section Scan: sixteen
chains of at most 1,000 flops. Each was run on the placed database and the
chain list of run fresh-08 (``3_place.odb`` and ``scan_chains.txt``, written
by the scan stage at commit 2f80389), and on a bad input made from them.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Check
     - Input
     - Result
   * - ``scripts/check_floorplan.tcl`` with ``ECT_CHAINS``
     - run fresh-08's chain list
     - ``16 chains for 16 scan port pairs, 12706 flops, longest 945, limit 1000``, ``check_floorplan: pass``, exit 0
   * - ``scripts/check_floorplan.tcl`` with ``ECT_CHAINS``
     - the same list with chains 4 and 5 listed as one chain of 1,820 flops
     - ``FAIL chain 4 (buffer) has 1820 flops, over the 1000-flop limit``, ``FAIL 15 chains listed for 16 scan port pairs``, exit 1
   * - ``scripts/check_floorplan.tcl`` without ``ECT_CHAINS``
     - no chain list
     - ``FAIL ECT_CHAINS names no chain list``, exit 1
   * - ``scripts/scan_shift.py --join``
     - run fresh-08's chain list, the two longest chains (2 and 3) listed as one
     - ``1 of 15 chains over the 1000-flop limit (chain 2), the longest at 1890 flops``, ``scan_shift: FAIL``, exit 1, before any simulation
   * - ``flow/scan_stitch.tcl``
     - run fresh-08's placed database with ``scan_in[15:8]`` and ``scan_out[15:8]`` taken off, so that eight port pairs must hold 12,706 flops
     - ``Error: ... scan stitch: longest chain 2427 flops, over the 1000-flop limit; 16 chains would fit the limit, and the block has 8 scan port pairs``, exit 1

The run of ``scripts/scan_shift.py`` on the good list with its simulation is
part of the own checks of run fresh-08. The scan stage with all sixteen port
pairs gave the lengths 59, 406, 945, 945, eight of 910, 767 and three of 768.
CI runs the scan stage on its own placement and the floorplan check on the
list that it writes, so a chain over the limit fails CI too; that part was not
run by hand, and CI's own run gives it.
