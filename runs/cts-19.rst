Run cts-19: trial of design review rows D2 and D3 at the clock stage, not adopted
==================================================================================

A trial of the two open rows on the entry gate hand-off, on commit 3ca7c52's
clock stage with a patch that is not committed (kept beside the build
folder as ``/var/cache/ect-cts19/cts-19-d2d3.patch``):

* D3: the hand-off centres both copies again after each move and repeats
  its sweep until no register moves (at most ten sweeps);
* D2: each copy that lost or gained a register takes SE from the
  ``scan_en`` leaf of the lowest register that it keeps.

The stage ran on 14 threads on the ``3_scan.odb`` and the scan stage's
``scan_chains.txt`` of run fresh-07 (equal to run fresh-06's), in a build
folder of its own (``/var/cache/ect-cts19``), and the routing stage then
ran on its result up to global route. Both databases were measured with
the read-only script of runs cts-16 and cts-17 on placement parasitics,
with the typical corner loaded as well. The cts-17 column is the clock
database of release 1.3 (runs cts-17, cts-18, fresh-06 and fresh-07 wrote
it byte for byte).

::

  entry gates: 3 sweeps of the hand-off
  entry gates: 210 registers handed to a nearer copy; 265 registers of 149 copies still lie more than 20 um from their copy, the farthest 42.1 um

.. list-table::
   :header-rows: 1

   * - Measure
     - cts-17 (release 1.3)
     - cts-19 (trial)
   * - Registers handed to a nearer copy
     - 192
     - 210 in 3 sweeps
   * - Registers and copies beyond 20 um of the copy's centre (stage's count)
     - 299 of 166
     - 265 of 149
   * - Copies with a register more than 20 um from the placed copy
     - 178, farthest 42.8 um
     - 164, farthest 42.0 um
   * - Register clock pins over 56 ps, any corner
     - 0
     - 0
   * - Trims
     - 5,002
     - 5,045
   * - Hold buffers
     - 7,290
     - 7,320
   * - Setup and hold after the stage, slow corner
     - +0.1 and +17.8 ps
     - +0.4 and +18.3 ps
   * - Hold, fast corner
     - +9.6 ps
     - +9.6 ps

The routing stage on the trial's clock database read, against run
fresh-06's route of the release clock database:

.. list-table::
   :header-rows: 1

   * - At global route
     - fresh-06 (release 1.3)
     - cts-19 (trial)
   * - Overflow
     - 0
     - 0
   * - Before repair: setup, hold (worst of both corners)
     - -130.9 and -12.0 ps
     - -107.8 and -17.7 ps
   * - After the second repair pass
     - -46.4 and +0.2 ps
     - -33.3 and -3.7 ps
   * - Timing at global route, worst of both corners
     - +19.8 and -13.9 ps
     - +18.6 and +0.1 ps

The trial's route was stopped by its process id once global route had
written its timing, at the start of the detailed route, so nothing after
global route ran. Whether the better hold at global route comes from the clock change or
from a different course of the repairs was not examined, and one pair of
runs cannot separate them. The release's -13.9 ps is at a macro's write
data pin, which its ECO stage repaired.

Judgement
---------

The repeated sweep moves 18 more registers and leaves 14 fewer copies with
a register beyond 20 um, at the cost of 43 trims and 30 hold buffers, and reads no overflow, setup +18.6 ps and hold +0.1 ps at global route. No
register clock pin is near the 56 ps mark in either database, and run
fresh-06's routed worst is 53.4 ps at the typical corner. The change would
alter the netlist of release 1.3, which two clean builds have signed off,
and only a third clean build could check it. It is therefore not adopted,
and rows D2 and D3 stay open.
