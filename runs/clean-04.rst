Run clean-04: the last trim off the latest entry gate copy, and sign-off of the clean build
==========================================================================================

``flow/background.sh signoff SIGNOFF_ARGS=--record`` in the clone of runs
clean-01 and clean-03 (``/var/cache/ect-clean``, pulled to commit d63c414),
on 14 threads, from 02:36 to 04:36 UTC. Commit d63c414 adds a last ECO step,
``flow/eco_insertion.tcl``, with an input list of its own, so make found
synthesis through routing (run clean-01) and the shift pass and three func
rounds of the ECO (run clean-03) built from the same inputs. It reran the
threshold step and the new step, which both write the final database, then
the views, the sign-off run and the own checks. Every stage of this build
has now run from committed files in a clean checkout, in three make calls.
The verdict::

  PASS  slack        45 of 45 items passed, 508 s
  SIGNOFF PASS ect: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own check passed, and ``make signoff`` ended with exit status 0::

  pass  func slow: insertion 339.2 ps, limit 350
  pass  func slow: skew 67.3 ps, limit 80
  0 misses, written to build/ect/clock_report.txt

The figures that ``--record`` wrote are in ``runs/signoff.csv``.

Cause and fix
-------------

Run clean-03 missed insertion by 0.1 ps at ``u_table.entry[40].stored[30]``,
a register 21.1 um from its entry gate copy ``clock_entry_40_gate_6_0_cell``
that clocked about 11 ps after every other sink. The copy sits behind four
trims, which the clock stage set from placement estimates for the copy's
mean, and the far register's wire adds 13.6 ps. Instead of delaying the
rest of the tree, the new step takes the last trim off a copy whose
registers clock after 340 ps at the slow corner, where func setup into its
registers and enable, func hold out of its registers and shift hold out of
them keep 5 ps after the trim's delay. It then routes the trim's input net
to the gate and checks func and shift on a new extraction::

  eco insertion find: u_table.entry[40].stored[30]$_DFF_P_/CLK (350.1 ps) behind gate clock_entry_40_gate_6_0_cell with 2 registers, trim clock_trim_4901_cell of 16.0 ps slow and 8.4 ps fast, setup in 390.8 ps, hold out 29.5 ps: taken off (187 s)
  eco insertion edit: clock_trim_4901_cell taken off ahead of clock_entry_40_gate_6_0_cell, net clock_trim_1789 loses its wires (187 s)
  eco insertion edit: 0 violations after detailed route (1208 s)
  eco insertion func: after: setup 12.0 ps on 0 endpoints, hold 3.6 ps on 0 endpoints (164 s)
  eco insertion func: latest sink u_table.head[54]$_DFFE_PP_/CLK at 339.2 ps (164 s)

The threshold step repeated run clean-03 exactly (3 swaps, +12.0 ps). The
step placed two fillers where the trim stood. Its detailed route loaded
every pin's access patterns and took 17 minutes for the one net. The latest
sink is now a head register below the same tap, 339.2 ps in the step's own
timing and in the clock report, and the earliest sink is unchanged
(``u_wr_path.final_data[4]``, 271.9 ps), so skew fell from 78.2 to 67.3 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - clean-03
     - clean-04
   * - Func setup, slow, typical, fast
     - +12.0, +115.1, +164.9 ps
     - +12.0, +114.3, +165.7 ps
   * - Func hold, slow, typical, fast
     - +18.1, +15.3, +3.6 ps
     - +18.1, +15.3, +3.6 ps
   * - Shift hold, slow, typical, fast
     - +10.2, +14.7, +3.6 ps
     - +10.2, +13.8, +3.6 ps
   * - Clock-pin slew, typical
     - 59.1 ps
     - 59.1 ps
   * - Insertion and skew, slow (clock report)
     - **350.1 ps (limit 350)**, 78.2 ps
     - 339.2 ps, 67.3 ps
   * - Insertion and skew, fast
     - 232.7 ps, 55.8 ps
     - 225.1 ps, 48.2 ps
   * - Port registers from the mean, slow and fast (limit 35 ps)
     - 33.0, 21.2 ps
     - 32.9, 21.1 ps
   * - Trunk spread, slow and fast
     - 22.1, 18.2 ps
     - 22.1, 18.2 ps
   * - Mgmt tree from the core mean in shift, slow and fast
     - +14.2, -12.6 ps
     - +14.2, -12.7 ps
   * - Gated share, SLVT share
     - 99.0%, 16.2%
     - 99.0% (12,528 of 12,650), 16.2% (13,012 of 80,288 cells)
   * - Power, IR drop
     - 126.4 mW, 1.59%
     - 126.4 mW, 1.59%
   * - Wire
     - 786.4 mm
     - 786.4 mm
   * - DRC (judged), router rules, LVS
     - 0, pass, pass
     - 0 (30,427 markers in 14 rules that stock blocks break too), pass, pass
   * - Utilization, scan, read latency, reset
     - 61.0%, longest chain 945, 5 cycles, pass
     - 61.0%, longest chain 945, 5 cycles, pass

The floorplan check passed (starting utilization 50.8%). The 16 chains
flushed through the routed netlist, and the four-state reset simulation
checked 501 cycles after release with no unknown output.

.. image:: pictures/clean-04.png
   :width: 100%

What it shows and what stays open
---------------------------------

The clean build meets every sign-off check and every own check, which is
the project's bar for a signed-off block. The margins are thin: hold +3.6 ps
at the fast corner in both modes, port registers 32.9 ps against 35 ps,
clock-pin slew 59.1 ps against 60 ps. A check of the new step against the
requirements and the plan found no serious fault and eight minor ones or
notes (*Design review*, rows I1 to I8). Among them, the step does not hold
its own result to the insertion limit, and its hold rule takes off the
trim's fast delay where the slow corner's hold may be the worse. None
changes this layout, and the clock report in the own checks catches the
first. Row E1
(the slew mend that inserts no buffer) is still in ``flow/eco.tcl``.
