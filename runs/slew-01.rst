Run slew-01: sizing the entry gate copy behind the worst clock pin
===================================================================

A read-only probe for row E1 of *Design review*, section "Clock edits of
the ECO stage", at commit b8a3e1e plus ``scripts/probe_clock_slew.tcl``.
The probe read release 1.1's layout (run eco-10, ``6_final.odb``) and its
extracted SPEF with the func constraints, once with the typical cells
and once with the slow ones, on one thread each::

  PROBE_CORNER=TT (and SS) PROBE_DB=build/ect/6_final.odb PROBE_SPEF=build/ect/6_final.spef \
  PROBE_DRIVER=clock_entry_13_gate_8_1_cell \
  PROBE_SIZES="ICGx5_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL" \
  openroad -exit -no_init scripts/probe_clock_slew.tcl

It swaps the entry gate copy that drives the block's worst clock pin,
``u_table.entry[13].stored[22]``, to each larger size in turn with the
routed wires unchanged and the cell not legalized, and reads the slew
and clock arrival of the copy's seven registers. Nothing was written.

Tool lines
----------

::

  probe TT ICGx4_ASAP7_75t_SL: worst clock pin 59.6 ps at u_table.entry[13].stored[22]$_DFF_P_/CLK
  probe TT ICGx4_ASAP7_75t_SL:   u_table.entry[13].stored[22]$_DFF_P_/CLK slew 59.6 ps, arrival 246.2 ps
  probe TT ICGx5_ASAP7_75t_SL: worst clock pin 55.5 ps at u_table.entry[13].stored[22]$_DFF_P_/CLK
  probe TT ICGx5_ASAP7_75t_SL:   u_table.entry[13].stored[22]$_DFF_P_/CLK slew 55.5 ps, arrival 245.3 ps
  probe TT ICGx6p67DC_ASAP7_75t_SL: worst clock pin 53.5 ps at u_table.entry[40].stored[30]$_DFF_P_/CLK
  probe TT ICGx6p67DC_ASAP7_75t_SL:   u_table.entry[13].stored[22]$_DFF_P_/CLK slew 49.4 ps, arrival 241.8 ps
  probe SS ICGx4_ASAP7_75t_SL:   u_table.entry[13].stored[22]$_DFF_P_/CLK slew 73.7 ps, arrival 324.2 ps
  probe SS ICGx5_ASAP7_75t_SL:   u_table.entry[13].stored[22]$_DFF_P_/CLK slew 66.6 ps, arrival 322.2 ps
  probe SS ICGx6p67DC_ASAP7_75t_SL:   u_table.entry[13].stored[22]$_DFF_P_/CLK slew 56.6 ps, arrival 317.1 ps

The first line matches the sign-off's clock-pin slew item on the same
layout (59.638 ps, run signoff-07), so the probe reads the same slew.

.. list-table::
   :header-rows: 1

   * - Entry gate copy
     - Worst clock pin, typical
     - That register's slew, typical and slow
     - Its clock arrival, typical and slow
     - The other six registers' clock arrival, slow
   * - ICGx4 (the layout)
     - 59.6 ps
     - 59.6, 73.7 ps
     - 246.2, 324.2 ps
     - 313.6 to 314.4 ps
   * - ICGx5
     - 55.5 ps
     - 55.5, 66.6 ps
     - 245.3, 322.2 ps
     - 311.8 to 312.6 ps
   * - ICGx6p67DC
     - 53.5 ps (another entry, ``u_table.entry[40].stored[30]``)
     - 49.4, 56.6 ps
     - 241.8, 317.1 ps
     - 306.9 to 307.7 ps

What it shows
-------------

Sizing the copy up meets the clock-pin slew limit with margin and makes
its registers' clocks earlier, away from the 350 ps insertion limit,
where the buffer that ``mend_clock_slew`` meant to insert would have
made that register's clock later. The next size already moves the worst
clock pin of the block from 59.6 to 55.5 ps at the typical corner. The
stage's own rule sizes a driver up only when none of its loads is more
than 20 um away, so for this copy it chose the buffer, which was never
inserted.

What it does not show: the swap was not legalized or routed, the wires'
parasitics are those of the smaller cell's pin positions, and the earlier
clock at these seven registers changes the setup and hold of their
paths, which the probe did not time. The change to ``flow/eco.tcl`` (size
up first, fix the pin names, stop the round when ``insert_buffer`` adds
nothing) is not made: it changes the ECO stage's inputs and needs a
measured ECO run of its own.
