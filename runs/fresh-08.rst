Run fresh-08: the first build with the repaired log, stopped at global route
============================================================================

``flow/background.sh signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 2f80389 beside the lock, with a new, empty build folder, on 14 threads,
started at 18:01 UTC. It is the first build from synthesis with the log's
mark and removal in ``rtl/`` (*Specification*, section RTL freeze).

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Result
   * - synthesis and floorplan
     - 18:05
     - 61,995 synthesized cells (release 1.3: 62,306)
   * - placement and scan
     - 18:16
     - 53% utilization after placement; 16 chains of 59, 406, 945, 945, eight of 910, 767 and three of 768 flops
   * - clock tree
     - 18:24
     - 61% utilization
   * - route: pin access and global route
     - 18:52
     - **stopped**: ``route: global route leaves 16 overflow``

The global route ran three rounds of 30 congestion iterations, turning off the
non-default rule of ``buffer_clock`` and then of ``clock_buffer_entry_gate``
between them, and ended with::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              436376        238438           54.64%             1 /  0 /  4
  M4              678439        320170           47.19%             1 /  0 /  7
  M6              541702        226918           41.89%             1 /  0 /  5
  Total          3464991       1366019           39.42%             3 /  0 / 16

Every one of the 17 GCells in the congestion report is ``Horizontal
congestion`` with an overflow of one track, and all lie in one column,
x = 147.06 to 147.63 um, from y = 0 to 65.6 um: over ``u_buffer.ram[3]``
(x = 142.04 to 150.40 um, y = 19.68 to 53.28 um), where only M6 runs east to
west, and beside it above and below. The congestion map
(``pictures/fresh-08-congestion.png``) shows the column as the hottest band of
the die. The same place, with M6 derated at 0.20, was the overflow that set
M6's derating to 0.10 earlier (the comment in ``flow/route.tcl``).

Commit f59904d derates M4 by 0.10 instead of 0.15 and M6 by 0.05 instead of
0.10, which gives each GCell about one more horizontal track on those two
layers, and starts the next build (run fresh-09) from an empty folder. A
trial of the global route alone with the new derating on this run's clock
database, on 4 threads, ran beside it.

The scan chain lengths above and this run's placed database served run
scan-limit-01.

.. image:: pictures/fresh-08-congestion.png
