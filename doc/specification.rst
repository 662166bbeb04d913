==========================
Ironwork-ECT specification
==========================

Ironwork-ECT translates between the DRAM code of one memory channel and the host code of the die-to-die link on a memory-expansion chiplet. The chiplet has eight channels and one translator per channel.

On reads, the translator takes a 576-bit line from the memory controller. The line holds two Reed-Solomon codewords. The translator corrects one symbol in each codeword and hands the die-to-die adapter 512 data bits with host SEC-DED check bits, a link CRC-16, a poison bit and the line's tag. On writes, it checks the host code and the CRC of the adapter's line, corrects single-bit errors and encodes both codewords for the controller. Corrected data is never unprotected, because the host check bits and the CRC are computed from the raw data and the correction is merged in as deltas.

The block is one flat level named ``ect`` in ASAP7. It runs at 1.1 GHz on ``core_clk`` and contains ten SRAM macros. It moves one 64-byte line per cycle in each direction, which is 70.4 GB/s.

The ports and registers, and the outcome wherever requests meet, are given in *Interface*.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 50 30

   * - Target
     - Limit
   * - Read throughput per decoder
     - at least 35.2 GB/s
   * - Write throughput
     - at least 70.4 GB/s
   * - Read latency, controller port to adapter port, no contention
     - at most 10 cycles
   * - Setup and hold, both modes, SS 0.63 V 100 C with OCV (hold also at FF)
     - closed
   * - ``core_clk`` insertion delay to every flop and macro clock pin
     - at most 350 ps
   * - ``core_clk`` skew
     - at most 80 ps
   * - ``core_clk`` flops behind a regional gate
     - at least 90%
   * - SLVT cells
     - at most 32%
   * - Starting utilization
     - 50%
   * - Static IR drop per rail
     - at most 2.5%

Codes and bit maps
==================

Reed-Solomon code
-----------------

Each codeword is RS(36,32) over GF(2^8), shortened from RS(255,251). The field polynomial is x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and alpha is 0x02. Symbol k (0 to 35) of codeword c (0 or 1) is ``line[288*c + 8*k +: 8]``. Symbols 0 to 31 are data and 32 to 35 are check symbols. Each symbol carries one DQ pin of a 36-bit subchannel over a burst of eight beats, so a failed pin is one symbol error.

Symbol k is the coefficient of x^(35-k), so symbol 35 is the constant term and the locator of symbol k is X_k = alpha^(35-k). The generator has the roots alpha^0 to alpha^3:

   g(x) = (x + 1)(x + alpha)(x + alpha^2)(x + alpha^3) = x^4 + 0x0F x^3 + 0x36 x^2 + 0x78 x + 0x40

Encoding is systematic. With d(x) the sum of symbol k times x^(31-k) over the data symbols, the check polynomial is d(x) x^4 mod g(x). Symbol 32 is its coefficient of x^3 and symbol 35 its constant term. Two known answers follow:

* Data symbol 31 equal to 0x01 and every other data symbol 0 gives check symbols 0x0F, 0x36, 0x78, 0x40.
* Data symbol k equal to k (0x00 to 0x1F) gives check symbols 0x97, 0x2E, 0xB3, 0x0A.

The syndromes are S_j = c(alpha^j) for j = 0 to 3, that is, the XOR over k of symbol k times alpha^(j(35-k)). They are packed as ``syndrome[7:0]`` = S0 up to ``syndrome[31:24]`` = S3.

Each codeword is classified by the first rule that applies:

.. list-table::
   :header-rows: 1
   :widths: 8 50 30

   * - Status
     - Condition
     - Result
   * - 0
     - Every syndrome is zero.
     - Clean.
   * - 3
     - (S0, S1, S2, S3) = (0x05, 0x5A, 0x57, 0xAA).
     - Poison signature found.
   * - 1
     - S0 is nonzero and exactly one k satisfies S1 = S0 X_k, S2 = S1 X_k and S3 = S2 X_k.
     - Corrected. Position k, error value S0. The corrected symbol is symbol k XOR S0.
   * - 2
     - Anything else.
     - Uncorrectable.

