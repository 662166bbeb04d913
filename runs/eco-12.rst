Trial run eco-12: the new round choice and clock edits on a kept build
======================================================================

Before run fresh-02, the ECO changes of commit 9abfb3f were tried on the
kept build of run clean-05, whose three func rounds came from run clean-03.
Nothing was routed and no database of this trial was kept. The trials ran on
4 to 7 threads beside each other, from 11:07 to 11:46 UTC.

Round results
-------------

``flow/eco_round_result.sh`` judged run clean-03's second and third round
results as if they were rounds 1 and 2 of a new build. The first attempt
stopped in ``flow/eco_pick.py``, which looked for a ``_routed`` database
that the rounds do not write, and was rerun after the fix::

  eco judge: func setup -5.3 ps, tns -10.6 ps, hold 5.8 ps, from .../6_eco_func1.odb
  eco judge: shift setup 5794.5 ps, tns 0.0 ps, hold 0.4 ps, from .../6_eco_func1.odb
  eco pick 2: round 2 routed: func setup +9.0 ps (tns 0.0), func hold +3.6 ps, shift hold +3.6 ps, 1 clock drivers over the slew target
  eco pick 2: its input, round 1: func setup -5.3 ps (tns -10.6), func hold +5.8 ps, shift hold +0.4 ps, 1 clock drivers over the slew target
  eco pick 2: round 2 goes on; margins (setup +0.0 ps, hold +2.0 ps, no clock driver over the slew target) open

Note that run clean-03's second round left shift hold at +0.4 ps, which no
earlier record showed, since the rounds then timed shift only in the third.
The slew target of 56 ps kept the choice open in both, at 59.1 ps behind
``clock_entry_13_gate_8_1_cell``.

Clock edits
-----------

``flow/eco.tcl`` in func round 2 on run clean-03's second round result, with
``ECT_ECO_STOP=route``, which stops the session before the detailed route.
The first attempt stopped in repair_design::

  [ERROR EST-0104] inconsistent parasitics state

The clock-pin slew mend had sized cells after the placement estimate and the
extracted parasitics were loaded. Three small sessions on the same database
showed that a swap by odb or by ``replace_cell`` after them stops
repair_design with EST-0104, while the same swaps ahead of the estimate let
it finish. The mends now run ahead of the estimate. The second attempt::

  eco func2: clock slew: clkbuf_3_3_0_clock_read_tap_6 (61.2 ps at the typical corner) from BUFx12f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL (257 s)
  eco func2: clock slew: clock_entry_13_gate_8_1_cell (60.6 ps at the typical corner) from ICGx4_ASAP7_75t_SL to ICGx5_ASAP7_75t_SL (258 s)
  eco func2: skew pass 1: 2 flops behind 2 new clock buffers; setup -3.2 ps, hold 5.8 ps (458 s)
  eco func2: after repair: setup -38.7 ps on 7 endpoints, tns -173.1 ps, hold 8.1 ps on 0 endpoints, 0 slew and 0 capacitance violations (522 s)
  eco func2: 105 nets lose their wires (537 s)
  eco func2: stopped before the route (537 s)

The two read leaf buffers clock port registers, so they are now sized up
and no longer moved, as run clean-03 had done. The repairs' view after repair
equals run clean-03's third round exactly.

A copy of the script with a 5 um distance in place of 20 um showed the move
branch on ``clkbuf_0_clock_read_tap_6``. A session that moved that buffer by
2 um and legalized it with every other cell locked put it back on its old
site, so the stage now reports where each moved buffer lands after
legalization.

After the review rows K1 to K8, the fixed script of commit 456d23c ran the
same session once more on one thread (11:58 to 12:10 UTC). The entry gate
copy stopped at ICGx5, and the new report gave where each resized cell
landed::

  eco func2: clock slew: clock_entry_13_gate_8_1_cell (59.1 ps at the typical corner) is ICGx5_ASAP7_75t_SL, left alone (253 s)
  eco func2: clock slew: clkbuf_3_3_0_clock_read_tap_6 moved after legalization, 0.2 um from its site before the mend (512 s)
  eco func2: clock slew: clock_entry_13_gate_8_1_cell on its old site after legalization, 0.0 um from its site before the mend (512 s)

A second probe copy, with a 5 um distance and the move branch turned off,
put ``clkbuf_4_9_0_clock_buffer_entry_tap_6``'s four far loads of six behind
a new clock buffer, and the check that every load left the old net passed::

  eco func2: clock slew: clkbuf_4_9_0_clock_buffer_entry_tap_6 (57.0 ps at the typical corner), 4 of 6 loads behind a new clock buffer at 153.0 49.0 (283 s)
