======================
Ironwork-ECT interface
======================

The translator ``ect`` has three interfaces. The memory controller abuts the north edge and exchanges read and write lines of two RS(36,32) codewords. The die-to-die adapter sits across the bump field on the south edge and exchanges host lines of 512 data bits with SEC-DED check bits, CRC, poison and tag. The management controller reaches the registers through a request/acknowledge port on the west edge. Codes, bit maps and pipelines are defined in *Specification*.

Every port is sampled or launched on the rising edge of its clock. Data, tag, check, CRC and poison outputs are meaningful only in a cycle in which their valid is high.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 6 12 50

   * - Name
     - Dir
     - Width
     - Edge
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - N
     -
     - Core clock, 909 ps, at the centre of the edge
   * - ``core_rst_n``
     - in
     - 1
     - N
     - async
     - Core reset, active low, asserted asynchronously
   * - ``mc_rd_notice``
     - in
     - 1
     - N
     - core_clk
     - A read line may arrive in the next cycle
   * - ``mc_rd_valid``
     - in
     - 1
     - N
     - core_clk
     - Read line present
   * - ``mc_rd_data``
     - in
     - 576
     - N
     - core_clk
     - Read line, two codewords of 36 symbols
   * - ``mc_rd_tag``
     - in
     - 8
     - N
     - core_clk
     - Tag of the read line
   * - ``mc_rd_credit``
     - out
     - 1
     - N
     - core_clk
     - One buffer entry free (one credit per cycle high)
   * - ``mc_wr_valid``
     - out
     - 1
     - N
     - core_clk
     - Encoded write line present
   * - ``mc_wr_data``
     - out
     - 576
     - N
     - core_clk
     - Encoded write line
   * - ``mc_wr_tag``
     - out
     - 8
     - N
     - core_clk
     - Tag of the write line
   * - ``mc_wr_credit``
     - in
     - 1
     - N
     - core_clk
     - Controller frees one write place
   * - ``d2d_rd_valid``
     - out
     - 1
     - S
     - core_clk
     - Read line present
   * - ``d2d_rd_data``
     - out
     - 512
     - S
     - core_clk
     - Read data, corrected or raw if poisoned
   * - ``d2d_rd_check``
     - out
     - 64
     - S
     - core_clk
     - SEC-DED check bits, eight per 64-bit word
   * - ``d2d_rd_crc``
     - out
     - 16
     - S
     - core_clk
     - CRC-16 of ``d2d_rd_data``
   * - ``d2d_rd_poison``
     - out
     - 1
     - S
     - core_clk
     - Line is poisoned
   * - ``d2d_rd_tag``
     - out
     - 8
     - S
     - core_clk
     - Tag of the read line, as received on ``mc_rd_tag``
   * - ``d2d_rd_credit``
     - in
     - 1
     - S
     - core_clk
     - Adapter frees one read place
   * - ``d2d_wr_valid``
     - in
     - 1
     - S
     - core_clk
     - Write line present
   * - ``d2d_wr_data``
     - in
     - 512
     - S
     - core_clk
     - Write data
   * - ``d2d_wr_check``
     - in
     - 64
     - S
     - core_clk
     - SEC-DED check bits, eight per 64-bit word
   * - ``d2d_wr_crc``
     - in
     - 16
     - S
     - core_clk
     - CRC-16 of ``d2d_wr_data``
   * - ``d2d_wr_poison``
     - in
     - 1
     - S
     - core_clk
     - Line is poisoned
   * - ``d2d_wr_tag``
     - in
     - 8
     - S
     - core_clk
     - Tag of the write line
   * - ``d2d_wr_credit``
     - out
     - 1
     - S
     - core_clk
     - One write place, forwarded from ``mc_wr_credit``
   * - ``reg_req``
     - in
     - 1
     - W
     - mgmt_clk
     - Register request, held until ``reg_ack`` rises
   * - ``reg_write``
     - in
     - 1
     - W
     - mgmt_clk
     - 1 for a write, held with ``reg_req``
   * - ``reg_addr``
     - in
     - 16
     - W
     - mgmt_clk
     - Byte address, held with ``reg_req``
   * - ``reg_wdata``
     - in
     - 32
     - W
     - mgmt_clk
     - Write data, held with ``reg_req``
   * - ``reg_ack``
     - out
     - 1
     - W
     - mgmt_clk
     - Acknowledge, held until ``reg_req`` falls
   * - ``reg_rdata``
     - out
     - 32
     - W
     - mgmt_clk
     - Read data, valid while ``reg_ack`` is high
   * - ``reg_err``
     - out
     - 1
     - W
     - mgmt_clk
     - Access refused, valid while ``reg_ack`` is high
   * - ``mgmt_clk``
     - in
     - 1
     - W
     -
     - Management clock, 10 ns, asynchronous to ``core_clk``
   * - ``mgmt_rst_n``
     - in
     - 1
     - W
     - async
     - Management reset, active low, asserted asynchronously
   * - ``scan_clk``
     - in
     - 1
     - W
     -
     - Scan clock, 10 ns, shift mode only
   * - ``scan_mode``
     - in
     - 1
     - W
     - static
     - 1 in shift mode, changed only under both resets
   * - ``scan_en``
     - in
     - 1
     - W
     - scan_clk
     - 1 in shift mode, forces every clock gate on
   * - ``scan_in``
     - in
     - 16
     - W
     - scan_clk
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - W
     - scan_clk
     - Scan chain outputs