The hardware locates with 36 parallel comparators built from constant multipliers and needs no inverse. The code has distance 5, so it corrects one symbol and detects up to three. A failed x4 device corrupts four symbols, which is beyond the code. About 2e-6 of such codewords have a syndrome that matches a single error (36 x 255 of the 2^32 syndromes) and are miscorrected. The rest are reported uncorrectable.

Host line
---------

Data byte b (0 to 63) of the 512-bit host line is data symbol b mod 32 of codeword b div 32:

   ``host_data[8*b +: 8] = line[288*(b/32) + 8*(b%32) +: 8]``

Host word w (0 to 7) is ``host_data[64*w +: 64]``. It holds symbols 8(w mod 4) to 8(w mod 4) + 7 of codeword w div 4, so a single symbol error touches exactly one host word. The eight check bits of word w are ``check[8*w +: 8]``.

Host SEC-DED code
-----------------

Each word is protected by a (72,64) Hsiao code. Check bit j (0 to 7) has the column 1 << j. Data bits 0 to 55 take the 56 weight-3 byte values in ascending order, and data bits 56 to 63 take the first eight weight-5 values in ascending order. Check bit j is the parity of the data bits whose column has bit j set.

.. list-table:: Data columns of the Hsiao matrix (hex)
   :header-rows: 1
   :stub-columns: 1

   * - Data bits
     - +0
     - +1
     - +2
     - +3
     - +4
     - +5
     - +6
     - +7
   * - 0
     - 07
     - 0B
     - 0D
     - 0E
     - 13
     - 15
     - 16
     - 19
   * - 8
     - 1A
     - 1C
     - 23
     - 25
     - 26
     - 29
     - 2A
     - 2C
   * - 16
     - 31
     - 32
     - 34
     - 38
     - 43
     - 45
     - 46
     - 49
   * - 24
     - 4A
     - 4C
     - 51
     - 52
     - 54
     - 58
     - 61
     - 62
   * - 32
     - 64
     - 68
     - 70
     - 83
     - 85
     - 86
     - 89
     - 8A
   * - 40
     - 8C
     - 91
     - 92
     - 94
     - 98
     - A1
     - A2
     - A4
   * - 48
     - A8
     - B0
     - C1
     - C2
     - C4
     - C8
     - D0
     - E0
   * - 56
     - 1F
     - 2F
     - 37
     - 3B
     - 3D
     - 3E
     - 4F
     - 57

The syndrome is the received check byte XOR the check byte encoded from the received data. A zero syndrome is clean. A syndrome equal to a data column flips that data bit, and one equal to 1 << j marks check bit j as wrong and leaves the data alone. Both count as corrected. Any other syndrome is uncorrectable.

CRC-16
------

The link CRC is CRC-16/CCITT-FALSE, with polynomial 0x1021, initial value 0xFFFF, no reflection and no final XOR. It covers the 512 host data bits, bit 511 first and bit 0 last, which is byte 63 down to byte 0 with each byte fed MSB first. The standard check value over ASCII "123456789" is 0x29B1, and the CRC of an all-zero line is 0xD6DA.

The CRC is linear, so CRC(a XOR b) = CRC(a) XOR CRC(b) XOR CRC(0). The CRC delta of a correction is the CRC of the delta vector computed with a zero initial value (written crc0 below).

Poison
------

A read line that leaves poisoned carries its raw data, the CRC of the raw data, and in every word the raw check bits (as stored in the buffer) XOR 0x03, with ``d2d_rd_poison`` set. Every host word then decodes with the syndrome 0x03 whatever its data. The value 0x03 has even weight and is no column, so every word reads as uncorrectable.

