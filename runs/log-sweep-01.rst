Run log-sweep-01: mgmt reset across LOG_DATA reads and removals
================================================================

Release 1.4 takes a log entry in two accesses. A ``LOG_DATA`` read returns the
oldest entry and marks it, and a write removes the entry only if it is marked.
A host repeats whatever access ``mgmt_rst_n`` abandons, so each entry should
reach it exactly once. Run ``test=log_sweep`` checks this on the patched copy
that ``make eco-log-src`` builds from ``eco/rtl.patch`` and ``eco/bench.patch``.
The same bench was also built with the frozen ``rtl/`` of release 1.3, where it
must fail.

The passing runs come from::

  make eco-log-src
  signoff run signoff/ect_eco_log.toml -j 4 --only design,bench --out build/eco-tb/bench
  signoff run signoff/ect_eco_log.toml -j 4 --only mutants,coverage --out build/eco-tb/mc

The release 1.3 run used the Verilator and make commands of
``build/eco-tb/bench/bench/build.log.cmd`` and ``compile.log.cmd`` with the
files of ``build/ect_eco_log/src/rtl/`` replaced by those of ``rtl/``, and the
run command of ``run.test=log_sweep.log.cmd``.

What the sweep covers
---------------------

The run reads ID bits 15:8 and drives the protocol of the version it finds.
With version 1 a read is the whole take, as release 1.3 has no removal. Four
sweeps follow, a read sweep and a removal sweep in mid-traffic and again with
the log full. Each sweep asserts ``mgmt_rst_n`` for 40 ns (``RESET_MINIMUM``)
once per iteration, one ``core_clk`` cycle later each time and at a random
phase within the cycle. It starts 4 cycles before the edge that raises
``reg_req`` and stops after four iterations in a row whose access was answered
ahead of the reset. The abandoned access is repeated in the first ``mgmt_clk``
cycle after the reset, and an iteration that abandoned nothing reads
``LOG_DATA`` in that cycle instead.

The run starts from 24 to 63 logged lines, with a random number of entries
already taken and the mark set or clear. In mid-traffic a burst of logged
lines spans the request's arrival at the core side in one iteration of four,
and the log is held at 16 to 160 entries. With the log full, a logged line
comes about every 20 cycles, so events are dropped around every removal. The
bench's log model follows the rules of ``EventLog`` in
``model/ect_model.py``. An event that may have been logged or dropped,
depending on when a removal fell, is kept as unresolved until the read that
reaches it. After each phase ``LOG_COUNT`` and ``LOG_DROPPED`` are compared
with the model, and at the end every entry left is taken and checked.

Release 1.3
-----------

The frozen RTL reports version 1 and fails in the first sweep::

  ect_tb log_sweep: cycle 188: ID 45430102, 2 decoders, register map version 1
  ect_tb log_sweep: cycle 7009: mid-traffic, mgmt reset 20 core_clk cycles after the read request: log entry 18020122 (tag 22, statuses 1 0, positions 32 0, value 18) lost, LOG_DATA read the entry after it, b0000423
  BENCH FAIL log_sweep: mid-traffic, mgmt reset 20 core_clk cycles after the read request: log entry 18020122 (tag 22, statuses 1 0, positions 32 0, value 18) lost, LOG_DATA read the entry after it, b0000423

At offset 20 the core side had performed the read and moved the read pointer,
and the reset came before ``reg_ack``. The repeated read returned the next
entry, so entry 18020122 never reached the host.

Release 1.4
-----------

Every run passes on the patched copy, with 4.24 s of simulation for all nine (``signoff run signoff/ect_eco_log.toml -j 1 --only design,bench,mutants,coverage``, after the mark register was changed to be set only by a read that returns an entry).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Simulated
   * - ``test=workload``
     - BENCH PASS
     - 3 us
   * - ``test=symbol_errors``
     - BENCH PASS
     - 8 us
   * - ``test=write_path``
     - BENCH PASS
     - 4 us
   * - ``test=credits``
     - BENCH PASS
     - 4 us
   * - ``test=protocol``
     - BENCH PASS
     - 5 us
   * - ``test=registers``
     - BENCH PASS
     - 22 us
   * - ``test=resets``
     - BENCH PASS
     - 49 us
   * - ``test=vectors``
     - BENCH PASS
     - 0.9 us
   * - ``test=log_sweep``
     - BENCH PASS
     - 139 us

Each sweep ran from -4 to 69 cycles after the request. In each removal sweep
22 repeated removals were performed and 48 were refused because the abandoned
removal had been performed. The run ends with::

  ect_tb log_sweep: cycle 152356: 3077 log events: 555 reached the host once each, 2522 dropped, none lost or taken twice

Mutants and coverage
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - Result
   * - Mutants, all modules
     - 26 of 30
     - 30 of 30 caught
   * - Mutants, control logic
     - 14 of 20
     - 20 of 20 caught
   * - Lines
     - 90 %
     - 99.38 %, 322 of 324
   * - Branches
     - 90 %
     - 99.19 %, 122 of 123

The lines not reached are the saturation of the 32-bit event counters
(``ect_regs.sv`` lines 212 and 213), as in release 1.3. No drawn mutant fell
in the mark logic, so three faults were put into scratch copies of the
patched RTL by hand. A removal that ignores the mark failed ``test=registers``
on ``LOG_COUNT`` and ``test=log_sweep`` on a lost entry. A removal that leaves
the mark set failed both runs as well. A removal that is answered but never
performed failed ``test=registers``, ``test=resets`` and ``test=log_sweep``,
the last with an entry that reached the host twice.

What was not run
----------------

Only seed 1 and two decoders were run, and the mutants were drawn once. Gate
simulation and the other sign-off checks were not run. The release 1.3 build
ran only ``test=log_sweep``. The bench cannot see whether a burst met a read
or a removal in the same cycle, so the coincidences were counted once on an
instrumented scratch copy of the RTL (a removal in the cycle of a log write 7
times, in the cycle of a dropped event 15 times) and are not checked by the
run.
