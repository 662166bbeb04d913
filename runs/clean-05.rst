Run clean-05: the last ECO step with the review's fixes, on the same build
========================================================================

``flow/background.sh signoff SIGNOFF_ARGS=--record`` in the clean clone
(``/var/cache/ect-clean``, pulled to commit a892970), on 14 threads, from
05:20 to 07:24 UTC. Commit a892970 changes the last ECO step after
the check of rows I1 to I6 of *Design review*: the func session fails on a
latest sink over 350 ps, the hold rule takes off the larger of the trim's
slow and fast delays, a copy that drives a clock cell or whose trim hangs
on a shared net is left alone, and the trim list holds database names.
Make reran the threshold step, the last step, the views, the sign-off run
and the own checks, and reused everything before.

Result
------

The step chose the same trim and wrote the same layout as run clean-04::

  eco insertion find: ... trim clock_trim_4901_cell of 16.0 ps slow and 8.4 ps fast, setup in 390.8 ps, hold out 29.5 ps: taken off (197 s)
  eco insertion func: latest sink u_table.head[54]$_DFFE_PP_/CLK at 339.2 ps, limit 350 ps (171 s)

The final DEF and netlist equal release 1.2's byte for byte (``cmp``,
DEF header lines aside), and the step's extraction differs only in its
date line. The verdict::

  PASS  slack        45 of 45 items passed, 484 s
  SIGNOFF PASS ect: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own check passed and ``make signoff`` ended with exit status 0. The
clock report's text equals run clean-04's (insertion 339.2 ps, skew
67.3 ps), and the figures that ``--record`` wrote equal those in
``runs/signoff.csv``, so the file did not change. Release 1.2's layout is
therefore what the flow at commit a892970 builds.

Checks of the new code
----------------------

The limit check was seen to fail on a bad input before the run: the func
session on run clean-04's result with ``ECT_INSERTION_LIMIT=330`` stopped
with ``eco insertion: latest sink u_table.head[54]$_DFFE_PP_/CLK at 339.2
ps, over the limit of 330 ps`` and exit status 1. The branches for a copy
that drives a clock cell, for a trim on a shared net and for a bracketed
original gate did not arise in this layout and have not run.

Picture
-------

``make layout-picture`` drew this build's routed database afterwards, with
the macros, the registers coloured by clock region and the clock trunk
wires. Since the layout equals run clean-04's byte for byte, it is also the
layout of release 1.2.

.. image:: pictures/clean-05-layout.png
   :width: 100%