A poisoned write line is encoded normally and then has its check symbols 32, 33, 34 and 35 of both codewords XORed with the reserved signature 0x50, 0x4F, 0x49 and 0x53. Each codeword's syndrome is then (0x05, 0x5A, 0x57, 0xAA), which reads back as status 3.

This syndrome equals the syndrome of no error of weight one or two. The model's test (``model/test_model.py``) checks this exhaustively, over all 36 positions with 255 values each and all 630 position pairs with 255^2 value pairs. Two things follow. A poisoned codeword read back with one more symbol error decodes as uncorrectable, and a good codeword with up to two symbol errors never decodes as poisoned. Either way the line leaves poisoned.

Read path
=========

Pipeline
--------

Cycle 0 is the cycle in which ``mc_rd_valid`` is high at the port. Edge n is the rising edge of ``core_clk`` that ends cycle n-1, so a register written at edge n holds its value in cycle n. The table below is the build with two decoders, at an empty pipeline with an adapter credit held.

.. list-table::
   :header-rows: 1
   :widths: 8 60 20

   * - Edge
     - Registers written
     - Region
   * - 1
     - Input line (``ect_rd_ingress``). Captured valid, tag and protocol-error bits.
     - read, ungated
   * - 2
     - Syndromes of both codewords and the two CRC halves. Raw data and raw host check bits written to the line's buffer entry.
     - read, buffer
   * - 3
     - Result register L3 (line record from locate, with the combined CRC). Head register loaded straight from locate when the line is next to leave and the head is free. Departure due set.
     - buffer, ungated
   * - 4
     - Table entry written from L3. Departure: the head entry is read from the buffer, the deltas register is loaded from the head, owed read credits rise by one and adapter credits fall by one. Log write.
     - buffer, read, control
   * - 5
     - Output register (``d2d_rd_data``, ``d2d_rd_check``, ``d2d_rd_crc``, ``d2d_rd_poison``, ``d2d_rd_tag``) and ``d2d_rd_valid``.
     - read, ungated

The read latency is therefore 5 cycles against the limit of 10. The buffer read data arrives 218 ps after the clock and is XORed with the deltas on its way to the output register. Up to three more stages can be added where placed timing needs them.

Line record
-----------

Each line has a 56-bit record, held in L3, in its table entry and in the head register.

.. list-table::
   :header-rows: 1
   :widths: 15 25 50

   * - Bits
     - Field
     - Contents
   * - 55:48
     - tag
     - ``mc_rd_tag`` of the line
   * - 47:32
     - crc
     - CRC-16 of the raw data
   * - 31:16
     - record1
     - codeword 1
   * - 15:0
     - record0
     - codeword 0

A codeword record holds the status in bits 15:14, the position in bits 13:8 and the error value in bits 7:0. Position and value are 0 unless the status is 1.

The line status is the first of these that applies: protocol error, uncorrectable (a record has status 2), poisoned (a record has status 3), corrected (a record has status 1), clean. A protocol-error line is stored with both statuses forced to 2 and position and value 0. A line leaves poisoned when either record has status 2 or 3.

A corrected line leaves with:

* data = raw data XOR delta, where the delta holds the error value in the byte of each corrected data symbol (a corrected check symbol changes nothing),
* check = raw check XOR encode(delta), which equals encode(corrected data),
* crc = crc(raw data) XOR crc0(delta).

Head register and departure
---------------------------

Lines leave in arrival order. The head register holds the record of the next line to leave, and it is loaded one edge before that line departs. Its source is wherever that line's result is at the loading edge:

* locate, when the line is between edges 2 and 3,
* L3, when the result was registered at the previous edge and its table entry is being written at this edge,
* the table's 128:1 mux, when the entry was written at an earlier edge.

A table entry is therefore never read in the cycle it is written, and the delta path always starts from a flop. ``head_loaded`` is a control bit in ``ect_flow_control``.

