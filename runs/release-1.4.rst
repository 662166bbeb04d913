Release 1.4
===========

Release 1.4 is run fresh-19's layout: the flow of commit fb954ac on the RTL
in ``rtl/`` with the event log's mark and removal. Its build ran as one make
call from an empty build folder: ``make signoff SIGNOFF_ARGS=--record`` in a
fresh clone of commit fb954ac beside the lock, with the new, empty build
folder ``/var/cache/ect-fresh19-build``, on 14 threads, from 23:47 UTC on
2026-12-31 to 03:58 UTC on 2027-01-01, 4 hours and 11 minutes, and it ended
with ``SIGNOFF PASS ect: 28 passed`` and every own check passing
(``runs/fresh-19.rst``).

Release run
-----------

``signoff run signoff/ect.toml --release --out /var/cache/release-1.4`` in a
clone of commit 83928a0 beside the lock, whose ``signoff/pending`` is empty
and whose ``runs/signoff.csv`` holds the figures that run fresh-19's
``--record`` wrote, on run fresh-19's build folder, from 04:06 to 04:23 UTC on
2027-01-01::

  PASS  lock, placement, size, structure, grid, design, crossings, bench,
        macros, equiv, coverage, parasitics, electrical, slack (45 of 45),
        corners, lvs, rtl, power, ir, gatesim, mutants, drc, routing,
        exceptions, clocks (13 of 13), constrained, sdc, goals
  PASS  record       20 of 20 items passed
  SIGNOFF PASS ect: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv`` and
passed on each of them.

Not run for this release: a second build of the same commit to compare the
layout byte for byte (release 1.3 had one, run fresh-07).
