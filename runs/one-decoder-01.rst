Run one-decoder-01: the bench on the one-decoder build, and a fault that only that build shows
==============================================================================================

*Specification*, section One decoder, accepts ``DECODERS`` = 1 in ``ect_pkg``
as a build of the block: one syndrome and locate unit, a read latency of 6
cycles, and a protocol error on back-to-back ``mc_rd_valid``. The sign-off
bench runs the design as it stands, ``DECODERS`` = 2, and overrides no
parameter, so it runs no code that only the one-decoder build switches on.

The fault
---------

The one-line fault in ``rtl/ect_flow_control.sv``::

  old: localparam int STAGES = (DECODERS == 1) ? 4 : 3;
  new: localparam int STAGES = (DECODERS == 0) ? 4 : 3;

gives ``STAGES`` = 3 in both forms when ``DECODERS`` = 2, so in the shipped
build the two netlists are the same and no output of it can show the fault.
With ``DECODERS`` = 1 it takes the extra stage away from the read pipeline.

The test
--------

``scripts/one_decoder.py`` copies the RTL into its work folder with
``parameter int DECODERS = 1;`` in ``ect_pkg`` (it fails unless the setting
occurs once), models the three kit cells that the RTL instantiates
(``AO22x2``, ``ICGx1`` and ``INVx1``) from their Liberty functions as the scan
shift check does, builds ``tb/ect_tb.sv`` with Verilator ``--binary
--timing``, and runs each of the nine entries of the bench's list in
``design.json`` with ``+period_ns=0.909``. A run passes when its last
``BENCH`` line is ``BENCH PASS``, with no ``BENCH FAIL``, ``%Error`` or failed
assertion and exit 0; the workload run must also print ``FIGURE decoders 1``
and ``FIGURE read_latency_cycles 6``. The bench reads the decoder count from
the ID register and expects 6 cycles, one valid in two cycles and the
protocol error of a back-to-back valid when it finds one decoder.
``--replace FILE OLD NEW`` puts a one-line fault into the copy, and
``--expect-fail`` passes only if a run or a figure fails. ``make ci`` runs
both (``make ci-one-decoder``).

Result, at the commit that added the test (``make ci-one-decoder``, Verilator 5.046)
-------------------------------------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Build
     - Result
   * - ``rtl/`` with ``DECODERS`` = 1
     - all nine runs ``BENCH PASS``; ``FIGURE decoders 1``, ``FIGURE read_latency_cycles 6``;
       ``one_decoder: PASS``
   * - the same with the fault above
     - all nine runs ``BENCH FAIL``; eight stop on the first read line,
       ``read tag 00 (sent in cycle 190): left after 5 cycles, expected at least 6``
       (cycle 1510 in ``write_path``, 230 in ``protocol``, 5129 in ``registers``),
       and ``credits`` on ``d2d_rd_data 2 bytes differ: byte 20 (codeword 0 symbol 20)
       expected d1 seen 63``; so the whole bench fails on the fault, as expected

The make target took 2 minutes 31 seconds of wall time, two Verilator builds
on four threads each. The one-decoder build is simulated only at the RTL: it
has no synthesis in the flow, no layout and no sign-off.