A departure happens at edge E when ``departure_due`` is 1 in cycle E-1. The flag is registered at edge E-1 from the next-state values of ``head_loaded`` and of the adapter credit count, both of which include a departure and a credit at edge E-1 itself. The adapter credit count falls at the departure, not when ``d2d_rd_valid`` leaves, so two lines never leave on one credit. One line can depart in every cycle.

A line that waits at the head for a credit departs at the edge after the one that samples the credit, and its ``d2d_rd_valid`` is high three cycles after the credit. *Interface*, section Read timing, shows this with two lines waiting.

One decoder
-----------

``DECODERS`` in ``ect_pkg`` sets the number of syndrome and locate units (planned 2, accepted 1 to 2). With one decoder, the unit serves codeword 0 at edge 2 and codeword 1 at edge 3, the input register holds the line for two cycles, and the results meet at edge 4. L3 is written one edge later and the latency is 6 cycles. Reads then halve to 35.2 GB/s, and a ``mc_rd_valid`` in the cycle after a ``mc_rd_valid`` is a protocol error.

The shipped build is ``DECODERS`` = 2, and the back-to-back rule applies only to a one-decoder build. The sign-off bench runs the shipped build; ``make ci`` runs the same bench on a one-decoder build as well, at the RTL only (run one-decoder-01). The first synthesis records the cell counts of both builds.

Write path
==========

The write path has five stages and never stalls. Cycle 0 is the cycle in which ``d2d_wr_valid`` is high at the port, and ``mc_wr_valid`` is high in cycle 5.

.. list-table::
   :header-rows: 1
   :widths: 8 70

   * - Edge
     - Work in the cycle before the edge
   * - 1
     - Capture of ``d2d_wr_*``. Valid, tag and protocol-error bits are captured ungated.
   * - 2
     - SEC-DED syndromes of the eight words, CRC of the raw data, RS check symbols of the raw data.
   * - 3
     - Single-bit correction of each word, with the RS and CRC deltas of the flipped bit and a flag for each uncorrectable word.
   * - 4
     - CRC compare (CRC of the corrected data against ``d2d_wr_crc``) and poison select.
   * - 5
     - Output register: ``mc_wr_data`` (corrected data symbols and the check symbols of the corrected data, XOR the signature if poisoned), ``mc_wr_tag``, ``mc_wr_valid``.

A write line is poisoned when ``d2d_wr_poison`` is set, when any word is uncorrectable or when the CRC does not match. A word that is uncorrectable keeps its received data. A write line is corrected when any word was corrected and the line is not poisoned. Both are counted at the output stage.

Flow control
============

Every count and the forwarding flop sit in ``ect_flow_control`` on the ungated branch, so credits keep moving while the regional gates are closed.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 25 25

   * - Count
     - Bits
     - Reset
     - Up
     - Down
   * - Owed read credits
     - 8
     - 128
     - departure (buffer read)
     - each edge that sets ``mc_rd_credit``
   * - Read credits held by the controller
     - 8
     - 0
     - ``mc_rd_credit``
     - accepted ``mc_rd_valid``
   * - Read credits held for the adapter
     - 8
     - 0
     - ``d2d_rd_credit``
     - departure
   * - Write credits held by the adapter
     - 8
     - 0
     - ``d2d_wr_credit``
     - accepted ``d2d_wr_valid``

``mc_rd_credit`` is registered. It is high in the cycle after each cycle in which owed read credits are nonzero, and the count falls by one at each edge that sets it, so a departure at edge 4 returns its credit in cycle 5. After reset it starts one cycle after the core domain leaves reset and sends 128 credits, and after that one for every departure. Initial and returned credits share the wire, which is why they are counted rather than sent directly. An entry's credit is returned only after the entry has been read.

``d2d_wr_credit`` is ``mc_wr_credit`` delayed by one cycle. Every write line the adapter sends therefore already owns a place at the controller, and the write path never needs to stall.

The controller raises ``mc_rd_notice`` in the cycle before each ``mc_rd_valid``. The notice is registered and opens the read gate for the capture edge.

