Run ci-01: time of the CI run
=============================

``.ci/run`` ran on a fresh clone of commit 3c42919 with an empty HOME, on the
15-core machine while other placement and clock runs were using about half of
it. It passed::

  ci: passed in 15 minutes
  real	15m47.659s

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Model self-test
     - 3 s
   * - Sign-off ``design``, ``bench`` and ``mutants`` (beside the flow)
     - 23 s, 102 s and 294 s
   * - ORFS synthesis (beside the sign-off steps)
     - 7 min 48 s, 354 s of it in ABC
   * - Floorplan and plain global placement on 15 threads
     - about 3 min
   * - ``signoff run --early`` on the placed database
     - about 3 min 15 s
   * - Floorplan and scan check
     - 2 s

The run is within the 20-minute aim. The log showed that ORFS ran its Yosys
script twice at the same time, because the parallel CI make passed its job
slots to the ORFS make, which then built two synthesis targets at once. The
Makefile now calls ORFS with ``-j1``. This does not change the elapsed time,
since the two ran side by side, but it frees about eight minutes of one core.
The lock check reports N/A in a clone without the lock folder beside it.

A second CI run (ci-02) on a fresh clone of commit 682f548, after the ``-j1``
change, passed in 10 min 58 s::

  ci: passed in 10 minutes
  real	10m57.889s

A third CI run (ci-03) on a fresh clone of commit b95e3f3, with an empty
HOME, added the coverage check after the RTL freeze and passed in 10
minutes, while two routing runs shared the machine::

  PASS  bench        13 of 13 items passed, 105 s
  PASS  coverage     3 of 3 items passed, 105 s
  PASS  mutants      2 of 2 items passed, 216 s
  PASS  sdc          22 of 22 items passed, 124 s
  check_floorplan: pass
  ci: passed in 10 minutes

A fourth CI run (ci-04) on a fresh clone of commit e37eabe, after the first
routed layout and its sign-off run, passed in 12 minutes::

  PASS  coverage     3 of 3 items passed, 128 s
  PASS  mutants      2 of 2 items passed, 227 s
  PASS  constrained  19 of 19 items passed, 177 s
  check_floorplan: pass
  ci: passed in 12 minutes

Runs ci-05 and ci-06 are in the run table. Run ci-07 on a fresh clone of
commit 94dbe49, with an empty HOME, after run eco-03 and before run
signoff-03 ended, passed in 10 minutes::

  PASS  design       14 of 14 items passed, 16 s
  PASS  bench        13 of 13 items passed, 87 s
  PASS  coverage     3 of 3 items passed, 91 s
  PASS  mutants      2 of 2 items passed, 198 s
  PASS  placement    2 of 2 items passed, 13 s
  PASS  exceptions   3 of 3 items passed, 130 s
  PASS  constrained  19 of 19 items passed, 130 s
  PASS  sdc          22 of 22 items passed, 133 s
  check_floorplan: pass
  ci: passed in 10 minutes

Run ci-08 on a fresh clone of commit a1bb7d7, with an empty HOME, passed in
9 minutes::

  PASS  design       14 of 14 items passed, 16 s
  PASS  bench        13 of 13 items passed, 76 s
  PASS  coverage     3 of 3 items passed, 87 s
  PASS  mutants      2 of 2 items passed, 178 s
  PASS  placement    2 of 2 items passed, 16 s
  PASS  exceptions   3 of 3 items passed, 126 s
  PASS  constrained  19 of 19 items passed, 127 s
  PASS  sdc          22 of 22 items passed, 129 s
  check_floorplan: pass
  ci: passed in 9 minutes

Run ci-09 on a fresh clone of commit b0a496c, with an empty HOME, while
run route-04 routed, passed in 9 minutes::

  PASS  design       14 of 14 items passed, 15 s
  PASS  bench        13 of 13 items passed, 86 s
  PASS  coverage     3 of 3 items passed, 96 s
  PASS  mutants      2 of 2 items passed, 197 s
  PASS  placement    2 of 2 items passed, 12 s
  PASS  exceptions   3 of 3 items passed, 111 s
  PASS  constrained  19 of 19 items passed, 111 s
  PASS  sdc          22 of 22 items passed, 114 s
  check_floorplan: pass
  ci: passed in 9 minutes