Port timing
-----------

Budgets are measured from the mean clock arrival at the registers, with a minimum delay of 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay
     - Output delay
     - Driver
     - Load
   * - ``mc_*``
     - func
     - ``core_clk``
     - 400 ps
     - 400 ps
     - BUFx4_ASAP7_75t_R
     - 4 fF
   * - ``d2d_*``
     - func
     - ``core_clk``
     - 480 ps
     - 480 ps
     - BUFx4_ASAP7_75t_R
     - 10 fF
   * - ``reg_*``
     - func
     - ``mgmt_clk``
     - 4.5 ns
     - 4.5 ns
     - BUFx4_ASAP7_75t_R
     - 4 fF
   * - every port
     - shift
     - ``scan_clk``
     - 3 ns
     - 3 ns
     - BUFx4_ASAP7_75t_R
     - 4 fF

Read lines
==========

The controller may send a read line only while it holds a read credit. It must raise ``mc_rd_notice`` in the cycle before each ``mc_rd_valid``, and for a stream of lines the notice stays high. A notice without a valid is allowed and only opens the read gate. The translator grants read credits on ``mc_rd_credit``, one per cycle high, as counted in *Specification*, section Flow control.

The adapter grants read places with ``d2d_rd_credit``, one per cycle high. The translator sends ``d2d_rd_valid`` with the line only on a credit it holds and never stalls an output once it is sent. Lines leave in arrival order, each with its own tag. ``d2d_rd_poison`` is set on every line whose codewords hold an uncorrectable error or the poison signature, and on every protocol-error line.

Read timing
-----------

At an empty pipeline with an adapter credit held, a line at the controller port in cycle 0 is at the adapter port in cycle 5.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Cycle
     - -1
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - ``mc_rd_notice``
     - 1
     -
     -
     -
     -
     -
     -
   * - ``mc_rd_valid``
     -
     - A
     -
     -
     -
     -
     -
   * - ``d2d_rd_valid``
     -
     -
     -
     -
     -
     -
     - A

A line that waits for a credit leaves three cycles after the credit is at the port. Lines A and B below arrive with no adapter credit held, and two credits arrive in cycles 6 and 7. The count falls at each departure (edges 8 and 9), so with only the first credit B would wait.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Cycle
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - ``mc_rd_valid``
     - A
     - B
     -
     -
     -
     -
     -
     -
     -
     -
     -
   * - ``d2d_rd_credit``
     -
     -
     -
     -
     -
     -
     - 1
     - 1
     -
     -
     -
   * - adapter credits held
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
     - 1
     - 0
     - 0
   * - head register
     -
     -
     -
     - A
     - A
     - A
     - A
     - A
     - B
     -
     -
   * - ``departure_due``
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
     - 1
     - 0
     - 0
   * - ``d2d_rd_valid``
     -
     -
     -
     -
     -
     -
     -
     -
     -
     - A
     - B

Write lines
===========

``d2d_wr_credit`` is ``mc_wr_credit`` delayed by exactly one cycle, so the adapter holds a write credit for every free place at the controller. The adapter may send ``d2d_wr_valid`` only on a credit it holds. A write line at the adapter port in cycle 0 leaves on ``mc_wr_valid`` in cycle 5, in order and with its own tag. The write path never stalls, and the controller must accept every ``mc_wr_valid``.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Cycle
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``mc_wr_credit``
     - 1
     -
     -
     -
     -
     -
     -
     -
   * - ``d2d_wr_credit``
     -
     - 1
     -
     -
     -
     -
     -
     -
   * - ``d2d_wr_valid``
     -
     -
     - W
     -
     -
     -
     -
     -
   * - ``mc_wr_valid``
     -
     -
     -
     -
     -
     -
     -
     - W