A transfer that breaks these rules is a protocol error. The outcome of each case is given in *Interface*, section Where requests meet. The protocol-error counter adds every protocol error of a cycle (up to three, from the read path, the write path and the credit inputs).

Registers and event log
=======================

The register file and counters run on ``core_clk`` in the control region. The register port runs on ``mgmt_clk`` and reaches them through a toggle handshake with two-flop synchronizers and held data. The register map and the log entry format are given in *Interface*, section Registers.

Every read line is counted once, by its line status, from its result at edge 3. A protocol-error line counts only as a protocol error. Write lines are counted at the output stage. The read and write paths can increment different counters in the same cycle.

The event log records one entry for each corrected or uncorrectable read line while ``log_enable`` is set. Poisoned, clean and protocol-error lines are not logged, and write-path events are only counted. The entry is written at edge 4 from L3, so the log takes at most one entry a cycle. When the log holds 256 entries, a new event is dropped and counted in ``LOG_DROPPED``.

A ``LOG_DATA`` read waits for a cycle with no log write, reads the macro at the read pointer and sets a mark flop when it returns the entry. It leaves the pointers alone. A ``LOG_DATA`` write is performed in the cycle the core side sees the request, like every other write, and moves the read pointer and clears the mark only if the mark is set. The mark is what lets the host repeat an abandoned access without losing or doubling an entry (*Interface*, section Reading the log). Release 1.3 had no mark and moved the read pointer when a read returned its data.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 15 12 20 45

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Source
   * - ``core_clk``
     - 909 ps
     - 30 / 10 ps
     - Memory PLL (DRAM rate / 8), north edge centre
   * - ``mgmt_clk``
     - 10 ns
     - 300 / 10 ps
     - Management controller, west edge, asynchronous to ``core_clk``
   * - ``scan_clk``
     - 10 ns
     - 300 / 10 ps
     - Test, west edge, shift mode only

``mgmt_clk`` serves only ``ect_reg_port``. The two functional domains meet at the register handshake and at the reset synchronizers, and each crossing is a two-flop synchronizer of plain flops (``ect_sync``) or held data that is stable while the other side samples it.

There are two modes. In ``func``, ``scan_mode`` and ``scan_en`` are 0. In ``shift``, both are 1. ``scan_mode`` makes both root muxes select ``scan_clk`` and bypasses the reset synchronizers, and ``scan_en`` forces every clock gate on.

Clock structure
---------------

``core_clk`` enters at the centre of the north edge. A root mux (``ect_clock_mux``, an AO22 cell because ASAP7 has no clock mux) and a root buffer feed four regional gates (``ect_clock_gate``, one ICG each for read, buffer, write and control) and a small ungated branch. The ungated branch clocks ``ect_flow_control``, the reset synchronizers and the enable registers. ``mgmt_clk`` passes through its own root mux to ``ect_reg_port``. Each of the 128 line-table entries has its own gate below the buffer region's gated clock.

The clock stage builds this structure without changing its function. The buffer region's gate gets a twin on the same clock, enable and scan enable, which drives the table's entry gates and leaves the gate itself only its spine. Each regional gate and the ungated head drive a spine, a balanced binary tree of buffers east and west along the strip in the north band, ending in up to 16 taps. The twin drives the table's entry taps directly. The tree builder makes only the leaf trees below the taps. Each entry gate is cloned for every tap slice that holds some of its registers, and split into copies of at most eight registers. Trim buffers in series ahead of the taps and the entry gate copies bring every branch close to the latest mean arrival. The root, the gates, the spine, the trims and the leaf buffers are SLVT. Clock nets route on M4 to M7, and the trunk nets carry a non-default rule of three times the minimum width and twice the minimum spacing on M6 and M7. *Clock trunk* gives the cells, their names and the measurements.

