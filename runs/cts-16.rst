Run cts-16: entry gate copies split by register spread, at the clock stage only
===============================================================================

A trial of the lasting fix of *Design review*, row E1: an entry gate copy
whose registers lie more than 20 um apart is split, so that no register is
left far from its copy. The clock stage (``flow/cts.tcl`` at commit 62f6e84
with the change below, not committed) ran on run fresh-03's ``3_scan.odb``
on 4 threads in 512 s, in a build folder of its own
(``/var/cache/ect-e1split-build``). A control run of the unchanged stage
on 4 threads reproduced run fresh-03's clock stage log exactly, so the
differences below come from the split alone. Nothing was routed.

The change
----------

Each slice's registers of an entry are still taken in order of height. A
new group starts when the group holds eight registers, or when the next
register would put two registers of the group more than 20 um apart
(Manhattan). The stage before cut a slice into equal groups of at most
eight, whatever their spread. By that measure 568 of run fresh-03's 1,355
copies span more than 20 um. Three other rules were counted on the same
placement and left more copies over 20 um (95, 471) or more copies (2,112).
The change is kept as a patch beside the build folder,
``cts-16-split.patch``.

Result
------

Both databases were measured by one read-only script on the stage's
placement parasitics, with the typical corner loaded as well.

.. list-table::
   :header-rows: 1

   * - Measure
     - fresh-03
     - cts-16
   * - Entry gate copies
     - 1,355 (107 with one register)
     - 2,000 (476 with one register)
   * - Largest register spread of a copy
     - 71.4 um (``clock_entry_13_gate_8_1``)
     - 20.0 um
   * - Worst register clock pin, slow corner
     - 61.3 ps (``u_table.entry[13].stored[22]``)
     - 50.7 ps (``u_recoder.data_delta[237]``)
   * - Worst register clock pin, typical corner
     - 48.4 ps (``u_table.entry[13].stored[22]``)
     - 48.1 ps (a load of ``clkbuf_3_3_0_clock_read_tap_6``)
   * - core_clk latest and earliest register, slow corner
     - 319.8 and 239.1 ps
     - 321.3 and 239.1 ps
   * - Clock cells (gates, trims, tree buffers)
     - 7,485
     - 10,155
   * - Hold buffers (on SI)
     - 7,327 (1,679)
     - 7,747 (2,173)
   * - Standard cell area
     - 12,139 um2
     - 12,645 um2 (+4.2%)
   * - Setup and hold at the stage's end
     - +0.6 and +9.9 ps
     - -1.8 and +9.3 ps

The split does what row E1 asks of it. ``u_table.entry[13].stored[22]``,
the register that decided the block's clock-pin slew in every routed build
so far, falls from 61.3 to 8.1 ps at the slow corner, and insertion and
skew move by about 1.5 ps. It does not lower the block's worst clock pin at
the typical corner on these parasitics, since the next one hangs on a leaf
buffer that the split leaves alone, and in run fresh-03 that buffer's
registers read 61.2 ps once routed, ahead of the entry copy's 60.6 ps.
Note that the placement estimate reads 48.4 ps at the typical corner where
the routed block reads about 60 ps, so the stage cannot judge the 57 ps
margin of a routed clock pin on its own parasitics.

The split costs 645 copies and 1,637 trims more, 420 more hold buffers,
mostly on scan links between the new clock nets, two points of
utilization, and 2.4 ps of setup at the end of the stage (one path into
``u_table.head[7]``, which is not behind an entry gate).

What was not done
-----------------

The split was not routed, put through the ECO stage or signed off, and it
is not in the flow. Judging it needs a whole build, which did not fit
beside run fresh-05 on this machine. Grouping the registers in two
dimensions rather than by height first could save some of the copies with
one register.
