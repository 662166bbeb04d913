Run insertion-trunk-01: the latest-sink step with the trunk routed again, on run fresh-16's database
=====================================================================================================

Validation, not a build. A clone of commit 4c9fb59 with a build folder of
its own (``/var/cache/f16val``) took run fresh-16's last ECO round
(``6_eco_pick3.odb`` and its SPEF) and ran the threshold step and the
latest-sink step by hand, as the Makefile runs them, on 4 threads, while run
fresh-17 ran beside it; then ``flow/final.tcl`` for the GDS, and
``signoff run signoff/ect.toml --only routing`` with the pending file of that
commit.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - threshold step
     - 235 swaps; func setup -36.0 to +10.0 ps, hold +5.1 ps, as in run fresh-16
   * - latest-sink step, find
     - latest sink ``u_wr_path.mc_wr_data[237]`` at 375.7 ps; 31 trims to take off, as in run fresh-16
   * - latest-sink step, edit
     - 31 trims taken off; 134 trunk nets lose their wires, to be routed with the changed clock nets; the route stopped once on DRT-1231 at ``u_table.entry[68].stored[43]``'s SE pin, as in run fresh-16, and the second attempt left 0 violations (2,916 s in all on 4 threads)
   * - after extraction
     - func setup +6.7 ps (+10.1 ps in run fresh-16, whose step kept the trunk wires), func hold +4.1 ps, shift hold +4.1 ps; latest sink 374.4 ps, printed as a miss (27 pins), since this database has the stretched net of run fresh-16
   * - sign-off, routing only
     - ``FAIL routing 6 of 7 items passed``, the one failure ``nothing fails under the pending row ect:routing: remove the row``; the check's marker list is empty, against 12 M6 Metal Spacing markers on run fresh-16's database

So routing the trunk nets again with the changed clock nets leaves no marker
where keeping them left 12, and costs 3.4 ps of func setup on this database
through the trunk's new wires. Sign-off's other checks were not run on this
database.