A chain of buffers after the mgmt mux delays the ``mgmt_clk`` tree. In shift, ``scan_clk`` drives both trees, and the chain makes the mgmt registers clock with the ``core_clk`` registers, so that the handshake synchronizers between them meet hold. In func the ``mgmt_clk`` budgets count from the mgmt tree's own mean arrival and the crossings are bounded without clock latency, so the delay costs nothing there.

.. list-table:: Insertion budget at the slow corner
   :header-rows: 1

   * - Root
     - Gate
     - Spine
     - Leaves
     - Total
     - Limit
   * - 65 ps
     - 25 ps
     - 110 ps
     - 100 ps
     - 300 ps
     - 350 ps

The plan leaves 50 ps of the limit for routing. The trims spend what the early branches leave, so the latest branch sets the insertion delay.

The four gated trunks must arrive within 30 ps of each other at every corner. This keeps hold repair between regions, and at the macro pins, to a few buffers per pin. Registers on port paths must arrive within 35 ps of the mean clock arrival, inside the sign-off rule of 45 ps. In shift, the mean arrival at the mgmt registers must lie within 35 ps of that at the ``core_clk`` registers.

Regional enables
----------------

Each gate's enable is a registered flop in ``ect_flow_control``, computed from registered state for the next edge through at most four gates. The enable registers are ordinary leaf flops placed within 100 um of their gates. A gate's clock arrives about 260 ps before the leaf clock that launches its enable, which leaves the enable path about 350 ps at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 15 70

   * - Gate
     - Open for the next edge when any of these holds
   * - read
     - A notice was registered. A read-pipeline valid bit is set. Departure is due. A line is in the output stage.
   * - buffer
     - A buffer write, result (L3) load, table write or head load is due. Departure is due.
   * - write
     - The adapter holds a write credit. A write-pipeline valid bit is set.
   * - control
     - A register request has been seen or an access is in progress. A counter or log update is due. The synchronized mgmt reset is asserted in the core domain.

Every enable register resets to 1, so every gate is open while the core domain is in reset. ``scan_en`` forces every gate on in shift mode. The notice is what makes the read gate open in time for a capture, and the held write credit is the notice for the write gate, because a write can arrive only on a credit.

Fewer than 200 ``core_clk`` flops are ungated, so more than 98% are behind a regional gate.

Resets
======

``core_rst_n`` and ``mgmt_rst_n`` are active low. Each enters its own domain through ``ect_reset_sync``, which asserts asynchronously and releases through two flops. Every other control flop uses that output as a synchronous reset, because ASAP7 has no scan flop with an asynchronous reset. Datapath registers and macro contents are not reset. Each reset also crosses into the other domain through an ordinary two-flop synchronizer of both edges, and the toggles of the handshake on both sides are reset by either reset. The core side's request detector sits one stage behind its mgmt-reset synchronizer, so the handshake flops see the reset before any toggle change that it causes. The held address and data stay stable until the other domain has seen the reset.

.. list-table::
   :header-rows: 1
   :widths: 15 40 40

   * - Reset
     - Own domain
     - Other domain
   * - ``core_rst_n`` alone
     - Counters, control register, log pointers and mark, buffer pointers, table state, credit counts and valid bits reset. Lines in flight are lost. Valids, notices and credits are ignored, and no valid or credit is sent.
     - The handshake is reset. Every access while the management side sees the core reset, and one pending when it began, is answered with ``reg_err``, as *Interface*, section Where requests meet, row "Register handshake and ``core_rst_n``", states with its exception.
   * - ``mgmt_rst_n`` alone
     - The register port is idle with ``reg_ack`` low.
     - The core side of the handshake is reset and the control gate is held open until it is. Core registers, counters, the log, its mark and traffic are untouched. An access in progress is abandoned.

Both resets have a minimum length of 40 ns, which is four ``mgmt_clk`` periods or 44 ``core_clk`` cycles. For ``core_rst_n``, four periods make sure that the management side samples the reset on at least three edges and so sees it through its two-flop synchronizer whatever the phase. For ``mgmt_rst_n``, they give the management flops at least three clock edges for their synchronous reset. In both cases 44 core cycles are far more than the core synchronizer's two stages plus the five-stage pipelines need.