The controller must never have more than 255 write places granted and unused, because the adapter's write credit count is 8 bits wide. A forwarded credit that would take the count past 255 is still sent on ``d2d_wr_credit`` but is not counted, and it is not a protocol error.

Register port
=============

The register port is a four-phase handshake on ``mgmt_clk``:

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, and holds all four until ``reg_ack`` rises.
2. ``reg_ack`` rises with ``reg_rdata`` and ``reg_err``, and stays high until ``reg_req`` falls.
3. ``reg_ack`` falls one or two ``mgmt_clk`` cycles after ``reg_req`` falls.
4. A new ``reg_req`` may rise only after ``reg_ack`` is low.

``reg_ack`` rises within 8 ``mgmt_clk`` cycles of the edge that first samples ``reg_req``. A ``LOG_DATA`` read can take up to 256 ``core_clk`` cycles (about 24 ``mgmt_clk`` cycles) longer, because it waits for the log port. An access takes effect in the ``core_clk`` cycle in which the core side performs it, and a read returns the register's value in that cycle. ``reg_rdata`` is 0 on a write and on every refused access.

Registers
---------

Registers are 32 bits at word-aligned byte addresses, and ``reg_addr[1:0]`` are ignored. Counters are 32 bits and saturate at 0xFFFFFFFF. A write of any data to a counter clears it.

