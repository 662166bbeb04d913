Run cts-14: a twin gate for the table's entry taps
==================================================

With the entry taps on the buffer gate's net, that gate drove two spine
buffers and eleven entry taps, and its net had the worst slew in the tree,
227.2 ps (run cts-13, design review row C3). This run adds a twin ICGx8DC on
the same clock, enable and scan enable (``u_gate_buffer.entry_icg``) and
hangs the entry taps on its net. It is the clock stage of commit 2d30b28 on
the scan database of run place-04, on four threads, in build/ect2, while
run cts-13's routing went on in build/ect.

.. image:: pictures/cts-14.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - Figure, placement parasitics
     - cts-13
     - cts-14
   * - Trim target, first and last pass
     - 314.7 ps, 319.8 ps
     - 306.5 ps, 310.7 ps
   * - Insertion, slow and fast
     - 328.2 ps, 228.6 ps
     - 319.8 ps, 216.2 ps
   * - Skew, slow and fast
     - 49.9 ps, 40.1 ps
     - 39.1 ps, 34.7 ps
   * - Trunk spread, slow and fast
     - 5.2 ps, 1.6 ps
     - 4.7 ps, 12.2 ps
   * - Port registers from the mean, slow and fast
     - 10.0 ps, 9.3 ps
     - 15.8 ps, 19.1 ps
   * - Worst slew in the tree, slow
     - 227.2 ps
     - 151.8 ps
   * - Mgmt tree from the core mean in shift, slow and fast
     - -32.1 ps, -48.4 ps
     - -36.0 ps, -47.5 ps
   * - Hold buffers
     - 6,683
     - 7,327 (SI 1,679, D 1,168, other 1,491, in strings 2,989)
   * - Setup and hold after repair
     - -14.4 ps, +8.4 ps
     - +0.6 ps, +9.9 ps
   * - Area
     - 15,094 um2
     - 15,132 um2
   * - Gated share, SLVT share
     - 99.0%, 14.2%
     - 99.0%, 13.9%

The gate and its twin now each carry about half the load, and insertion
fell by 8.4 ps. The mgmt chain still misses its 35 ps limit in shift at both
corners, since it is sized the same way, and the ECO stage trims it on the
routed database. This database went on to routing in build/ect2.