The core synchronizer releases its reset at the second or third ``core_clk`` edge after ``core_rst_n`` rises. The controller and the adapter reset their credit state with the translator's core reset, and they must drive no notice, valid or credit that the translator would sample before the fourth ``core_clk`` edge after ``core_rst_n`` rises. The first notice can therefore be sampled at the fourth edge and the first valid at the fifth. After a mgmt reset, a request is held by the host and answered once the management side leaves reset, two or three ``mgmt_clk`` edges after ``mgmt_rst_n`` rises.

Both resets must be asserted across every change of ``scan_mode`` and held for their minimum lengths afterwards, because the root muxes switch between running clocks and the shifted state is not a valid functional state.

Floorplan
=========

The outline is an east-west strip of aspect 5:1 between the memory controller (north) and the bump field of the die-to-die PHY (south). The plan sized it from the estimate below, and the synthesized netlist fixed it at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15

   * - Part
     - Cells
     - Area (um^2)
   * - Read capture, two syndrome and locate units
     - 13,000
     - 1,900
   * - Host encode (SEC-DED, CRC)
     - 6,000
     - 800
   * - Line table, 128 x 56 flops, entry gates and read mux
     - 14,000
     - 3,500
   * - Recoder merge and output
     - 4,000
     - 700
   * - Write path, five stages
     - 17,000
     - 2,800
   * - Log, registers, handshake, clocks, credits
     - 3,000
     - 500
   * - Synthesized standard cells with scan flops
     - about 57,000
     - about 10,200
   * - Hold buffers, clock tree and repair
     - about 9,000
     - about 900
   * - Macros (9 x 280.9 + 351.1)
     - 10
     - 2,879

Cells, buffers and macros come to about 13,980 um^2, so 50% utilization needs 27,960 um^2. At 5:1 that is 374 x 74.8 um, which the plan rounded to a core of about 375 x 75 um.

At RTL freeze the outline was derived from the synthesized netlist with its scan flops. The core area is the cell area at 50% utilization plus the macros with their 2 um halos (4,751.2 um^2). The core height is the square root of a fifth of that area, rounded up to whole row pairs (0.54 um), and the width is the area over the height, rounded up to four sites (0.216 um). At freeze this gave a core of 351.216 x 70.74 um (24,845.0 um^2). With a margin of four rows (1.08 um) on each side for the pins, the die is 353.376 x 72.9 um (25,761.1 um^2).

The floorplan script keeps these sizes, so a later change to the netlist raises the utilization and leaves the outline to chip integration unchanged. The script prints the starting utilization, and ``scripts/check_floorplan.tcl`` holds a placed database to 45% to 55%. In run place-04, 10,044.3 um^2 of cells start at 50.0% of the 20,093.8 um^2 outside the macros and halos.

A 14 um column at the west end holds the log macro. The remaining 337.2 um are cut into nine slices of 37.47 um. West to east the slices hold host words 0 to 3, the check-bit slice and words 4 to 7, so codeword 0 lies in the west half and codeword 1 in the east half.

.. list-table::
   :header-rows: 1
   :widths: 25 60

   * - Band (north to south)
     - Contents
   * - North, about 16.6 um
     - Controller pins, read capture, syndrome trees, write output flops, and the clock trunk row at y = 57 um
   * - Middle, 37.6 um
     - One buffer macro with its halo centred in each slice. Line table, and each codeword's locate unit near the centre of its half
   * - South, about 16.6 um
     - Recoder merge and read output flops, write capture, check and encode

The margins follow from these sizes:

