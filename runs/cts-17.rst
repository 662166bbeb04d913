Run cts-17: far registers handed to a nearer entry gate copy, at the clock stage
================================================================================

The clock stage of commit 84d593d ran on run fresh-03's ``3_scan.odb`` on 4
threads, in a build folder of its own (``/var/cache/ect-cts17``). After the
entry gates are cloned, a register that lies more than 20 um from its copy's
centre goes to the nearest other copy of the same entry whose centre lies
within 20 um of it and that drives fewer than eight registers, and both
copies are centred again. Unlike the split of run cts-16, it adds no cell.

::

  entry gates: u_table.entry\[13\].stored\[22\]$_DFF_P_ from clock_entry_13_gate_8_1 (55.4 um) to clock_entry_13_gate_8_0 (12.2 um)
  entry gates: 192 registers handed to a nearer copy, farthest register now 42.8 um from its copy

The database was measured with the read-only script of run cts-16, on
placement parasitics with the typical corner loaded as well.

.. list-table::
   :header-rows: 1

   * - Measure
     - fresh-03
     - cts-17
     - cts-16 (split)
   * - Entry gate copies
     - 1,355
     - 1,355
     - 2,000
   * - Farthest register from its copy
     - 55.7 um (267 copies with a register over 20 um away)
     - 42.8 um (178 such copies)
     - 16.6 um
   * - ``u_table.entry[13].stored[22]`` slew, slow and typical
     - 61.3 and 48.4 ps
     - 24.6 and 17.5 ps
     - 8.1 and 5.7 ps
   * - Worst register clock pin, slow corner
     - 61.3 ps
     - 53.2 ps (``u_table.entry[86].stored[1]``)
     - 50.7 ps
   * - Worst register clock pin, typical corner
     - 48.4 ps
     - 48.1 ps (a load of ``clkbuf_3_3_0_clock_read_tap_6``)
     - 48.1 ps
   * - core_clk latest register, slow corner
     - 319.8 ps
     - 318.8 ps
     - 321.3 ps
   * - Hold buffers
     - 7,327
     - 7,290
     - 7,747
   * - Setup and hold at the stage's end
     - +0.6 and +9.9 ps
     - +0.1 and +9.8 ps
     - -1.8 and +9.3 ps
   * - Design area
     - 15,132 um2
     - 15,132 um2
     - 15,639 um2

The register that decided the block's clock-pin slew in every routed build
moves to a copy 12.2 um away, and the worst slow-corner register clock pin
falls by 8.1 ps, at no cost in gates (one trim more, 5,002) and 0.5 ps of
setup at this stage. 178 copies still have a register more than 20 um away,
since no copy of its entry with room lies near it, and how many of these the
centring after the hand-off made was not counted. The register lay 55.4 um
from its copy's centre at this stage, which row E1 gives as 55.8 um from the
copy and about 48 um below the copy's six other registers. In the routed
slew lists of runs fresh-03 and fresh-05 a load of
``clkbuf_3_3_0_clock_read_tap_6`` read 61.2 ps, worse than this register's
60.6 ps, but that buffer is one that the ECO's slew mend moves, and this
register was the worst pin that the ECO cannot mend. The typical corner's worst pin on these
parasitics is a register of the leaf buffer that the ECO's slew mend moves.
Note that placement parasitics read about 12 ps less than the routed block
at the typical corner, so only a routed build (run fresh-06) can show the
routed slew.