Run ci-10 on a fresh clone of commit 7583123, with an empty HOME, after
run signoff-05, passed in 7 minutes::

  PASS  design       14 of 14 items passed, 17 s
  PASS  bench        13 of 13 items passed, 68 s
  PASS  coverage     3 of 3 items passed, 76 s
  PASS  mutants      2 of 2 items passed, 153 s
  PASS  placement    2 of 2 items passed, 11 s
  PASS  exceptions   3 of 3 items passed, 120 s
  PASS  constrained  19 of 19 items passed, 120 s
  PASS  sdc          22 of 22 items passed, 123 s
  check_floorplan: pass
  ci: passed in 7 minutes

Run ci-11 on a fresh clone of commit a2b9d12, with an empty HOME, after
run signoff-06, passed in 7 minutes::

  PASS  design       14 of 14 items passed, 16 s
  PASS  bench        13 of 13 items passed, 69 s
  PASS  coverage     3 of 3 items passed, 72 s
  PASS  mutants      2 of 2 items passed, 145 s
  PASS  placement    2 of 2 items passed, 11 s
  PASS  exceptions   3 of 3 items passed, 116 s
  PASS  constrained  19 of 19 items passed, 117 s
  PASS  sdc          22 of 22 items passed, 119 s
  check_floorplan: pass
  ci: passed in 7 minutes