.. list-table::
   :header-rows: 1
   :widths: 10 20 16 14 40

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x0000
     - ``ID``
     - RO
     - 0x45430202
     - {16'h4543, 8'h02, 8'(``DECODERS``)}, shown for ``DECODERS`` = 2. Bits 15:8 are the register map's version.
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0x00000001
     - Bit 0 is ``log_enable``. Other bits read 0 and ignore writes.
   * - 0x0010
     - ``READ_CORRECTED``
     - RO, write clears
     - 0
     - Read lines with line status corrected
   * - 0x0014
     - ``READ_UNCORRECTABLE``
     - RO, write clears
     - 0
     - Read lines with line status uncorrectable
   * - 0x0018
     - ``READ_POISONED``
     - RO, write clears
     - 0
     - Read lines with line status poisoned (poison signature found)
   * - 0x001C
     - ``WRITE_CORRECTED``
     - RO, write clears
     - 0
     - Corrected write lines
   * - 0x0020
     - ``WRITE_POISONED``
     - RO, write clears
     - 0
     - Poisoned write lines, for any cause
   * - 0x0024
     - ``PROTOCOL_ERRORS``
     - RO, write clears
     - 0
     - Protocol errors, all that occur in a cycle
   * - 0x0028
     - ``LOG_COUNT``
     - RO
     - 0
     - Entries held, 0 to 256
   * - 0x002C
     - ``LOG_DATA``
     - RW, write removes
     -
     - Oldest entry, or 0 when the log is empty. A read removes nothing. A write of any data removes the oldest entry if a read has returned it, as described in Reading the log.
   * - 0x0030
     - ``LOG_DROPPED``
     - RO, write clears
     - 0
     - Events dropped because the log was full

An access to any other address, a write to ``ID`` or ``LOG_COUNT``, a write to ``LOG_DATA`` that finds no entry marked as read, and any access while the core domain is in reset is answered with ``reg_err`` = 1 and ``reg_rdata`` = 0 and has no side effect.

A counter changes one ``core_clk`` cycle after the event it counts, at edge 4 of the read pipeline for a read line and at edge 6 of the write pipeline for a write line.

Log entry
---------

.. list-table::
   :header-rows: 1
   :widths: 15 70

   * - Bits
     - Field
   * - 7:0
     - Tag of the line
   * - 9:8
     - Status of codeword 0
   * - 11:10
     - Status of codeword 1
   * - 17:12
     - Position of the corrected symbol in codeword 0 (0 unless status 1)
   * - 23:18
     - Position of the corrected symbol in codeword 1 (0 unless status 1)
   * - 31:24
     - Error value of the lowest-numbered corrected codeword, 0 if none

Statuses are those of *Specification*, section Reed-Solomon code (0 clean, 1 corrected, 2 uncorrectable, 3 poison signature). A logged line has at least one codeword with status 1 or 2, so an entry is never 0.

Reading the log
---------------

The host takes an entry in two accesses:

1. Read ``LOG_DATA``. A value other than 0 is the oldest entry, and the read marks it as read. A read that returns 0, because the log is empty, or that is refused during a core reset, means that no entry is waiting, and the host skips step 2.
2. Write ``LOG_DATA``. If the oldest entry is marked, the write removes it, clears the mark and is answered with ``reg_err`` = 0. Otherwise it removes nothing and is answered with ``reg_err`` = 1.

The host records the entry from step 1 once, when step 2 is first answered, with either value of ``reg_err``. An answer with ``reg_err`` = 1 means that the entry had already left the log, through an earlier removal or a core reset.

Only a removal and a core reset move the read pointer, and both clear the mark. While the mark is set, the oldest entry is therefore the entry that the last performed read returned. ``mgmt_rst_n`` changes neither the log nor the mark, so the host repeats whatever access the reset abandoned, in the first cycle it can. A repeated read returns the entry that the abandoned read returned, or the oldest entry if the abandoned read was not performed. A repeated removal either removes the entry, if the first one was not performed, or is refused, if it was. Either way the entry leaves the log exactly once, and the host records it once.

The host must keep the entry from step 1 and its place in the two steps across ``mgmt_rst_n``. A host that starts again at step 1 after a removal that the core side had performed reads the next entry, and the removed one is lost to it. A host that writes ``LOG_DATA`` without having received the answer to its read can remove an entry that it never saw, because the mark is set when the core side performs the read. The block cannot close either case, because it cannot tell which entry the host holds.

Release 1.3 (version 8'h01 in ``ID``) differs here. Its ``LOG_DATA`` read removes the entry in the cycle it is performed, and a write to ``LOG_DATA`` is refused. A read that ``mgmt_rst_n`` abandons after the core side has performed it loses its entry to the host. Apart from the version in ``ID``, every other register and every port is the same in both releases.

Resets at the ports
===================

From the first ``core_clk`` edge after ``core_rst_n`` falls until the core domain leaves reset, the translator drives ``mc_rd_credit``, ``d2d_wr_credit``, ``d2d_rd_valid`` and ``mc_wr_valid`` low. It ignores every notice, valid and credit and counts none of them as protocol errors. Lines in flight are lost and their tags are never answered. The neighbours reset their own credit state with the core reset, so after the release the controller holds no read credit and the adapter no write credit, and the translator holds no adapter read credit. The translator then sends 128 read credits again, and the adapter must grant its read places again.

The neighbours must drive no notice, valid or credit that the translator would sample before the fourth ``core_clk`` edge after ``core_rst_n`` rises. Minimum reset lengths and the effect of each reset inside the block are given in *Specification*, section Resets.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Resource or case
     - Requests
     - Outcome
   * - Buffer entry
     - Write of an arriving line and read of a departing line
     - Never on one entry in one cycle. An entry's credit is returned only after its read, so its next write comes at least three cycles later. Different entries can be written and read in the same cycle.
   * - Line table entry
     - Table write from L3 and head load
     - Never on one entry in one cycle. Until its entry has been written, the head takes a line's record from locate or from L3.
   * - Log port
     - Log write (edge 4) and ``LOG_DATA`` read
     - The write wins and the read waits for a cycle with no log write. The wait is at most 256 cycles, because a full log writes nothing. The read returns the oldest entry held in the cycle it gets the port. A read of an empty log returns 0 at once, without waiting for the port.
   * - Log full
     - Event with 256 entries held
     - Dropped, and ``LOG_DROPPED`` counts it (saturating). An event with ``log_enable`` clear is neither logged nor counted as dropped.
   * - Counters
     - Read-path and write-path events in one cycle
     - They increment different counters and both count. ``PROTOCOL_ERRORS`` adds every protocol error of the cycle, from both paths.
   * - Counter
     - Increment and clearing write in one cycle
     - The clear wins and the counter reads 0.
   * - Counter
     - Increment at 0xFFFFFFFF
     - The counter stays at 0xFFFFFFFF.
   * - Counter or ``LOG_COUNT``
     - Register read and update in one cycle
     - The order is free. The read returns the value before or after the update.
   * - Register handshake and ``core_rst_n``
     - Access pending when the reset begins, or started while the management side sees the reset
     - Answered with ``reg_ack``, ``reg_err`` = 1 and ``reg_rdata`` = 0, unless the core side had performed it and its answer was already crossing, in which case it is answered normally, as if the reset had come after it. Whatever the core side had done is cleared by the reset. A ``reg_ack`` already high stays high, with its ``reg_rdata`` and ``reg_err``, until ``reg_req`` falls. No access is replayed after the release. An access that starts in the first ``mgmt_clk`` cycles after ``core_rst_n`` rises is refused in the same way until the management side sees the release (at most three ``mgmt_clk`` edges), and is performed normally after that.
   * - Register handshake and ``mgmt_rst_n``
     - Access pending when the reset begins
     - ``reg_ack`` stays low and the access is abandoned. The core side has performed it once or not at all. The host must lower ``reg_req`` while ``mgmt_rst_n`` is asserted, because a request still high after the release is taken as a new access.
   * - ``LOG_DATA`` read and ``mgmt_rst_n``
     - Reset before the request toggle crosses, while the read waits for the log port, after the core side has performed it, with the reply in flight, or after ``reg_ack`` rises
     - No entry leaves the log in any case. A read that the core side performed before the reset has marked the oldest entry, and one that it had not performed leaves the mark as it was. A read whose ``reg_ack`` rose before the reset has been answered and is complete. Otherwise it is abandoned, and the repeated read returns the entry that the abandoned one returned, or the oldest entry if it was not performed.
   * - ``LOG_DATA`` removal and ``mgmt_rst_n``
     - Reset before the request toggle crosses, after the core side has performed the removal, with the reply in flight, or after ``reg_ack`` rises
     - If the reset comes before the core side performs the removal, nothing is removed and the mark stays set. Otherwise the entry has been removed and the mark cleared. The host repeats the removal after the reset. It is performed in the first case and refused with ``reg_err`` = 1 in the second, so the entry leaves the log exactly once.
   * - Removal and log write
     - ``LOG_DATA`` removal and a log write in one cycle
     - Both take effect. The write goes to the tail and the removal takes the head, so ``LOG_COUNT`` is unchanged. Only the write needs the log port.
   * - Removal and full log
     - ``LOG_DATA`` removal in the cycle of an event that finds 256 entries held
     - The event is dropped and counted in ``LOG_DROPPED``, because the log is full at the start of that cycle. The removal takes effect, and the next event is logged.
   * - Removal on an empty log
     - ``LOG_DATA`` write with 0 entries held
     - Refused with ``reg_err`` = 1. An empty log has no marked entry, so nothing is removed.
   * - Removal with no marked entry
     - ``LOG_DATA`` write when the entry that the last read returned has already been removed, or when no read has returned an entry since the last removal or core reset
     - Refused with ``reg_err`` = 1. A removal clears the mark, so a second removal after one read removes nothing, and the next entry is not removed until a read has returned it.
   * - Removal and ``core_rst_n``
     - ``LOG_DATA`` write pending when the core reset begins, or after a core reset that followed the host's read
     - A removal pending when the reset begins is answered with ``reg_err`` = 1, unless the core side performed it and its answer was already in flight, in which case it can be answered with ``reg_err`` = 0. A later removal is refused because the reset cleared the mark. Either answer means that the entry has left the log. The reset empties the log, and an entry logged after the release is not removed until a read has returned it.
   * - Read or removal and both resets
     - ``core_rst_n`` and ``mgmt_rst_n`` asserted together, or overlapping, during a ``LOG_DATA`` read or removal
     - The access is abandoned. The core reset empties the log and clears the mark, so the repeated read after both releases returns the oldest entry logged since, or 0, and a repeated removal is refused.
   * - Traffic and ``core_rst_n``
     - Notice, valid or credit during the reset
     - Ignored and not counted. No valid or credit is sent. Credits restart as described in Resets at the ports.
   * - ``mc_rd_valid`` without notice
     - No ``mc_rd_notice`` in the previous cycle, in idle or mid-burst
     - Protocol error. If a read credit is held, the line takes a buffer entry and leaves poisoned in order with its own tag. Its data is unspecified, and every word of it decodes with syndrome 0x03. It is counted only in ``PROTOCOL_ERRORS`` and not logged.
   * - ``mc_rd_valid`` without credit
     - Controller holds no read credit
     - Protocol error. The line is dropped. It takes no entry and its tag is never answered.
   * - ``d2d_wr_valid`` without credit
     - Adapter holds no write credit
     - Protocol error. The line is dropped and never reaches ``mc_wr_valid``.
   * - Credit overflow
     - ``d2d_rd_credit`` with 255 adapter credits held
     - Protocol error. The credit is ignored.
   * - Back-to-back valids, ``DECODERS`` = 1
     - ``mc_rd_valid`` in the cycle after a ``mc_rd_valid``, whether or not that one was accepted
     - Protocol error. The line is not captured, takes a buffer entry and leaves poisoned with its own tag. With ``DECODERS`` = 2 (the shipped build) back-to-back valids are normal traffic.
   * - One adapter credit
     - Two or more lines waiting
     - One line departs. The next waits for the next credit.

A read valid that breaks more than one rule counts one protocol error. A dropped line is counted whether or not its notice was present.
