Runs place-04 and cts-13: the closure placement and tree
========================================================

This is the first pass of the closure flow: the outline fixed at the frozen
size, a tie cell for every tie load, a buffer at the pin of every data
input, 16 scan chains with the control and ungated flops in one group, and
the clock stage of commit fe9ac5b. Synthesis, floorplan, placement, scan and
the clock stage ran on 14 threads in build/ect.

.. image:: pictures/place-04.png
   :width: 100%

Placement met setup at the slow corner with ideal clocks::

  port buffers: 1208 inputs buffered at their pins
  worst slack max 1.3
  Design area 13203 um^2 53% utilization.

The floorplan gave each tie load its own cell (``RSZ-0042 Inserted 580 tie
TIEHIx1_ASAP7_75t_L instances``, 18 TIELO). The scan stage first built its
scan_en tree below a single load, because placement had put a port buffer
on scan_en, and the tree's 12,837 loads were left to ``repair_design``. The
stage now starts below that buffer, and the second scan run gave 411 leaf
buffers below 18 spine buffers, as before. Chains per group::

  mgmt        59 flops in  1 chains: 59
  control    405 flops in  1 chains: 405
  read      1890 flops in  2 chains: 945 945
  buffer    7280 flops in  8 chains: 910 910 910 910 910 910 910 910
  write     3071 flops in  4 chains: 767 768 768 768

.. image:: pictures/cts-13.png
   :width: 100%

The clock stage hung the entry taps on the buffer gate's net, split the
entry gate copies into 1,355 copies of at most eight registers, and sized
the mgmt delay chain at 19 buffers. Its clock report with placement
parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-08 (route-01)
     - cts-13
   * - Trim target, last pass
     - 337.5 ps
     - 319.8 ps
   * - Insertion, slow
     - 348.0 ps
     - 328.2 ps
   * - Skew, slow and fast
     - 26.5 ps, not measured
     - 49.9 ps, 40.1 ps
   * - Port registers from the mean, slow
     - not measured
     - 10.0 ps
   * - Mgmt tree from the core mean, shift, slow and fast
     - -340 ps (signoff-01, routed)
     - -32.1 ps, -48.4 ps
   * - Worst slew in the tree, slow
     - 133.4 ps (route-01, routed)
     - 227.2 ps at ``clock_buffer_entry_tap_13/A``
   * - Hold buffers after repair
     - 6,824
     - 6,683 (SI 1,708, D 1,135, other 1,794, in strings 2,046)
   * - Setup and hold after repair, placement parasitics
     - -19.2 ps, not recorded
     - -14.4 ps, +8.4 ps
   * - Gated share, SLVT share
     - 99.0%, 11.3% (route-01)
     - 99.0%, 14.2%

The mgmt chain was sized from scan_clk's arrival at the two mux inputs
timed as data (96.8 ps), and the shift-mode clock report shows the true
difference 32 ps larger, with a further 16 ps lost at the fast corner
because a BUFx4f keeps less of its delay there than the trunk does. The
ECO stage now trims the chain from the shift clock report at both corners.
The buffer gate drives two spine buffers and eleven entry taps, and its
net's slew of 227.2 ps is the worst in the tree. Run cts-14 gives the entry
taps a twin of that gate.
