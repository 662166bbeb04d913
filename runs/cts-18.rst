Run cts-18: the clock stage of commit 3ca7c52 writes release 1.3's clock database
==================================================================================

Commit 3ca7c52 changes the clock stage's hand-off of registers between entry
gate copies in three ways that should leave the netlist alone (*Design
review*, rows D1 and D4): the copies are keyed by their original gate
rather than by an entry number read from its name, the stage stops with an
error on an entry gate or regional gate whose name does not match, and the
hand-off prints one line with its counts instead of one line per register.

The stage ran on 2 threads in a build folder of its own
(``/var/cache/ect-cts18``), on the ``3_scan.odb`` and ``scan_chains.txt``
that run fresh-07 wrote at commit 84d593d. That ``3_scan.odb`` is the same,
byte for byte, as run fresh-06's (``md5sum``). It took about 8 minutes::

  entry gates: 128 cloned into 1355 by slice
  entry gates: 192 registers handed to a nearer copy; 299 registers of 166 copies still lie more than 20 um from their copy, the farthest 42.8 um

``4_cts.odb`` and the rewritten ``scan_chains.txt`` are the same, byte for
byte, as run fresh-06's (``cmp``), so the layout of release 1.3 follows
from this commit's clock stage as well. The database of run cts-17 (4
threads) was equal to run fresh-06's (14 threads), and this run (2 threads)
is too, so the stage's result does not depend on the thread count.

The counts are taken from the copies' centres before legalization. Row D3's
178 copies were measured from the placed copies, so the two counts differ.

Seen to fail
------------

The same ``3_scan.odb`` with ``u_table.entry[5].u_gate.icg`` renamed to
``u_table.spare_gate_5`` stops the stage (exit status 1)::

  Error: cts.tcl, 267 cts: entry gate u_table.spare_gate_5 names no table entry

and with ``u_gate_read.icg`` renamed to ``spare_region_gate``::

  Error: cts.tcl, 175 cts: regional gate spare_region_gate names no region

Both ran with ``ECT_SKIP_REPAIR=1`` on 1 thread in
``/var/cache/ect-cts18-bad``.

What was not done
-----------------

Rows D2 (the SE source of a copy after the hand-off) and D3 (a repeated
sweep with the copies centred again after each move) stay open, since each
changes the netlist and no build from an empty folder could check it in
time. Nothing downstream of the clock stage ran on this commit.
