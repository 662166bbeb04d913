Runs cts-09 to cts-12: clock tree trials on the place-03 scan database
=====================================================================

Run signoff-01 left three clock items open: 370.6 ps of insertion against
350 ps, 86.7 ps of clock-pin slew at the typical corner against 60 ps at the
table registers, and the mgmt tree about 340 ps ahead of the core trunk in
shift mode. These four trials ran the clock stage of the working tree on the
scan database of run place-03 (the cts-05 placement) on two threads, with
``ECT_SKIP_REPAIR=1``, so that only the tree was judged. Figures are at the
slow corner with placement parasitics.

.. image:: pictures/cts-09.png
   :width: 100%

Run cts-09 split every entry gate copy by height into copies of at most
eight registers (1,273 copies, up to 24 registers before) and added a delay
chain after the mgmt mux, sized to the core_clk mean in func. Its clock
report::

  slow   all       12669     317.2     348.0     330.4      30.7
  pass  func slow: insertion 348.0 ps, limit 350
  MISS  shift slow: mgmt tree 63 sinks, 359.4 to 371.4 ps, mean 362.9 ps, -138.4 ps from the core_clk registers' mean, limit 35
  MISS  shift fast: mgmt tree 63 sinks, 217.9 to 229.2 ps, mean 221.0 ps, -118.9 ps from the core_clk registers' mean, limit 35

The func match left the mgmt tree 138 ps early in shift, because scan_clk
reaches the core mux from the west edge about 110 ps after the mgmt mux. The
chain is now sized to the core mean plus that difference, which the clock
stage measures on the scan_clk repeaters.

The trim target is the latest mean arrival of any register tap or entry
gate, and the latest were entry gates under the central entry taps, which
drove up to 198 gate copies through three levels of leaf tree below spine
level 1. The other three trials attacked that branch:

.. list-table::
   :header-rows: 1

   * - Run
     - Change against cts-09
     - Latest in pass 1
     - Trim target, pass 1
     - Trim target, last pass
   * - cts-09
     - none
     - entry gates, slices 8 and 9
     - 330.1 ps
     - 338.5 ps (pass 5)
   * - cts-10
     - entry taps twice as dense (37 buffer-region taps)
     - entry gates, slice 8
     - 339.0 ps
     - 346.8 ps (pass 5)
   * - cts-11
     - entry taps on the gate's own net (spine level 0)
     - write register taps
     - 304.7 ps
     - 310.6 ps (pass 5)
   * - cts-12
     - BUFx16f in place of BUFx12f in the spine
     - entry gates, slices 8 and 9
     - 335.2 ps
     - 342.5 ps (pass 4, stopped)

Denser entry taps loaded the level-1 spine buffers further, and stronger
spine buffers loaded the gates, so both made the branch later. Hanging the
entry taps on the gate's net skipped a spine buffer that carried 52 to 57 ps,
and the write registers set the target from then on, 25 to 30 ps lower. The
clock stage now hangs entry taps on level 0.

Run cts-11 stopped after its trims with ``STA-0341 incomplete command at end
of file``, because the stage script was edited while it ran. OpenROAD reads
a script as it goes, so a stage's scripts must not change during its run.
Its restitching, repair and clock report were not reached. Runs cts-10 and
cts-12 were stopped by their process ids once their trend was clear.