* A buffer macro with its 2 um halo is 12.4 x 37.6 um. It sets the middle band and leaves about 25.1 um of each slice's width for logic.
* The line table's share of a slice is about 390 um^2, in about 940 um^2 of channel beside the macro.
* Each macro has about 80 timed inputs. Room for eight hold buffers per input (about 640 buffers of 0.073 um^2) is a strip about 3 um wide along the macro's 33.6 um pin edge at 50% density.
* The log macro with its halo is 12.4 x 46 um in the 14 x 70.74 um column.
* The north edge carries 1,175 pins (``mc_*``, ``core_clk``, ``core_rst_n``) on M3 and M5 over the nine slices, about 0.29 um per pin. The south edge carries 1,206 ``d2d_*`` pins, about 0.28 um per pin. The west edge carries 121 pins on M4 and M6, above and below the log macro. The east edge has no pins.

Pins are placed by slice, so each bit sits over the macro and logic that use it. ``core_clk`` and ``core_rst_n`` are at the centre of the north edge. The macros' signal pins lie on one long edge on M4. Buffer macros are placed R0 or MY with their pins facing the slice's logic, and the log macro faces east towards the register logic.

Every data input that reaches anything but a buffer or an inverter gets a ``BUFx2_ASAP7_75t_R`` at its pin, so that hold repair has a cell between the pin and its register. Placement inserts these buffers, and the clock stage repeats the step for the scan inputs that scan stitching joined straight to a flop. The clock inputs go straight to their root muxes. The floorplan also gives each tie load a tie cell of its own, because one TIEHI shared by 581 pins across the die reached 15.8 ns of slew (run signoff-01).

Power uses M1 and M2 follow-pin rails, M5 straps crossing the macros' M4 rails, M6 straps, and M7 straps that are the block's supply pins. Nothing is used above M7. Signals route on M2 to M7, and clock nets on M4 to M7. Static IR drop must stay within 2.5% per rail with each buffer macro at 3 mW and the log macro at 0.5 mW.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 22 15 40

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_buffer.ram[0..8]``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - Line buffer: ``ram[0..3]`` host words 0 to 3, ``ram[4]`` the 64 host check bits, ``ram[5..8]`` words 4 to 7
   * - ``u_log.u_ram``
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - Event log

The buffer macros are two-port, with one read and one write per cycle, and the log macro has a single port. Both have registered read data. The kit's Liberty for them is typical only (218 ps clock to output, 50 ps setup and hold), so the macros take a 10% derate. Every timing and power figure that rests on these models is an estimate. The kit's simulation model of the register file has other ports and the RAM ships a stub, so the project uses its own models with the macros' pin names.

Scan
====

Sixteen chains of at most 1,000 flops run between ``scan_in[15:0]`` and ``scan_out[15:0]`` on the west edge. They are stitched by location after placement, and each stays within one clock domain and one chain group. The register port's flops form one chain, the control and ungated flops share one, and the read, buffer and write regions have two, eight and four. The scan stage gives a further chain to the group with the longest chains until every chain fits the limit or the 16 port pairs are used. *Integration*, section Test mode, lists the chains with their lengths.

ASAP7's scan flop has only an inverted output, so the chains invert. The first stages of the two-flop synchronizers and the flops of the reset synchronizers are plain flops and stay out of the chains. Once the clock tree is built, the clock stage restitches each chain so that the flops of one leaf clock net follow each other, which keeps hold repair on the SI links small. In the RTL, ``scan_out`` is tied low until the chains are stitched.

RTL freeze
==========

The RTL is frozen at commit 9a17b81. From then on an RTL change needs a reason from a timing or sign-off report, a review finding or a failing test, and the reason is written in its commit message and in a record under ``runs/``. Continuous integration runs the coverage check from the freeze on.

The RTL changed once after the freeze, at commit 2f80389, for the log's mark and removal (*Interface*, section Reading the log). Its reason is a failing test: on the frozen RTL, ``test=log_sweep`` loses a log entry that a read abandoned by ``mgmt_rst_n`` had taken (run log-sweep-01). The layout is built from synthesis with the changed RTL. *Log removal ECO* tells of the functional ECO that was tried first and is no longer used.
