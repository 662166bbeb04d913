Run cts-20: entry gate copies cut at the macros' centre lines
=============================================================

A trial of the clock stage on run fresh-09's scan database
(``3_scan.odb``, commit f59904d), on 3 threads beside that run's third ECO
round, with ``ECT_KEEP_CHAINS=1`` and ``ECT_SKIP_REPAIR=1``, so that it builds
the tree and the copies and leaves the chains and the repair alone. Its
change is in ``flow/cts.tcl``: a tap slice that holds a macro is cut at the
macro's centre line before its registers are grouped by height, so that no
entry gate copy drives registers on both sides of a macro.

Why
---

In run fresh-09 the one clock driver over the ECO's slew target after its
first round was ``clock_entry_6_gate_6_0_cell``, an entry gate copy, which the
ECO's slew mend leaves alone. It read 59.3 and then 60.8 ps at the typical
corner after the routed rounds, against 60 ps. It sat on the north edge of
``ram[3]`` and drove seven registers on three sides of the macro
(*fresh-09* in the run records, section The clock pin that no round mends).

What it gave
------------

A script that reads every entry gate copy, the registers that its output
drives and the macros' outlines counted the copies with registers within
15 um west and within 15 um east of one macro, and the half-perimeter of the
box round each copy and its registers:

.. list-table::
   :header-rows: 1

   * - Database
     - Copies named ``clock_entry_*``
     - Registers on both sides of a macro
     - Half-perimeter under 20 / 20 to 30 / 30 to 40 / 40 um and more
     - Largest
   * - run fresh-09's clock stage
     - 1,210
     - 123
     - 535 / 310 / 238 / 127
     - 58.9 um
   * - this trial
     - 1,296
     - 3
     - 650 / 298 / 242 / 106
     - 53.1 um

The clock stage's own line::

  fresh-09: entry gates: 128 cloned into 1338 by slice
            164 registers handed to a nearer copy; 191 registers of 143 copies still lie more than 20 um from their copy, the farthest 42.7 um
  cts-20:   entry gates: 128 cloned into 1424 by slice
            164 registers handed to a nearer copy; 201 registers of 142 copies still lie more than 20 um from their copy, the farthest 36.1 um

The last trim pass gave the same latest branches at 311 to 312 ps in both.

What it does not show
---------------------

Clock-pin slew is known only once the route is extracted, so the trial does
not show that the worst pin falls under 56 ps; the copies are more, and ten
more registers lie over 20 um from their copy. The chains' restitching and
the repair did not run. The change is in the clock stage from the commit of
this record on, and no build has run with it.