Run ci-12 on a fresh clone of commit de706ac (release 1.1's records),
with an empty HOME, passed in 8 minutes (496 s)::

  PASS  design       14 of 14 items passed, 17 s
  PASS  bench        13 of 13 items passed, 80 s
  PASS  coverage     3 of 3 items passed, 87 s
  PASS  mutants      2 of 2 items passed, 167 s
  PASS  placement    2 of 2 items passed, 12 s
  PASS  exceptions   3 of 3 items passed, 117 s
  PASS  constrained  19 of 19 items passed, 117 s
  PASS  sdc          22 of 22 items passed, 120 s
  check_floorplan: pass
  ci: passed in 8 minutes

Run ci-13 on a fresh clone of commit cee2ccc (the ECO's shift hold
change and the records of runs clean-02 and eco-11), with an empty HOME,
passed in 8 minutes::

  PASS  design       14 of 14 items passed, 17 s
  PASS  bench        13 of 13 items passed, 70 s
  PASS  coverage     3 of 3 items passed, 77 s
  PASS  mutants      2 of 2 items passed, 141 s
  PASS  placement    2 of 2 items passed, 14 s
  PASS  exceptions   3 of 3 items passed, 123 s
  PASS  constrained  19 of 19 items passed, 124 s
  PASS  sdc          22 of 22 items passed, 127 s
  check_floorplan: pass
  ci: passed in 8 minutes

Run ci-14 on a fresh clone of commit b41d427 (the records of runs
clean-03 and slew-01 and the probe script), with an empty HOME, passed
in 11 minutes::

  PASS  design       14 of 14 items passed, 19 s
  PASS  bench        13 of 13 items passed, 99 s
  PASS  coverage     3 of 3 items passed, 108 s
  PASS  mutants      2 of 2 items passed, 218 s
  PASS  placement    2 of 2 items passed, 18 s
  PASS  exceptions   3 of 3 items passed, 168 s
  PASS  constrained  19 of 19 items passed, 169 s
  PASS  sdc          22 of 22 items passed, 174 s
  check_floorplan: pass
  ci: passed in 11 minutes

Run ci-15 on a fresh clone of commit 8a14c92 (the last ECO step with its
fixes, and the records of release 1.2 and runs clean-04 and clean-05),
with an empty HOME, passed in 12 minutes::

  PASS  design       14 of 14 items passed, 27 s
  PASS  bench        13 of 13 items passed, 110 s
  PASS  coverage     3 of 3 items passed, 117 s
  PASS  mutants      2 of 2 items passed, 233 s
  PASS  placement    2 of 2 items passed, 20 s
  PASS  exceptions   3 of 3 items passed, 204 s
  PASS  constrained  19 of 19 items passed, 205 s
  PASS  sdc          22 of 22 items passed, 208 s
  check_floorplan: pass
  ci: passed in 12 minutes

Run ci-16 on a fresh clone of commit 7c753cd (the new ECO round choice and clock
edits, and the layout picture), with an empty HOME, passed in 7 minutes::

  PASS  design       14 of 14 items passed, 16 s
  PASS  bench        13 of 13 items passed, 67 s
  PASS  coverage     3 of 3 items passed, 73 s
  PASS  mutants      2 of 2 items passed, 143 s
  PASS  placement    2 of 2 items passed, 10 s
  PASS  exceptions   3 of 3 items passed, 112 s
  PASS  constrained  19 of 19 items passed, 113 s
  PASS  sdc          22 of 22 items passed, 115 s
  check_floorplan: pass
  ci: passed in 7 minutes

Run ci-17 on a fresh clone of commit 4ef9223 (shift hold in every ECO round,
the threshold trial, the views and own checks side by side), with an empty
HOME and ``CI_THREADS=4`` to leave the cores to run fresh-05, passed in 7
minutes::

  PASS  design       14 of 14 items passed, 16 s
  PASS  bench        13 of 13 items passed, 70 s
  PASS  mutants      2 of 2 items passed, 142 s
  PASS  sdc          22 of 22 items passed, 112 s
  check_floorplan: pass
  ci: passed in 7 minutes

Run ci-18 on a fresh clone of commit f64c957 (the clock stage name checks of
commit 3ca7c52 and the release 1.3 documents), with an empty HOME and the
default thread count, beside four DRC draws on 2 threads each, passed in 9
minutes::

  PASS  design       14 of 14 items passed, 16 s
  PASS  bench        13 of 13 items passed, 73 s
  PASS  mutants      2 of 2 items passed, 155 s
  PASS  sdc          22 of 22 items passed, 135 s
  check_floorplan: pass
  ci: passed in 9 minutes

Run ci-19 on a fresh clone of commit 40d7e34 (records of runs fresh-07,
drc-02 and cts-19), with an empty HOME and the default thread count, passed
in 7 minutes::

  PASS  design       14 of 14 items passed, 17 s
  PASS  bench        13 of 13 items passed, 70 s
  PASS  mutants      2 of 2 items passed, 148 s
  PASS  sdc          22 of 22 items passed, 111 s
  check_floorplan: pass
  ci: passed in 7 minutes

Run ci-20 on a fresh clone of commit 23ce2b4, the first with the log
removal ECO's configuration in CI, was stopped after 66 minutes. It ran
niced beside trial run eco-log-03's detailed route, and its two mutant runs
at once and the route slowed each other, so it measured nothing.

Run ci-21 on a fresh clone of commit 82b5a43, with an empty HOME and the
default thread count on an otherwise idle machine, passed in 7 minutes. The
ECO configuration's lock, design, bench, mutants and coverage and the
patched model's self-test ran beside the release configuration's::

  PASS: 699 checks (1.7 s)
  signoff run signoff/ect_eco_log.toml --only lock,design,bench,mutants,coverage --out build/signoff-eco-log-ci
  PASS  design       14 of 14 items passed, 15 s
  PASS  bench        14 of 14 items passed, 87 s
  PASS  coverage     3 of 3 items passed, 92 s
  PASS  mutants      2 of 2 items passed, 203 s
  SIGNOFF PARTIAL ect-eco-log (not signed off): 4 passed; not applicable: lock; ...
  check_floorplan: pass
  ci: passed in 7 minutes

The lock check is not applicable in a clone outside the project's folder,
as in every earlier CI run.

Run ci-22 on a fresh clone of commit b4c3c16 passed in 7 minutes; its lines
were those of run ci-21.

Run ci-23 on a fresh clone of commit 17edb8a, with an empty HOME, passed in 7
minutes, niced beside run fresh-08's placement and clock stage. It is the
first with the log's mark and removal in ``rtl/`` and ``test=log_sweep`` in
the bench list, without the ECO's configuration, and with the scan stage on
CI's placement and the floorplan check on its chain list::

  PASS  bench        14 of 14 items passed, 55 s
  PASS  coverage     3 of 3 items passed, 61 s
  PASS  mutants      2 of 2 items passed, 144 s
  scan stitch: 12706 flops in 16 chains, 0 scan port pairs left tied low
  PASS  sdc          22 of 22 items passed, 75 s
  check: scan chains
    16 chains for 16 scan port pairs, 12706 flops, longest 945, limit 1000
  check_floorplan: pass
  ci: passed in 7 minutes

Run ci-24, on a fresh clone of the last commit that landed on 2026-12-28
(381b8d4 or 4c4b989: its log names the clone's folder but not the commit,
and the two differ only in the README and run records), with an empty HOME,
passed in 5 minutes, from 22:53 to 22:58 UTC; its last lines::

  check: scan chains
    16 chains for 16 scan port pairs, 12706 flops, longest 945, limit 1000
  check_floorplan: pass
  ci: passed in 5 minutes

Run ci-25, on a fresh clone of commit a51f7b8 (the placement's change for
run fresh-11; its log names the commit) with an empty HOME, passed in 6
minutes, from 13:24 to 13:30 UTC on 2026-12-29, beside the first stages of
run fresh-11; its last lines::

  check: scan chains
    16 chains for 16 scan port pairs, 12706 flops, longest 945, limit 1000
  check_floorplan: pass
  ci: passed in 6 minutes

Run ci-26, on a fresh clone of commit 973edcb (run fresh-11's record) with
an empty HOME, passed in 5 minutes, from 16:24 to 16:29 UTC on 2026-12-29;
its last lines::

  check: scan chains
    16 chains for 16 scan port pairs, 12706 flops, longest 945, limit 1000
  check_floorplan: pass
  ci: passed in 5 minutes

Run ci-27, on a fresh clone of commit 3a880aa (run fresh-12's record, with
the port fences and the new derates) with an empty HOME, passed in 9
minutes, from 02:11 to 02:23 UTC on 2026-12-30, at a lower priority beside
run fresh-13's detailed route; its last lines::

  check: scan chains
    16 chains for 16 scan port pairs, 12706 flops, longest 945, limit 1000
  check_floorplan: pass
  ci: passed in 9 minutes

Run ci-28, on a fresh clone of commit 583e0e1 (the clock stage's restitch
fix, the crossing entry and the records of runs fresh-12 and fresh-13) with
an empty HOME, passed in 7 minutes, from 05:34 to 05:41 UTC on 2026-12-30,
at a lower priority beside the first stages of run fresh-14. CI's flow ends
at the scan stage of an untimed placement, so it runs neither the port
fences nor the clock stage's restitch; its last lines::

  check: scan chains
    16 chains for 16 scan port pairs, 12706 flops, longest 945, limit 1000
  check_floorplan: pass
  ci: passed in 7 minutes

Run ci-30, on a fresh clone of commit 68e660d (the ECO shift pass's
protected func nets and the records of run fresh-15) with an empty HOME,
passed in 7 minutes, from 06:56 to 07:03 UTC on 2026-12-31. CI's flow ends
at the scan stage of an untimed placement, so it runs no ECO session; its
last lines::

  check: scan chains
    16 chains for 16 scan port pairs, 12706 flops, longest 945, limit 1000
  check_floorplan: pass
  ci: passed in 7 minutes

Run ci-31, on a fresh clone of commit b0fd5b4 (the ECO route recovery and its
test, and the bench on the one-decoder build) with an empty HOME, passed in 8
minutes, from 16:41 to 16:49 UTC on 2026-12-31, at a lower priority beside
the first stages of run fresh-16. Besides the earlier steps it ran
``make ci-eco-route`` and ``make ci-one-decoder``; its lines from them and
its last lines::

  test eco route: PASS
  one_decoder: 9 runs pass on the one-decoder build, read latency 6 cycles
  one_decoder: 9 of 9 runs fail, and figures decoders read_latency_cycles are wrong on the fault, as expected
  check: scan chains
    16 chains for 16 scan port pairs, 12706 flops, longest 945, limit 1000
  check_floorplan: pass
  ci: passed in 8 minutes

Run ci-32, on a fresh clone of commit 851f27f (run fresh-16's record and
pending rows) with an empty HOME, passed in 7 minutes, from 21:35 to 21:42 UTC
on 2026-12-31, beside a sign-off run of the routing and clocks checks on run
fresh-16's build; its last lines::

  check: scan chains
    16 chains for 16 scan port pairs, 12706 flops, longest 945, limit 1000
  check_floorplan: pass
  ci: passed in 7 minutes

Run ci-33, on a fresh clone of commit afb50f6 (the clock split, the trunk
routed again with clock nets and its test case, and their records) with an
empty HOME, passed in 8 minutes, from 23:50 to 23:58 UTC on 2026-12-31, at a
lower priority beside the first stages of run fresh-19; its lines from the
route recovery test and its last lines::

  test eco route: pass case 4, wires at the second route: n1 n2
  test eco route: PASS
  check: scan chains
    16 chains for 16 scan port pairs, 12706 flops, longest 945, limit 1000
  check_floorplan: pass
  ci: passed in 8 minutes
