Release 1.2
===========

Release 1.2 is run clean-04's layout (RTL frozen at 9a17b81, flow at
commit d63c414). Its build ran from committed files in the clean clone
``/var/cache/ect-clean`` over three make calls, on 14 threads: synthesis
through routing in run clean-01 (commit de706ac), the ECO's shift pass and
three func rounds in run clean-03 (commit b8a3e1e), and the threshold step,
the last ECO step, the views, the sign-off run and the own checks in run
clean-04 (commit d63c414). Each call reran only the stages whose inputs
had changed, and every reused stage's inputs equal commit d63c414's.

Run clean-04: make signoff
--------------------------

``make signoff SIGNOFF_ARGS=--record`` ended with ``SIGNOFF PASS ect: 27
passed`` and every own check passing, with exit status 0
(``runs/clean-04.rst``). Its figures are in ``runs/signoff.csv``.

Run release-1.2: the release bars
---------------------------------

The clone was pulled to commit 329a019, which holds those figures and
changes no stage input, so ``make -n signoff`` listed no stage to rerun.
``signoff run signoff/ect.toml --release --out build/signoff-release`` on
the same build then ran from 04:36 to 05:18 UTC::

  PASS  slack        45 of 45 items passed, 501 s
  PASS  record       20 of 20 items passed, 0 s
  figures: ... setup_slack_ns=0.012018 hold_slack_ns=0.0036 ...
  SIGNOFF PASS ect: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release run's figures equal run clean-04's: func setup +12.0, +114.3
and +165.7 ps at the slow, typical and fast corners, hold +3.6 ps at the
fast corner in both modes, clock-pin slew 59.1 ps at the typical corner,
126.4 mW on the workload, static IR drop 1.59%, and 0 judged DRC markers in
the deck's 58 sampled windows of 288 (30,427 markers in 14 rules that stock
blocks break too).

``lock`` had nothing to compare in the clone, which has no locked copy of
the limits beside it.

.. image:: pictures/clean-04.png
   :width: 100%

What stays open
---------------

Nothing fails. ``signoff/pending`` keeps two rows under which nothing
fails, ``log_pop_on_mgmt_reset`` (a specified weakness) and
``limit_planned_cells`` (the locked limits plan 100,000 cells against the
requirements' about 50,000 placed instances). The release notes list the
known weaknesses, among them the thin hold and port register margins and
the findings on the last ECO step (*Design review*, rows I1 to I8).
