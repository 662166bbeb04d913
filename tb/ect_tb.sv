// Translator top-level testbench

module ect_tb;

  import ect_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WRITE_LATENCY = 5;
  localparam int BUFFER_LINES = 128;
  localparam int LOG_LINES = 256;
  localparam int CONTROLLER_WRITE_PLACES = 32;
  localparam int ADAPTER_READ_PLACES = 64;
  localparam realtime RESET_MINIMUM = 40.0;
  localparam realtime MGMT_PERIOD = 10.0;
  localparam realtime SCAN_PERIOD = 10.0;

  // Register map
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_COUNTER = 16'h0010;
  localparam logic [15:0] ADDRESS_LOG_COUNT = 16'h0028;
  localparam logic [15:0] ADDRESS_LOG_DATA = 16'h002C;
  localparam logic [15:0] ADDRESS_LOG_DROPPED = 16'h0030;
  localparam logic [23:0] ID_UPPER = 24'h454302;

  typedef enum int {
    READ_CORRECTED,
    READ_UNCORRECTABLE,
    READ_POISONED,
    WRITE_CORRECTED,
    WRITE_POISONED,
    PROTOCOL_ERRORS
  } counter_t;

  localparam int COUNTERS = 6;

  function automatic string counter_name(int index);
    counter_t counter;
    counter = counter_t'(index);
    return counter.name();
  endfunction

  // Addresses that decode to nothing
  localparam logic [15:0] UNMAPPED [9] = '{16'h0008, 16'h000C, 16'h0034, 16'h0038, 16'h0040, 16'h0100, 16'h1010,
                                          16'h8000, 16'hFFFC};

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mgmt_clk = 1'b0;
  logic mgmt_rst_n = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic mc_rd_notice = 1'b0;
  logic mc_rd_valid = 1'b0;
  logic [575:0] mc_rd_data = '0;
  logic [7:0] mc_rd_tag = '0;
  logic mc_rd_credit;
  logic mc_wr_valid;
  logic [575:0] mc_wr_data;
  logic [7:0] mc_wr_tag;
  logic mc_wr_credit = 1'b0;

  logic d2d_rd_valid;
  logic [511:0] d2d_rd_data;
  logic [63:0] d2d_rd_check;
  logic [15:0] d2d_rd_crc;
  logic d2d_rd_poison;
  logic [7:0] d2d_rd_tag;
  logic d2d_rd_credit = 1'b0;
  logic d2d_wr_valid = 1'b0;
  logic [511:0] d2d_wr_data = '0;
  logic [63:0] d2d_wr_check = '0;
  logic [15:0] d2d_wr_crc = '0;
  logic d2d_wr_poison = 1'b0;
  logic [7:0] d2d_wr_tag = '0;
  logic d2d_wr_credit;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_err;

  ect dut (.*);

  // Run settings
  string test_name = "workload";
  string cases_folder = "tests/cases";
  realtime core_period = 0.909;
  int unsigned seed = 1;
  longint watchdog_cycles = 200000;

  // Reporting

  longint cycle = 0;
  bit finished = 1'b0;

  function automatic void fail(string reason);
    if (finished)
      return;
    finished = 1'b1;
    $display("ect_tb %s: cycle %0d: %s", test_name, cycle, reason);
    $display("BENCH FAIL %s: %s", test_name, reason);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("ect_tb %s: cycle %0d: %s", test_name, cycle, message);
  endfunction

  // Random numbers, own generator so that runs repeat on every simulator

  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  // Clocks

  initial begin : clocks
    realtime core_high;
    void'($value$plusargs("period_ns=%f", core_period));
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    fork
      forever begin
        #(core_period - core_high) core_clk = 1'b1;
        #(core_high) core_clk = 1'b0;
      end
      begin
        #1.3;
        forever begin
          #(MGMT_PERIOD / 2.0) mgmt_clk = 1'b1;
          #(MGMT_PERIOD / 2.0) mgmt_clk = 1'b0;
        end
      end
    join_none
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: run still going after %0d core_clk cycles", watchdog_cycles));
  end

  // Reset state seen by the neighbours

  int edges_since_release = 0;
  int cycles_in_reset = 0;
  bit neighbours_ready = 1'b0;

  always @(posedge core_clk)
    if (!core_rst_n)
      edges_since_release <= 0;
    else if (edges_since_release < 1000)
      edges_since_release <= edges_since_release + 1;

  // Bench state: expectations, counts and models

  // One decoder serves the two codewords in turn, which adds a cycle
  int decoders = 2;
  int read_latency = 5;

  typedef struct {
    logic [7:0] tag;
    host_line_t line;
    bit         protocol_error;
    longint     sent_cycle;
  } read_expect_t;

  typedef struct {
    logic [575:0] line;
    logic [7:0]   tag;
    longint       due_cycle;
    bit           corrected;
    bit           poisoned;
  } write_expect_t;

  read_send_t read_plan [$];
  read_expect_t read_expected [$];
  write_send_t write_plan [$];
  write_expect_t write_expected [$];

  logic [7:0] next_read_tag = 8'h00;
  logic [7:0] next_write_tag = 8'h00;
  logic [575:0] written_line [logic [7:0]];

  // Counter model
  longint unsigned expected_count [COUNTERS];
  bit log_enable_model = 1'b1;
  longint unsigned write_corrected_seen = 0;

  // Log model: entries held, oldest first, and the read mark
  typedef enum {
    MARK_CLEAR,
    MARK_SET,
    MARK_UNKNOWN
  } log_mark_t;

  typedef struct packed {
    logic [31:0] entry;
    bit          maybe;
  } log_item_t;

  int log_version = 2;
  log_item_t log_model [$];
  log_mark_t log_mark = MARK_CLEAR;
  longint unsigned log_events = 0;
  longint unsigned log_removed = 0;
  longint unsigned log_dropped_base = 0;
  logic [31:0] log_last_taken = '0;

  // Bounds on the entries held, and on those held after an open removal
  int log_low = 0;
  int log_high = 0;
  bit log_removal_open = 1'b0;
  int log_after_low = 0;
  int log_after_high = 0;

  // Controller read side
  read_send_t read_pending;
  bit read_pending_valid = 1'b0;
  bit read_pending_accepted = 1'b0;
  int read_gap_count = 0;
  int controller_read_credits = 0;
  longint read_credits_received = 0;
  bit previous_notice = 1'b0;
  bit previous_valid = 1'b0;
  int spurious_notice_percent = 0;
  longint read_sent_count = 0;
  longint first_read_credit_cycle = -1;

  // Adapter read side
  bit adapter_read_auto = 1'b1;
  int adapter_read_places = ADAPTER_READ_PLACES;
  int adapter_read_grant = 0;
  int adapter_read_stall_percent = 0;
  int adapter_read_outstanding = 0;
  longint read_answered = 0;
  longint read_answered_since_reset = 0;
  int read_latency_last = 0;
  int read_latency_min = 1 << 30;
  int read_latency_max = 0;
  bit record_answer_times = 1'b0;
  realtime read_answer_time [$];
  realtime write_answer_time [$];

  // Adapter write side
  int write_gap_count = 0;
  int adapter_write_credits = 0;
  longint write_credit_forwarded = 0;

  // Controller write side
  int controller_write_initial = 0;
  longint write_return_due [$];
  bit controller_hold_returns = 1'b0;
  longint write_credit_given = 0;
  logic previous_write_credit = 1'b0;
  longint write_answered = 0;

  // Background traffic
  bit background_traffic = 1'b0;

  function automatic void reset_neighbours();
    read_plan.delete();
    read_expected.delete();
    write_plan.delete();
    write_expected.delete();
    read_pending_valid = 1'b0;
    read_gap_count = 0;
    controller_read_credits = 0;
    read_credits_received = 0;
    previous_notice = 1'b0;
    previous_valid = 1'b0;
    first_read_credit_cycle = -1;
    adapter_read_outstanding = 0;
    adapter_read_grant = 0;
    read_answered_since_reset = 0;
    write_gap_count = 0;
    adapter_write_credits = 0;
    write_credit_forwarded = 0;
    controller_write_initial = CONTROLLER_WRITE_PLACES;
    write_return_due.delete();
    write_credit_given = 0;
    previous_write_credit = 1'b0;
    foreach (expected_count[i])
      expected_count[i] = 0;
    log_enable_model = 1'b1;
    write_corrected_seen = 0;
    log_core_reset();
  endfunction

  // Log model

  function automatic void log_core_reset();
    log_model.delete();
    log_mark = MARK_CLEAR;
    log_events = 0;
    log_removed = 0;
    log_dropped_base = 0;
    log_last_taken = '0;
    log_low = 0;
    log_high = 0;
    log_removal_open = 1'b0;
  endfunction

  function automatic string describe_entry(logic [31:0] entry);
    return $sformatf("%08h (tag %02h, statuses %0d %0d, positions %0d %0d, value %02h)", entry, entry[7:0],
                     entry[9:8], entry[11:10], entry[17:12], entry[23:18], entry[31:24]);
  endfunction

  // An open removal can fall before any event
  function automatic void log_widen_after();
    if (log_low - 1 < log_after_low)
      log_after_low = log_low > 0 ? log_low - 1 : 0;
    if (log_high - 1 > log_after_high)
      log_after_high = log_high - 1;
  endfunction

  // An event that one bound logs and the other drops is kept as maybe held,
  // and the LOG_DATA read that reaches it decides
  function automatic void log_event(logic [31:0] entry);
    bit can_log;
    bit can_drop;
    log_events++;
    if (log_removal_open)
      log_widen_after();
    can_log = log_low < LOG_LINES || (log_removal_open && log_after_low < LOG_LINES);
    can_drop = log_high >= LOG_LINES || (log_removal_open && log_after_high >= LOG_LINES);
    if (can_log)
      log_model.push_back('{entry: entry, maybe: can_drop});
    log_low = log_low < LOG_LINES ? log_low + 1 : LOG_LINES;
    log_high = log_high < LOG_LINES ? log_high + 1 : LOG_LINES;
    log_after_low = log_after_low < LOG_LINES ? log_after_low + 1 : LOG_LINES;
    log_after_high = log_after_high < LOG_LINES ? log_after_high + 1 : LOG_LINES;
  endfunction

  // Events are counted when the line is sent, a few cycles before the log
  // write. A removal is performed more than a mgmt_clk period after reg_req
  // rises and long before reg_ack, so request to answer holds it.
  function automatic void log_open_removal();
    if (log_removal_open)
      return;
    log_removal_open = 1'b1;
    log_after_low = log_low > 0 ? log_low - 1 : 0;
    log_after_high = log_high > 0 ? log_high - 1 : 0;
  endfunction

  function automatic void log_close_removal(bit performed);
    if (!log_removal_open)
      return;
    if (performed) begin
      log_widen_after();
      log_low = log_after_low;
      log_high = log_after_high;
    end
    log_removal_open = 1'b0;
  endfunction

  function automatic void log_take(logic [31:0] entry);
    void'(log_model.pop_front());
    log_removed++;
    log_last_taken = entry;
    log_close_removal(1'b1);
  endfunction

  // Compare a LOG_DATA read with the oldest entry held
  function automatic void log_read_answered(logic [31:0] data, string where);
    int found;
    while (log_model.size() > 0 && log_model[0].maybe && log_model[0].entry != data)
      void'(log_model.pop_front());
    found = -1;
    foreach (log_model[i])
      if (found < 0 && log_model[i].entry == data)
        found = i;
    if (data != 32'h0 && data == log_last_taken && found != 0)
      fail($sformatf("%s: log entry %s reached the host twice", where, describe_entry(data)));
    else if (found > 0)
      fail($sformatf("%s: log entry %s lost, LOG_DATA read the entry after it, %08h", where,
                     describe_entry(log_model[0].entry), data));
    else if (data == 32'h0 && log_model.size() > 0)
      fail($sformatf("%s: log entry %s lost, LOG_DATA read 0", where, describe_entry(log_model[0].entry)));
    else if (found < 0 && data != 32'h0)
      fail($sformatf("%s: LOG_DATA read %08h, expected %s", where, data,
                     log_model.size() > 0 ? describe_entry(log_model[0].entry) : "0 from an empty log"));
    if (found == 0)
      log_model[0].maybe = 1'b0;

    if (log_version == 1) begin
      if (data != 32'h0)
        log_take(data);
      else
        log_close_removal(1'b0);
    end else
      log_mark = data != 32'h0 ? MARK_SET : MARK_CLEAR;
  endfunction

  // A read that a mgmt reset abandons may have been performed
  function automatic void log_read_abandoned();
    if (log_version != 1 && log_mark != MARK_SET)
      log_mark = MARK_UNKNOWN;
  endfunction

  // The host records the entry whatever reg_err says. A refusal after a
  // repeat means that the abandoned removal had been performed.
  function automatic void log_removal_answered(bit error, bit repeated, string where);
    bit taken;
    taken = 1'b0;
    if (!error) begin
      if (log_mark == MARK_CLEAR)
        fail($sformatf("%s: LOG_DATA write removed an entry that no read had marked", where));
      taken = 1'b1;
    end else if (log_mark == MARK_SET && !repeated)
      fail($sformatf("%s: LOG_DATA write refused with the oldest entry marked", where));
    else
      taken = log_mark == MARK_SET;
    if (taken && log_model.size() > 0)
      log_take(log_model[0].entry);
    else
      log_close_removal(1'b0);
    log_mark = MARK_CLEAR;
  endfunction

  function automatic longint unsigned log_dropped_expected();
    return log_events - log_removed - longint'(log_low) - log_dropped_base;
  endfunction

  // Expectations of one line

  function automatic void account_read(read_send_t line, bit accepted, bit protocol_error);
    read_expect_t item;
    logic [31:0] records;
    line_class_t line_class;
    if (!accepted) begin
      expected_count[PROTOCOL_ERRORS]++;
      note($sformatf("read tag %02h sent without a credit, expected to be dropped", line.tag));
      return;
    end
    item.tag = line.tag;
    item.sent_cycle = cycle;
    item.protocol_error = protocol_error;
    item.line = line.has_expected ? line.expected : read_transform(line.data);
    read_expected.push_back(item);
    if (protocol_error) begin
      expected_count[PROTOCOL_ERRORS]++;
      return;
    end
    records = read_records(line.data);
    line_class = read_class(records);
    case (line_class)
      LINE_CORRECTED: expected_count[READ_CORRECTED]++;
      LINE_UNCORRECTABLE: expected_count[READ_UNCORRECTABLE]++;
      LINE_POISONED: expected_count[READ_POISONED]++;
      default: ;
    endcase
    if ((line_class == LINE_CORRECTED || line_class == LINE_UNCORRECTABLE) && log_enable_model)
      log_event(log_entry(records, line.tag));
  endfunction

  function automatic void account_write(write_send_t line, bit accepted);
    write_expect_t item;
    write_result_t result;
    if (!accepted) begin
      expected_count[PROTOCOL_ERRORS]++;
      note($sformatf("write tag %02h sent without a credit, expected to be dropped", line.tag));
      return;
    end
    result = write_transform(line.line);
    item.line = line.has_expected ? line.expected : result.line;
    item.tag = line.tag;
    item.due_cycle = cycle + WRITE_LATENCY;
    item.corrected = result.corrected;
    item.poisoned = result.poisoned;
    write_expected.push_back(item);
    if (result.corrected)
      expected_count[WRITE_CORRECTED]++;
    if (result.poisoned)
      expected_count[WRITE_POISONED]++;
  endfunction

  // Scoreboards

  function automatic void check_read_line();
    read_expect_t expected;
    host_line_t seen;
    int latency;
    string where;
    seen = {d2d_rd_poison, d2d_rd_crc, d2d_rd_check, d2d_rd_data};
    read_answered++;
    read_answered_since_reset++;
    if (record_answer_times)
      read_answer_time.push_back($realtime);

    if (adapter_read_outstanding <= 0)
      fail($sformatf("d2d_rd_valid (tag %02h) with no adapter credit held", d2d_rd_tag));
    adapter_read_outstanding--;

    if ($isunknown({seen, d2d_rd_tag}))
      fail($sformatf("d2d_rd_* has unknown bits with d2d_rd_valid (tag %02h)", d2d_rd_tag));
    if (read_expected.size() == 0) begin
      fail($sformatf("read line with tag %02h but no line outstanding", d2d_rd_tag));
      return;
    end
    expected = read_expected.pop_front();
    latency = int'(cycle - expected.sent_cycle);
    where = $sformatf("read tag %02h (sent in cycle %0d)", expected.tag, expected.sent_cycle);
    if (d2d_rd_tag !== expected.tag)
      fail($sformatf("%s: d2d_rd_tag expected %02h, seen %02h", where, expected.tag, d2d_rd_tag));
    if (latency < read_latency)
      fail($sformatf("%s: left after %0d cycles, expected at least %0d", where, latency, read_latency));
    read_latency_last = latency;
    if (latency < read_latency_min)
      read_latency_min = latency;
    if (latency > read_latency_max)
      read_latency_max = latency;

    // Host SEC-DED view of every word
    for (int w = 0; w < 8; w++) begin
      logic [7:0] syndrome;
      syndrome = seen.check[8 * w +: 8] ^ secded_check(seen.data[64 * w +: 64]);
      if (expected.protocol_error || expected.line.poison) begin
        if (syndrome != READ_POISON_CHECK)
          fail($sformatf("%s: poisoned line, host word %0d has syndrome %02h, expected 03", where, w, syndrome));
      end else if (syndrome != 8'h00)
        fail($sformatf("%s: host word %0d has syndrome %02h, expected a clean word", where, w, syndrome));
    end
    if (seen.crc !== crc16(seen.data))
      fail($sformatf("%s: d2d_rd_crc %04h does not match the data sent (%04h)", where, seen.crc, crc16(seen.data)));

    if (expected.protocol_error) begin
      if (seen.poison !== 1'b1)
        fail($sformatf("%s: protocol-error line left without poison", where));
      return;
    end
    if (seen.poison !== expected.line.poison)
      fail($sformatf("%s: d2d_rd_poison expected %0d, seen %0d", where, expected.line.poison, seen.poison));
    if (seen.data !== expected.line.data)
      fail($sformatf("%s: d2d_rd_data %s", where, data_difference(expected.line.data, seen.data)));
    if (seen.check !== expected.line.check)
      fail($sformatf("%s: d2d_rd_check expected %016h, seen %016h", where, expected.line.check, seen.check));
    if (seen.crc !== expected.line.crc)
      fail($sformatf("%s: d2d_rd_crc expected %04h, seen %04h", where, expected.line.crc, seen.crc));
  endfunction

  function automatic void check_write_line();
    write_expect_t expected;
    string where;
    write_answered++;
    if (record_answer_times)
      write_answer_time.push_back($realtime);
    if ($isunknown({mc_wr_data, mc_wr_tag}))
      fail($sformatf("mc_wr_* has unknown bits with mc_wr_valid (tag %02h)", mc_wr_tag));
    if (write_expected.size() == 0) begin
      fail($sformatf("write line with tag %02h but no write outstanding", mc_wr_tag));
      return;
    end
    expected = write_expected.pop_front();
    where = $sformatf("write tag %02h", expected.tag);
    if (mc_wr_tag !== expected.tag)
      fail($sformatf("%s: mc_wr_tag expected %02h, seen %02h", where, expected.tag, mc_wr_tag));
    if (cycle != expected.due_cycle)
      fail($sformatf("%s: mc_wr_valid in cycle %0d, expected in cycle %0d", where, cycle, expected.due_cycle));
    if (mc_wr_data !== expected.line) begin
      for (int c = 0; c < 2; c++)
        for (int k = 0; k < 36; k++)
          if (mc_wr_data[288 * c + 8 * k +: 8] !== expected.line[288 * c + 8 * k +: 8])
            fail($sformatf("%s: mc_wr_data codeword %0d symbol %0d expected %02h, seen %02h (line %s)", where, c, k,
                           expected.line[288 * c + 8 * k +: 8], mc_wr_data[288 * c + 8 * k +: 8],
                           expected.poisoned ? "poisoned" : expected.corrected ? "corrected" : "clean"));
    end
    if (expected.corrected)
      write_corrected_seen++;
    written_line[mc_wr_tag] = mc_wr_data;
  endfunction

  // Port process: sample the outputs of this cycle, then drive the inputs of this cycle

  int read_quiet_cycles = 0;
  int write_quiet_cycles = 0;
  logic [600:0] previous_read_output;
  logic [583:0] previous_write_output;

  task automatic drive_idle();
    mc_rd_notice = 1'b0;
    mc_rd_valid = 1'b0;
    mc_rd_data = '0;
    mc_rd_tag = '0;
    mc_wr_credit = 1'b0;
    d2d_rd_credit = 1'b0;
    d2d_wr_valid = 1'b0;
    {d2d_wr_poison, d2d_wr_crc, d2d_wr_check, d2d_wr_data} = '0;
    d2d_wr_tag = '0;
  endtask

  task automatic port_cycle();
    bit read_credit;
    bit write_credit;
    bit grace;
    bit ready;
    bit valid_now;
    longint owed;

    if (!core_rst_n) begin
      if (cycles_in_reset == 0)
        reset_neighbours();
      cycles_in_reset++;
    end else
      cycles_in_reset = 0;
    grace = !core_rst_n && cycles_in_reset <= 4;
    ready = core_rst_n && edges_since_release >= 4;
    neighbours_ready = ready;

    read_credit = 1'b0;
    write_credit = 1'b0;
    if (!core_rst_n) begin
      if (!grace && {mc_rd_credit, d2d_wr_credit, d2d_rd_valid, mc_wr_valid} !== 4'b0000)
        fail($sformatf("output active during core reset: mc_rd_credit %b d2d_wr_credit %b d2d_rd_valid %b mc_wr_valid %b",
                       mc_rd_credit, d2d_wr_credit, d2d_rd_valid, mc_wr_valid));
    end else if (cycles_in_reset == 0 && edges_since_release >= 1) begin
      if ($isunknown({mc_rd_credit, d2d_wr_credit, d2d_rd_valid, mc_wr_valid}))
        fail("a valid or credit output is unknown after reset");

      // Read credits returned to the controller
      owed = BUFFER_LINES + read_answered_since_reset - read_credits_received;
      if (mc_rd_credit) begin
        read_credit = 1'b1;
        read_credits_received++;
        if (first_read_credit_cycle < 0)
          first_read_credit_cycle = cycle;
        if (owed <= -2)
          fail($sformatf("mc_rd_credit pulse number %0d, but only %0d lines have been answered since reset",
                         read_credits_received, read_answered_since_reset));
      end else if (first_read_credit_cycle >= 0 && owed >= 2)
        fail($sformatf("no mc_rd_credit pulse while %0d credits are owed", owed));
      if (first_read_credit_cycle < 0 && edges_since_release > 10)
        fail("no mc_rd_credit pulse within 10 cycles of core reset release");

      // Lines out
      if (d2d_rd_valid)
        check_read_line();
      if (mc_wr_valid) begin
        check_write_line();
        write_return_due.push_back(cycle + 1);
      end

      // Write credits forwarded to the adapter one cycle later
      if (d2d_wr_credit !== previous_write_credit)
        fail($sformatf("d2d_wr_credit %b, but mc_wr_credit was %b in the previous cycle", d2d_wr_credit,
                       previous_write_credit));
      if (d2d_wr_credit) begin
        write_credit = 1'b1;
        write_credit_forwarded++;
      end

      // Output registers hold while their regional clock gate is closed
      if (read_quiet_cycles > 8 && {d2d_rd_tag, d2d_rd_poison, d2d_rd_crc, d2d_rd_check, d2d_rd_data} !== previous_read_output)
        fail($sformatf("d2d_rd_* changed after %0d idle cycles of the read path", read_quiet_cycles));
      if (write_quiet_cycles > 8 && {mc_wr_tag, mc_wr_data} !== previous_write_output)
        fail($sformatf("mc_wr_* changed after %0d cycles with no write credit held", write_quiet_cycles));
    end
    previous_read_output = {d2d_rd_tag, d2d_rd_poison, d2d_rd_crc, d2d_rd_check, d2d_rd_data};
    previous_write_output = {mc_wr_tag, mc_wr_data};

    // Controller read side; the bus carries junk while no line is sent
    mc_rd_notice = 1'b0;
    mc_rd_valid = 1'b0;
    valid_now = 1'b0;
    if (ready) begin
      mc_rd_data = {random_next(random_state), random_data(random_state)};
      mc_rd_tag = 8'(random_next(random_state));
    end
    if (ready && read_pending_valid) begin
      mc_rd_valid = 1'b1;
      mc_rd_data = read_pending.data;
      mc_rd_tag = read_pending.tag;
      valid_now = 1'b1;
      account_read(read_pending, read_pending_accepted, !previous_notice || (decoders == 1 && previous_valid));
      read_pending_valid = 1'b0;
      read_sent_count++;
    end
    if (ready && read_plan.size() > 0) begin
      read_send_t next;
      bit spacing_ok;
      next = read_plan[0];
      spacing_ok = !(decoders == 1 && valid_now && !next.back_to_back);
      if (read_gap_count < next.gap || (next.at_cycle != 0 && cycle + 1 < next.at_cycle))
        read_gap_count++;
      else if (spacing_ok && (controller_read_credits > 0 || next.ignore_credit)) begin
        read_pending = read_plan.pop_front();
        read_pending_valid = 1'b1;
        read_pending_accepted = controller_read_credits > 0;
        if (read_pending_accepted)
          controller_read_credits--;
        mc_rd_notice = !next.no_notice;
        read_gap_count = 0;
      end
    end
    if (ready && !read_pending_valid && spurious_notice_percent > 0 &&
        random_below(random_state, 100) < spurious_notice_percent)
      mc_rd_notice = 1'b1;
    previous_notice = mc_rd_notice;
    previous_valid = valid_now;
    if (read_credit)
      controller_read_credits++;
    if (mc_rd_notice || valid_now || read_pending_valid || read_expected.size() > 0 || !core_rst_n)
      read_quiet_cycles = 0;
    else
      read_quiet_cycles++;

    // Adapter read credits
    d2d_rd_credit = 1'b0;
    if (ready && (adapter_read_auto ? adapter_read_outstanding < adapter_read_places &&
                                      random_below(random_state, 100) >= adapter_read_stall_percent
                                    : adapter_read_grant > 0)) begin
      d2d_rd_credit = 1'b1;
      if (!adapter_read_auto)
        adapter_read_grant--;
      if (adapter_read_outstanding >= 255) begin
        expected_count[PROTOCOL_ERRORS]++;
        note("d2d_rd_credit sent with 255 credits held, expected to be ignored");
      end else
        adapter_read_outstanding++;
    end

    // Adapter writes, with junk on the bus between them
    d2d_wr_valid = 1'b0;
    if (ready) begin
      {d2d_wr_crc, d2d_wr_check} = 80'(random_data(random_state));
      d2d_wr_data = random_data(random_state);
      {d2d_wr_poison, d2d_wr_tag} = 9'(random_next(random_state));
    end
    if (ready && write_plan.size() > 0) begin
      write_send_t next;
      next = write_plan[0];
      if (write_gap_count < next.gap || (next.at_cycle != 0 && cycle < next.at_cycle))
        write_gap_count++;
      else if (adapter_write_credits > 0 || next.ignore_credit) begin
        bit accepted;
        void'(write_plan.pop_front());
        accepted = adapter_write_credits > 0;
        if (accepted)
          adapter_write_credits--;
        d2d_wr_valid = 1'b1;
        {d2d_wr_poison, d2d_wr_crc, d2d_wr_check, d2d_wr_data} = next.line;
        d2d_wr_tag = next.tag;
        account_write(next, accepted);
        write_gap_count = 0;
      end
    end
    if (write_credit)
      adapter_write_credits++;

    // Controller write places
    mc_wr_credit = 1'b0;
    if (ready) begin
      if (controller_write_initial > 0) begin
        mc_wr_credit = 1'b1;
        controller_write_initial--;
      end else if (!controller_hold_returns && write_return_due.size() > 0 && write_return_due[0] <= cycle) begin
        mc_wr_credit = 1'b1;
        void'(write_return_due.pop_front());
      end
    end
    if (mc_wr_credit)
      write_credit_given++;
    previous_write_credit = mc_wr_credit;
    if (adapter_write_credits > 0 || write_credit || mc_wr_credit || d2d_wr_valid || write_expected.size() > 0 ||
        !core_rst_n)
      write_quiet_cycles = 0;
    else
      write_quiet_cycles++;
  endtask

  // Shift mode stops every check; both resets are asserted across each change of scan_mode
  always @(negedge core_clk)
    if (scan_mode) begin
      drive_idle();
      cycles_in_reset = 0;
      neighbours_ready = 1'b0;
      read_quiet_cycles = 0;
      write_quiet_cycles = 0;
    end else
      port_cycle();

  // Queue lines for the neighbours

  function automatic logic [7:0] send_read(logic [575:0] data, int gap = 0, bit no_notice = 0, bit ignore_credit = 0,
                                          bit back_to_back = 0, longint at_cycle = 0);
    read_plan.push_back(read_item(data, next_read_tag, gap, no_notice, ignore_credit, back_to_back, at_cycle));
    next_read_tag++;
    return next_read_tag - 8'd1;
  endfunction

  function automatic logic [7:0] send_write(host_line_t line, int gap = 0, bit ignore_credit = 0, longint at_cycle = 0);
    write_plan.push_back(write_item(line, next_write_tag, gap, ignore_credit, at_cycle));
    next_write_tag++;
    return next_write_tag - 8'd1;
  endfunction

  always @(posedge core_clk)
    if (background_traffic && neighbours_ready) begin
      if (read_plan.size() < 4)
        void'(send_read(mixed_line(random_state), random_below(random_state, 3)));
      if (write_plan.size() < 4)
        void'(send_write(mixed_write(random_state), random_below(random_state, 3)));
    end

  // Waits

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic string unanswered();
    string text;
    text = "";
    foreach (read_expected[i])
      if (i < 8)
        text = {text, $sformatf(" read %02h", read_expected[i].tag)};
    foreach (write_expected[i])
      if (i < 8)
        text = {text, $sformatf(" write %02h", write_expected[i].tag)};
    if (read_plan.size() > 0 || read_pending_valid)
      text = {text, $sformatf(" (%0d reads not yet sent, controller holds %0d credits)",
                              read_plan.size() + read_pending_valid, controller_read_credits)};
    if (write_plan.size() > 0)
      text = {text, $sformatf(" (%0d writes not yet sent, adapter holds %0d credits)", write_plan.size(),
                              adapter_write_credits)};
    return text;
  endfunction

  function automatic bit traffic_done();
    return read_plan.size() == 0 && !read_pending_valid && write_plan.size() == 0 && read_expected.size() == 0 &&
           write_expected.size() == 0;
  endfunction

  task automatic wait_drain(string where, int limit = 4000);
    int waited;
    waited = 0;
    while (!traffic_done()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: lines still outstanding after %0d cycles:%s", where, limit, unanswered()));
    end
  endtask

  // Let every credit come home, then compare the balances
  task automatic check_balance(string where);
    int waited;
    waited = 0;
    while (controller_read_credits != BUFFER_LINES || write_return_due.size() > 0 || controller_write_initial > 0 ||
           adapter_write_credits != CONTROLLER_WRITE_PLACES) begin
      @(posedge core_clk);
      waited++;
      if (waited > 400)
        fail($sformatf("%s: credits not balanced: controller holds %0d of %0d read credits, adapter holds %0d of %0d write credits",
                       where, controller_read_credits, BUFFER_LINES, adapter_write_credits, CONTROLLER_WRITE_PLACES));
    end
    wait_cycles(16);
    if (controller_read_credits != BUFFER_LINES)
      fail($sformatf("%s: controller holds %0d read credits after the buffer drained, expected %0d", where,
                     controller_read_credits, BUFFER_LINES));
    if (write_credit_forwarded != write_credit_given)
      fail($sformatf("%s: %0d mc_wr_credit pulses given, %0d forwarded on d2d_wr_credit", where, write_credit_given,
                     write_credit_forwarded));
    note($sformatf("%s: credits balanced (%0d read credits held, %0d write credits forwarded)", where,
                   controller_read_credits, write_credit_forwarded));
  endtask

  // Register host, four-phase on mgmt_clk

  bit register_busy = 1'b0;
  int mgmt_cycles_in_reset = 0;
  bit mgmt_reset_applied = 1'b0;

  always @(negedge mgmt_clk) begin
    if (scan_mode)
      mgmt_reset_applied = 1'b0;
    if (!mgmt_rst_n)
      mgmt_cycles_in_reset++;
    else
      mgmt_cycles_in_reset = 0;
    if (!mgmt_rst_n && mgmt_cycles_in_reset > 2 && !scan_mode) begin
      mgmt_reset_applied = 1'b1;
      if (reg_ack !== 1'b0)
        fail($sformatf("reg_ack is %b %0d mgmt_clk cycles into mgmt reset", reg_ack, mgmt_cycles_in_reset));
    end
    if (mgmt_rst_n && mgmt_reset_applied && !register_busy && reg_ack !== 1'b0)
      fail($sformatf("reg_ack is %b with no request", reg_ack));
  end

  // One process runs every access, so the four-phase sequence is built once
  bit request_pending = 1'b0;
  bit request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [31:0] answer_data;
  bit answer_error;
  bit answer_aborted;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, output bit aborted);
    request_write = write;
    request_address = address;
    request_data = write_data;
    request_pending = 1'b1;
    wait (!request_pending);
    read_data = answer_data;
    error = answer_error;
    aborted = answer_aborted;
  endtask

  initial begin : register_host
    int waited;
    int hold;
    forever begin
      wait (request_pending);
      answer_data = '0;
      answer_error = 1'b0;
      answer_aborted = 1'b0;
      if (!mgmt_rst_n) begin
        answer_aborted = 1'b1;
        request_pending = 1'b0;
        continue;
      end

      // Raise the request and wait for reg_ack
      register_busy = 1'b1;
      reg_write = request_write;
      reg_addr = request_address;
      reg_wdata = request_data;
      reg_req = 1'b1;
      waited = 0;
      while (!answer_aborted) begin
        @(negedge mgmt_clk);
        if (!mgmt_rst_n)
          answer_aborted = 1'b1;
        else if (reg_ack === 1'b1)
          break;
        else if (reg_ack !== 1'b0)
          fail($sformatf("reg_ack is %b during an access to %04h", reg_ack, request_address));
        waited++;
        if (waited > 400)
          fail($sformatf("no reg_ack %0d mgmt_clk cycles after a %s of %04h", waited, request_write ? "write" : "read",
                         request_address));
      end

      // Hold the request a little to see reg_ack and the data stay
      if (!answer_aborted) begin
        answer_data = reg_rdata;
        answer_error = reg_err;
        if ($isunknown({reg_rdata, reg_err}))
          fail($sformatf("reg_rdata or reg_err unknown with reg_ack, address %04h", request_address));
        hold = random_below(random_state, 3);
        while (hold > 0 && mgmt_rst_n) begin
          @(negedge mgmt_clk);
          if (mgmt_rst_n && (reg_ack !== 1'b1 || reg_rdata !== answer_data || reg_err !== answer_error))
            fail($sformatf("reg_ack, reg_rdata or reg_err changed while reg_req was held, address %04h",
                           request_address));
          hold--;
        end
      end

      // Drop the request; reg_ack must follow within two cycles
      reg_req = 1'b0;
      waited = 0;
      while (!answer_aborted && mgmt_rst_n) begin
        @(negedge mgmt_clk);
        waited++;
        if (!mgmt_rst_n || reg_ack === 1'b0)
          break;
        if (waited >= 2)
          fail($sformatf("reg_ack still high %0d mgmt_clk cycles after reg_req fell, address %04h", waited,
                         request_address));
      end
      register_busy = 1'b0;
      request_pending = 1'b0;
    end
  end

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    reg_access(1'b0, address, '0, data, error, aborted);
    if (aborted)
      fail($sformatf("read of %04h abandoned by a reset", address));
    if (error)
      fail($sformatf("read of %04h answered with reg_err", address));
  endtask

  task automatic reg_write_ok(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    bit aborted;
    reg_access(1'b1, address, data, ignored, error, aborted);
    if (aborted)
      fail($sformatf("write of %04h abandoned by a reset", address));
    if (error)
      fail($sformatf("write of %04h answered with reg_err", address));
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: read %08h from %04h, expected %08h", what, data, address, expected));
  endtask

  task automatic reg_expect_error(bit write, logic [15:0] address, string what);
    logic [31:0] data;
    bit error;
    bit aborted;
    reg_access(write, address, random_next(random_state), data, error, aborted);
    if (!error || data !== 32'h0)
      fail($sformatf("%s: %s of %04h gave reg_err %0d and reg_rdata %08h, expected an error with zero data", what,
                     write ? "write" : "read", address, error, data));
  endtask

  // Retry while the mgmt side still sees the core domain in reset
  task automatic read_identity();
    logic [31:0] identity;
    bit error;
    bit aborted;
    for (int attempt = 0; attempt < 8; attempt++) begin
      reg_access(1'b0, ADDRESS_ID, '0, identity, error, aborted);
      if (!error && !aborted)
        break;
    end
    if (error || aborted)
      fail("ID still answered with reg_err eight accesses after reset");
    if (identity[31:16] !== ID_UPPER[23:8] || !(identity[15:8] inside {8'h01, 8'h02}) ||
        !(identity[7:0] inside {8'd1, 8'd2}))
      fail($sformatf("ID register reads %08h, expected %04h, version 01 or 02, and 1 or 2 decoders", identity,
                     ID_UPPER[23:8]));
    decoders = identity[7:0];
    read_latency = decoders == 1 ? 6 : 5;
    log_version = identity[15:8];
    note($sformatf("ID %08h, %0d decoders, register map version %0d", identity, decoders, log_version));
  endtask

  // Log entries as the host takes them

  task automatic wait_mgmt_release();
    wait (mgmt_rst_n === 1'b1);
    @(negedge mgmt_clk);
  endtask

  // Read LOG_DATA, repeating a read that a mgmt reset abandons
  task automatic log_read_step(string where, output logic [31:0] entry, output int abandoned);
    bit error;
    bit aborted;
    abandoned = 0;
    forever begin
      if (log_version == 1 && log_high > 0)
        log_open_removal();
      reg_access(1'b0, ADDRESS_LOG_DATA, '0, entry, error, aborted);
      if (!aborted)
        break;
      abandoned++;
      log_read_abandoned();
      wait_mgmt_release();
    end
    if (error)
      fail($sformatf("%s: LOG_DATA read answered with reg_err", where));
    log_read_answered(entry, where);
  endtask

  // Write LOG_DATA, repeating a removal that a mgmt reset abandons
  task automatic log_removal_step(string where, output bit refused, output int abandoned);
    logic [31:0] data;
    bit aborted;
    abandoned = 0;
    forever begin
      if (log_mark != MARK_CLEAR)
        log_open_removal();
      reg_access(1'b1, ADDRESS_LOG_DATA, random_next(random_state), data, refused, aborted);
      if (!aborted)
        break;
      abandoned++;
      wait_mgmt_release();
    end
    if (data !== 32'h0)
      fail($sformatf("%s: LOG_DATA write answered with reg_rdata %08h", where, data));
    log_removal_answered(refused, abandoned > 0, where);
  endtask

  // Take the oldest entry: read it, then remove it unless the read removed it
  task automatic take_log_entry(string where, output logic [31:0] entry);
    bit refused;
    int abandoned;
    log_read_step(where, entry, abandoned);
    if (entry != 32'h0 && log_version != 1)
      log_removal_step(where, refused, abandoned);
  endtask

  task automatic take_log(string where);
    logic [31:0] entry;
    take_log_entry(where, entry);
  endtask

  // LOG_COUNT is exact once traffic has drained, and fixes LOG_DROPPED
  task automatic check_log_count(string where);
    logic [31:0] data;
    if (log_removal_open)
      fail($sformatf("%s: log counts checked with a removal open", where));
    reg_read(ADDRESS_LOG_COUNT, data);
    if (int'(data) < log_low || int'(data) > log_high)
      fail(log_low == log_high ? $sformatf("%s: LOG_COUNT reads %0d, expected %0d", where, data, log_low)
                               : $sformatf("%s: LOG_COUNT reads %0d, expected %0d to %0d", where, data, log_low,
                                           log_high));
    log_low = int'(data);
    log_high = int'(data);
    reg_read(ADDRESS_LOG_DROPPED, data);
    if (64'(data) != log_dropped_expected())
      fail($sformatf("%s: LOG_DROPPED reads %0d, expected %0d (%0d events, %0d taken, %0d held)", where, data,
                     log_dropped_expected(), log_events, log_removed, log_low));
  endtask

  // Write LOG_DROPPED once the counts are exact
  task automatic clear_log_dropped();
    reg_write_ok(ADDRESS_LOG_DROPPED, random_next(random_state));
    log_dropped_base = log_events - log_removed - longint'(log_low);
  endtask

  task automatic check_counters(string where);
    logic [31:0] data;
    for (int i = 0; i < COUNTERS; i++) begin
      reg_read(ADDRESS_COUNTER + 16'(4 * i), data);
      if (64'(data) != expected_count[i])
        fail($sformatf("%s: %s reads %0d, the bench counted %0d", where, counter_name(i), data, expected_count[i]));
    end
    check_log_count(where);

    // Build the note in two parts, because a concatenated format is taken for a number
    note({$sformatf("%s: counters agree (reads %0d corrected, %0d uncorrectable, %0d poisoned; ", where,
                    expected_count[READ_CORRECTED], expected_count[READ_UNCORRECTABLE], expected_count[READ_POISONED]),
          $sformatf("writes %0d corrected, %0d poisoned; %0d protocol errors; log %0d, dropped %0d)",
                    expected_count[WRITE_CORRECTED], expected_count[WRITE_POISONED], expected_count[PROTOCOL_ERRORS],
                    log_low, log_dropped_expected())});
  endtask

  task automatic check_reset_state(string where);
    read_when_up(ADDRESS_CONTROL, 32'h1, {where, ": CONTROL after core reset"});
    for (int i = 0; i < COUNTERS; i++)
      reg_expect(ADDRESS_COUNTER + 16'(4 * i), 32'h0, {where, ": ", counter_name(i), " after core reset"});
    reg_expect(ADDRESS_LOG_COUNT, 32'h0, {where, ": LOG_COUNT after core reset"});
    reg_expect(ADDRESS_LOG_DROPPED, 32'h0, {where, ": LOG_DROPPED after core reset"});
  endtask

  // Resets

  task automatic wait_ready();
    while (!neighbours_ready)
      @(posedge core_clk);
  endtask

  task automatic pulse_core_reset(realtime length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_mgmt_reset(realtime length);
    mgmt_rst_n = 1'b0;
    #(length);
    mgmt_rst_n = 1'b1;
  endtask

  // Run: workload

  task automatic run_workload();
    int lines;
    int first;
    int last;
    real read_gbps;
    real write_gbps;
    real expected_rate;
    logic [31:0] identity;

    lines = 2400;
    read_identity();
    identity = 32'(decoders);
    note($sformatf("sending %0d read lines and %0d write lines at full rate", lines, lines));
    record_answer_times = 1'b1;
    read_answer_time.delete();
    write_answer_time.delete();
    for (int i = 0; i < lines; i++) begin
      void'(send_read((i % 16 == 5) ? corrected_line(random_state) : random_line(random_state)));
      void'(send_write((i % 16 == 9) ? corrected_write(random_state) : clean_write(random_state)));
    end
    while (!traffic_done()) begin
      wait_cycles(500);
      note($sformatf("%0d read lines and %0d write lines answered", read_answered, write_answered));
      if (cycle > 20000)
        fail($sformatf("workload not finished:%s", unanswered()));
    end
    record_answer_times = 1'b0;

    // Steady window leaves out the first and last 100 lines
    first = 100;
    last = lines - 101;
    read_gbps = 64.0 * (last - first) / (read_answer_time[last] - read_answer_time[first]);
    write_gbps = 64.0 * (last - first) / (write_answer_time[last] - write_answer_time[first]);
    note($sformatf("read latency at full rate %0d to %0d cycles", read_latency_min, read_latency_max));
    expected_rate = (decoders == 1 ? 32.0 : 64.0) / core_period;
    if (read_gbps < expected_rate * 0.999)
      fail($sformatf("read throughput %.2f GB/s, expected %.2f GB/s", read_gbps, expected_rate));
    if (write_gbps < 64.0 / core_period * 0.999)
      fail($sformatf("write throughput %.2f GB/s, expected %.2f GB/s", write_gbps, 64.0 / core_period));

    // Isolated line into an empty pipeline
    wait_cycles(60);
    void'(send_read(corrected_line(random_state)));
    wait_drain("isolated read");
    note($sformatf("isolated read line took %0d cycles", read_latency_last));
    if (read_latency_last != read_latency)
      fail($sformatf("isolated read line took %0d cycles from controller port to adapter port, expected %0d",
                     read_latency_last, read_latency));

    $display("FIGURE read_gbps %.3f", read_gbps);
    $display("FIGURE write_gbps %.3f", write_gbps);
    $display("FIGURE decoders %0d", identity[7:0]);
    $display("FIGURE read_latency_cycles %0d", read_latency_last);
    check_counters("workload");
  endtask

  // Run: symbol errors

  task automatic run_symbol_errors();
    int miscorrected;
    int weight4_lines;
    read_identity();
    adapter_read_stall_percent = 60;

    note("clean lines");
    for (int i = 0; i < 16; i++)
      void'(send_read(random_line(random_state)));

    note("one symbol error in every position of both codewords");
    for (int i = 0; i < 144; i++) begin
      logic [575:0] line;
      logic [31:0] records;
      logic [7:0] value;
      int c;
      int k;
      c = i / 72;
      k = (i / 2) % 36;
      value = (i % 2 == 0) ? 8'(1 << random_below(random_state, 8)) : random_nonzero_byte(random_state);
      line = add_symbol_error(random_line(random_state), c, k, value);
      records = read_records(line);
      if (records[16 * c +: 16] != {STATUS_CORRECTED, 6'(k), value} || records[16 * (1 - c) +: 16] != 16'h0)
        fail($sformatf("model: one error at codeword %0d symbol %0d not located (records %08h)", c, k, records));
      void'(send_read(line));
    end

    note("one symbol error in each codeword");
    for (int k = 0; k < 36; k++)
      void'(send_read(add_symbol_error(add_symbol_error(random_line(random_state), 0, k, random_nonzero_byte(random_state)), 1, 35 - k,
                                       random_nonzero_byte(random_state))));

    note("two and three symbol errors in one codeword");
    for (int weight = 2; weight <= 3; weight++)
      for (int i = 0; i < 120; i++) begin
        logic [575:0] line;
        logic [15:0] record;
        int c;
        int positions [3];
        c = random_below(random_state, 2);
        line = random_line(random_state);
        positions[0] = random_below(random_state, 36);
        positions[1] = (positions[0] + 1 + random_below(random_state, 35)) % 36;
        positions[2] = positions[0];
        while (positions[2] == positions[0] || positions[2] == positions[1])
          positions[2] = random_below(random_state, 36);
        for (int e = 0; e < weight; e++)
          line = add_symbol_error(line, c, positions[e], random_nonzero_byte(random_state));
        record = read_records(line) >> (16 * c);
        if (record[15:14] == STATUS_CLEAN || record[15:14] == STATUS_CORRECTED || (weight == 2 && record[15:14] != STATUS_UNCORRECTABLE))
          fail($sformatf("model: %0d symbol errors decoded with status %0d", weight, record[15:14]));
        void'(send_read(line));
      end

    note("four symbol errors (a failed x4 device), aligned and scattered");
    miscorrected = 0;
    weight4_lines = 0;
    for (int i = 0; i < 160; i++) begin
      logic [575:0] line;
      logic [15:0] record;
      int c;
      int base;
      int positions [4];
      c = random_below(random_state, 2);
      line = random_line(random_state);
      if (i < 80) begin
        base = 4 * random_below(random_state, 9);
        foreach (positions[e])
          positions[e] = base + e;
      end else begin
        positions[0] = random_below(random_state, 36);
        for (int e = 1; e < 4; e++) begin
          bit repeated;
          do begin
            positions[e] = random_below(random_state, 36);
            repeated = 1'b0;
            for (int f = 0; f < e; f++)
              if (positions[f] == positions[e])
                repeated = 1'b1;
          end while (repeated);
        end
      end
      foreach (positions[e])
        line = add_symbol_error(line, c, positions[e], random_nonzero_byte(random_state));
      record = read_records(line) >> (16 * c);
      if (record[15:14] == STATUS_CLEAN)
        fail("model: four symbol errors decoded as clean");
      if (record[15:14] == STATUS_CORRECTED)
        miscorrected++;
      weight4_lines++;
      void'(send_read(line));
    end
    note($sformatf("four-symbol errors: %0d of %0d miscorrected by the model, the rest leave poisoned", miscorrected,
                   weight4_lines));
    if (miscorrected > 1)
      fail($sformatf("%0d of %0d four-symbol errors miscorrected, far above the stated rate", miscorrected, weight4_lines));

    note("poison signature, alone and with one more symbol error");
    for (int i = 0; i < 12; i++)
      void'(send_read(add_poison_signature(random_line(random_state), i % 2)));
    void'(send_read(add_poison_signature(add_poison_signature(random_line(random_state), 0), 1)));
    for (int i = 0; i < 24; i++) begin
      logic [575:0] line;
      line = add_poison_signature(random_line(random_state), i % 2);
      void'(send_read(add_symbol_error(line, i % 2, random_below(random_state, 36), random_nonzero_byte(random_state))));
    end

    note("syndromes one bit away from each symbol's locator, from the poison signature and from zero");
    for (int i = 0; i < 1856; i++) begin
      logic [575:0] line;
      logic [31:0] syndrome;
      logic [15:0] record;
      int c;
      int k;
      c = i % 2;
      if (i < 1728) begin
        k = (i / 2) % 36;
        syndrome = near_miss_syndrome(random_nonzero_byte(random_state), k, 1 + (i / 72) % 3, (i / 216) % 8);
      end else if (i < 1792)
        syndrome = POISON_SYNDROME ^ (32'h1 << ((i / 2) % 32));
      else
        syndrome = 32'h1 << ((i / 2) % 32);
      line = set_syndrome(random_line(random_state), c, syndrome);
      record = read_records(line) >> (16 * c);
      if (rs_syndrome(line[288 * c +: 288]) != syndrome)
        fail($sformatf("model: syndrome %08h asked for, %08h made", syndrome, rs_syndrome(line[288 * c +: 288])));
      if (i < 1728 && record[15:8] == {STATUS_CORRECTED, 6'(k)})
        fail($sformatf("model: near miss of symbol %0d decoded as that symbol", k));
      void'(send_read(line));
    end

    wait_drain("symbol errors", 20000);
    note($sformatf("%0d lines answered", read_answered));
    check_counters("symbol errors");
    for (int i = 0; i < 4; i++)
      take_log("symbol errors");
    check_counters("symbol errors after taking four log entries");
  endtask

  // Run: write path

  task automatic run_write_path();
    logic [7:0] poisoned_tags [$];
    logic [7:0] good_tags [$];
    host_line_t good_lines [logic [7:0]];
    host_line_t line;
    logic [7:0] tag;
    read_identity();

    note("clean writes");
    for (int i = 0; i < 16; i++) begin
      line = clean_write(random_state);
      tag = send_write(line);
      good_tags.push_back(tag);
      good_lines[tag] = line;
    end

    note("single-bit errors in several words at once");
    for (int i = 0; i < 16; i++) begin
      host_line_t original;
      int position;
      original = clean_write(random_state);
      line = original;
      for (int w = 0; w < 8; w++)
        if (random_below(random_state, 2) == 1 || w == i % 8) begin
          position = random_below(random_state, 72);
          if (position < 64)
            line.data = flip_bit(line.data, 64 * w + position);
          else
            line.check[8 * w + position - 64] = !line.check[8 * w + position - 64];
        end
      tag = send_write(line);
      good_tags.push_back(tag);
      good_lines[tag] = original;
    end

    note("double and triple errors in one word");
    for (int i = 0; i < 24; i++) begin
      int w;
      int first;
      int second;
      line = clean_write(random_state);
      w = random_below(random_state, 8);
      first = random_below(random_state, 72);
      second = (first + 1 + random_below(random_state, 71)) % 72;
      if (first < 64)
        line.data[64 * w + first] ^= 1'b1;
      else
        line.check[8 * w + first - 64] ^= 1'b1;
      if (second < 64)
        line.data[64 * w + second] ^= 1'b1;
      else
        line.check[8 * w + second - 64] ^= 1'b1;
      if (!write_transform(line).poisoned)
        fail("model: a double error in one host word was not poisoned");
      tag = send_write(line);
      poisoned_tags.push_back(tag);
    end
    for (int i = 0; i < 8; i++) begin
      int w;
      line = clean_write(random_state);
      w = random_below(random_state, 8);
      for (int e = 0; e < 3; e++)
        line.data = flip_bit(line.data, 64 * w + 3 * e + random_below(random_state, 3));
      void'(send_write(line));
    end

    note("CRC errors");
    for (int i = 0; i < 8; i++) begin
      line = clean_write(random_state);
      line.crc ^= 16'(1 + random_below(random_state, 65535));
      tag = send_write(line);
      poisoned_tags.push_back(tag);
    end
    for (int i = 0; i < 8; i++) begin
      line = clean_write(random_state);
      line.data = flip_bit(line.data, random_below(random_state, 512));
      line.crc = crc16(line.data);
      if (!write_transform(line).poisoned)
        fail("model: a corrected bit with the CRC of the wrong data was not poisoned");
      void'(send_write(line));
    end

    note("poisoned writes from the adapter");
    for (int i = 0; i < 12; i++) begin
      line = (i < 8) ? clean_write(random_state) : corrected_write(random_state);
      line.poison = 1'b1;
      tag = send_write(line);
      poisoned_tags.push_back(tag);
    end

    note("isolated writes after long idle gaps");
    for (int i = 0; i < 3; i++)
      void'(send_write(corrected_write(random_state), 150));
    wait_drain("write path");
    note($sformatf("%0d write lines answered", write_answered));
    check_counters("write path");

    note("clean and corrected writes read back");
    foreach (good_tags[i]) begin
      logic [575:0] stored;
      stored = written_line[good_tags[i]];
      if (read_transform(stored).data != good_lines[good_tags[i]].data || read_transform(stored).poison)
        fail($sformatf("write tag %02h does not read back as the data written", good_tags[i]));
      void'(send_read(stored));
    end

    note("poisoned writes read back, alone and with one more symbol error in every position");
    for (int i = 0; i < 4; i++)
      void'(send_read(written_line[poisoned_tags[i]]));
    for (int n = 0; n < 2; n++) begin
      logic [575:0] stored;
      stored = written_line[poisoned_tags[n * 13]];
      for (int c = 0; c < 2; c++)
        for (int k = 0; k < 36; k++) begin
          logic [575:0] damaged;
          damaged = add_symbol_error(stored, c, k, random_nonzero_byte(random_state));
          if (read_class(read_records(damaged)) != LINE_UNCORRECTABLE)
            fail($sformatf("model: poisoned write with an error in codeword %0d symbol %0d is not uncorrectable", c, k));
          void'(send_read(damaged));
        end
    end
    wait_drain("poisoned read back");
    check_counters("write path read back");

    note("one data bit and one check bit wrong in every word, every pairing");
    for (int i = 0; i < 512; i++) begin
      line = clean_write(random_state);
      for (int w = 0; w < 8; w++) begin
        line.data = flip_bit(line.data, 64 * w + i / 8);
        line.check[8 * w + i % 8] = !line.check[8 * w + i % 8];
      end
      void'(send_write(line));
    end

    note("single-bit errors in every bit of every host word");
    for (int i = 0; i < 576; i++) begin
      int word;
      int position;
      line = clean_write(random_state);
      word = i / 72;
      position = i % 72;
      if (position < 64)
        line.data = flip_bit(line.data, 64 * word + position);
      else
        line.check[8 * word + position - 64] = !line.check[8 * word + position - 64];
      void'(send_write(line));
    end
    wait_drain("single-bit errors");
    check_counters("single-bit errors");
  endtask

  // Run: credits

  task automatic wait_answered(longint target, int limit, string where);
    int waited;
    waited = 0;
    while (read_answered < target) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: %0d read lines answered, expected %0d within %0d cycles", where, read_answered, target, limit));
    end
  endtask

  task automatic wait_sent(longint target, int limit, string where);
    int waited;
    waited = 0;
    while (read_sent_count < target) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: controller could send only %0d of %0d lines", where, read_sent_count, target));
    end
  endtask

  // Use up the credits the adapter still holds, so that the next line waits for a grant
  task automatic use_adapter_credits();
    longint target;
    adapter_read_auto = 1'b0;
    adapter_read_grant = 0;
    wait_cycles(2);
    target = read_answered + adapter_read_outstanding;
    repeat (adapter_read_outstanding)
      void'(send_read(random_line(random_state)));
    wait_answered(target, 400, "using up adapter credits");
    wait_drain("using up adapter credits", 400);
  endtask

  task automatic run_credits();
    longint answered_before;
    longint sent_before;
    int grant_pattern [3][3];

    note("first read and first write straight after reset");
    adapter_read_auto = 1'b1;
    adapter_read_places = 1;
    void'(send_read(corrected_line(random_state)));
    void'(send_write(corrected_write(random_state)));
    wait_drain("first lines after reset", 60);
    note($sformatf("first read line left %0d cycles after it was sent", read_latency_last));
    read_identity();
    check_balance("after the first lines");

    note("adapter withholds read credits");
    use_adapter_credits();
    answered_before = read_answered;
    for (int i = 0; i < 12; i++)
      void'(send_read(i % 3 == 0 ? corrected_line(random_state) :
                      i % 3 == 1 ? uncorrectable_line(random_state) : random_line(random_state)));
    wait_cycles(60);
    if (read_answered != answered_before)
      fail("a read line left while the adapter held no credit");
    for (int i = 0; i < 12; i++) begin
      adapter_read_grant = 1;
      wait_cycles(12);
      if (read_answered != answered_before + i + 1)
        fail($sformatf("%0d adapter credits given, %0d lines left", i + 1, read_answered - answered_before));
    end

    note("a line waits 20 cycles behind a corrected line");
    for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
      answered_before = read_answered;
      adapter_read_grant = 1;
      void'(send_read(corrected_line(random_state)));
      wait_answered(answered_before + 1, 40, "corrected line before the wait");
      void'(send_read(repeat_index % 2 ? uncorrectable_line(random_state) : corrected_line(random_state)));
      void'(send_read(random_line(random_state)));
      wait_cycles(20);
      if (read_answered != answered_before + 1)
        fail("a line left without an adapter credit");
      adapter_read_grant = 2;
      wait_drain("lines behind a corrected line", 60);
    end

    note("one credit, two lines waiting");
    for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
      answered_before = read_answered;
      void'(send_read(corrected_line(random_state)));
      void'(send_read(corrected_line(random_state)));
      wait_cycles(10 + repeat_index);
      adapter_read_grant = 1;
      wait_cycles(25);
      if (read_answered != answered_before + 1)
        fail($sformatf("one adapter credit given for two waiting lines, %0d lines left", read_answered - answered_before));
      adapter_read_grant = 1;
      wait_drain("second of two waiting lines", 40);
    end

    note("late credit after a burst, every spacing and delay");
    grant_pattern = '{'{3, 0, 0}, '{1, 1, 1}, '{1, 0, 2}};
    for (int i = 0; i < 90; i++) begin
      int spacing;
      int delay;
      int pattern;
      spacing = i / 30;
      delay = (i / 3) % 10;
      pattern = i % 3;
      sent_before = read_sent_count;
      for (int line_index = 0; line_index < 3; line_index++)
        void'(send_read(corrected_line(random_state), line_index == 0 ? 0 : spacing));
      wait_sent(sent_before + 1, 40, "late credit");
      wait_cycles(delay);
      for (int step = 0; step < 3; step++) begin
        adapter_read_grant += grant_pattern[pattern][step];
        wait_cycles(pattern == 2 ? 6 : 1);
      end
      wait_drain($sformatf("late credit with spacing %0d, delay %0d, pattern %0d", spacing, delay, pattern), 60);
    end

    note("fill the buffer, then drain it");
    answered_before = read_answered;
    sent_before = read_sent_count;
    for (int i = 0; i < BUFFER_LINES + 12; i++)
      void'(send_read(mixed_line(random_state)));
    wait_sent(sent_before + BUFFER_LINES, 400, "buffer fill");
    wait_cycles(40);
    if (read_sent_count != sent_before + BUFFER_LINES || controller_read_credits != 0)
      fail($sformatf("buffer full: controller sent %0d lines and holds %0d credits, expected %0d and 0",
                     read_sent_count - sent_before, controller_read_credits, BUFFER_LINES));
    if (read_answered != answered_before)
      fail("a line left a full buffer without an adapter credit");
    adapter_read_auto = 1'b1;
    adapter_read_places = ADAPTER_READ_PLACES;
    wait_drain("buffer drain");
    check_balance("after the buffer drained");

    note("isolated writes after long idle gaps, and writes with returns held");
    for (int i = 0; i < 3; i++)
      void'(send_write(corrected_write(random_state), 200));
    wait_drain("isolated writes");
    check_balance("after isolated writes");
    controller_hold_returns = 1'b1;
    for (int i = 0; i < 2 * CONTROLLER_WRITE_PLACES; i++)
      void'(send_write(mixed_write(random_state)));
    wait_cycles(80);
    if (write_plan.size() != CONTROLLER_WRITE_PLACES)
      fail($sformatf("%0d writes waiting with every place taken, expected %0d", write_plan.size(), CONTROLLER_WRITE_PLACES));
    controller_hold_returns = 1'b0;
    wait_drain("writes after held returns");
    check_counters("credits");
  endtask

  // Run: protocol

  task automatic run_protocol();
    longint answered_before;
    longint sent_before;
    longint target;
    read_identity();
    adapter_read_auto = 1'b1;

    note("valid without notice while idle");
    for (int i = 0; i < 3; i++)
      void'(send_read(i == 1 ? uncorrectable_line(random_state) : corrected_line(random_state), 40, 1'b1));
    wait_drain("valid without notice while idle");
    check_counters("valid without notice while idle");

    note("valid without notice in the middle of a burst");
    for (int i = 0; i < 24; i++)
      void'(send_read(i % 2 ? corrected_line(random_state) : random_line(random_state), 0, i == 12 || i == 17));
    wait_drain("valid without notice in a burst");

    note("notices without valids");
    spurious_notice_percent = 30;
    for (int i = 0; i < 60; i++)
      void'(send_read(mixed_line(random_state), random_below(random_state, 4)));
    wait_drain("notices without valids");
    spurious_notice_percent = 0;
    check_counters("notices");

    note("read valid and write valid without credits, in one cycle");
    use_adapter_credits();
    controller_hold_returns = 1'b1;
    sent_before = read_sent_count;
    for (int i = 0; i < BUFFER_LINES; i++)
      void'(send_read(random_line(random_state)));
    for (int i = 0; i < CONTROLLER_WRITE_PLACES; i++)
      void'(send_write(clean_write(random_state)));
    wait_sent(sent_before + BUFFER_LINES, 400, "credit exhaustion");
    wait_cycles(20);
    if (controller_read_credits != 0 || adapter_write_credits != 0 || write_plan.size() != 0)
      fail("the controller or adapter still holds credits after using them all");
    target = cycle + 10;
    void'(send_read(corrected_line(random_state), 0, 1'b0, 1'b1, 1'b0, target));
    void'(send_write(corrected_write(random_state), 0, 1'b1, target));
    wait_cycles(20);
    adapter_read_auto = 1'b1;
    controller_hold_returns = 1'b0;
    wait_drain("valids without credits");
    check_balance("after valids without credits");
    check_counters("valids without credits");

    note("adapter read credit past 255");
    use_adapter_credits();
    adapter_read_grant = 255;
    wait_cycles(270);
    adapter_read_grant = 2;
    wait_cycles(10);
    check_counters("credit overflow");
    answered_before = read_answered;
    for (int i = 0; i < 256; i++)
      void'(send_read(random_line(random_state)));
    wait_answered(answered_before + 255, 1500, "255 adapter credits");
    wait_cycles(40);
    if (read_answered != answered_before + 255)
      fail($sformatf("%0d lines left on 255 adapter credits", read_answered - answered_before));
    adapter_read_grant = 1;
    wait_drain("credit overflow");
    adapter_read_auto = 1'b1;

    if (decoders == 1) begin
      note("back-to-back valids with one decoder");
      for (int i = 0; i < 8; i++) begin
        void'(send_read(corrected_line(random_state), 4));
        void'(send_read(corrected_line(random_state), 0, 1'b0, 1'b0, 1'b1));
      end
    end else begin
      note("back-to-back valids are ordinary traffic with two decoders");
      for (int i = 0; i < 8; i++) begin
        void'(send_read(corrected_line(random_state), 4));
        void'(send_read(corrected_line(random_state)));
      end
    end
    wait_drain("back-to-back valids");
    check_balance("protocol");
    check_counters("protocol");
  endtask

  // Run: registers

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] first_entry;
    logic [575:0] first_line;
    longint unsigned corrected_at_request;
    longint unsigned corrected_at_acknowledge;
    longint unsigned dropped_before;
    longint unsigned events_before;
    bit refused;
    int abandoned;
    bit error;
    bit aborted;

    note("register map and reset values");
    read_identity();
    check_counters("reset values");
    reg_expect(ADDRESS_CONTROL, 32'h1, "CONTROL reset value");
    log_read_step("LOG_DATA of an empty log", data, abandoned);
    reg_expect(ADDRESS_LOG_COUNT, 32'h0, "LOG_COUNT after reading an empty log");
    reg_expect(16'h0003, {ID_UPPER, 8'(decoders)}, "ID with reg_addr[1:0] set");
    reg_expect(16'h0005, 32'h1, "CONTROL with reg_addr[1:0] set");
    reg_write_ok(ADDRESS_CONTROL, 32'hFFFF_FFFE);
    reg_expect(ADDRESS_CONTROL, 32'h0, "CONTROL after writing FFFFFFFE");
    reg_write_ok(ADDRESS_CONTROL, 32'hFFFF_FFFF);
    reg_expect(ADDRESS_CONTROL, 32'h1, "CONTROL after writing FFFFFFFF");
    reg_write_ok(16'h0006, 32'h0);
    reg_expect(ADDRESS_CONTROL, 32'h0, "CONTROL after writing 0 with reg_addr[1:0] set");
    reg_write_ok(ADDRESS_CONTROL, 32'h1);
    reg_expect_error(1'b1, ADDRESS_ID, "write to ID");
    reg_expect(ADDRESS_ID, {ID_UPPER, 8'(decoders)}, "ID after a write");
    reg_expect_error(1'b1, ADDRESS_LOG_COUNT, "write to LOG_COUNT");
    foreach (UNMAPPED[i]) begin
      reg_expect_error(1'b0, UNMAPPED[i], "unmapped read");
      reg_expect_error(1'b1, UNMAPPED[i], "unmapped write");
    end
    reg_expect(ADDRESS_CONTROL, 32'h1, "CONTROL after unmapped writes");
    check_counters("after error accesses");

    note("counters against a mix of lines");
    for (int i = 0; i < 20; i++)
      void'(send_read(corrected_line(random_state)));
    for (int i = 0; i < 10; i++)
      void'(send_read(uncorrectable_line(random_state)));
    for (int i = 0; i < 10; i++)
      void'(send_read(poisoned_line(random_state)));
    for (int i = 0; i < 3; i++)
      void'(send_read(corrected_line(random_state), 20, 1'b1));
    for (int i = 0; i < 12; i++)
      void'(send_write(corrected_write(random_state)));
    for (int i = 0; i < 6; i++) begin
      host_line_t line;
      line = clean_write(random_state);
      line.poison = 1'b1;
      void'(send_write(line));
    end
    wait_drain("counter mix");
    check_counters("counter mix");

    note("write clears each counter");
    for (int i = 0; i < COUNTERS; i++) begin
      reg_write_ok(ADDRESS_COUNTER + 16'(4 * i), random_next(random_state));
      expected_count[i] = 0;
      check_counters($sformatf("after clearing %s", counter_name(i)));
    end

    note("log entries, removals and back-to-back log reads");
    for (int i = 0; i < 10; i++)
      void'(send_read(corrected_line(random_state)));
    wait_drain("log entries");
    check_log_count("before log reads");
    log_removal_step("removal before any read", refused, abandoned);
    check_log_count("after a removal before any read");
    log_read_step("first read of the oldest entry", data, abandoned);
    log_read_step("second read of the oldest entry", data, abandoned);
    check_log_count("after two reads of the oldest entry");
    log_removal_step("removal of the oldest entry", refused, abandoned);
    log_removal_step("removal after a removal", refused, abandoned);
    check_log_count("after a removal and a refused one");
    for (int i = 0; i < 12; i++)
      take_log("back-to-back log reads");
    check_counters("back-to-back log reads");

    note("log disabled");
    reg_write_ok(ADDRESS_CONTROL, 32'h0);
    log_enable_model = 1'b0;
    for (int i = 0; i < 10; i++)
      void'(send_read(i % 2 ? corrected_line(random_state) : uncorrectable_line(random_state)));
    wait_drain("log disabled");
    check_counters("log disabled");
    reg_write_ok(ADDRESS_CONTROL, 32'h1);
    log_enable_model = 1'b1;

    note("counter clear during traffic");
    for (int i = 0; i < 400; i++)
      void'(send_write(corrected_write(random_state)));
    wait_cycles(150);
    fork
      reg_access(1'b1, ADDRESS_COUNTER + 16'(4 * WRITE_CORRECTED), 32'h0, data, error, aborted);
      begin
        corrected_at_request = write_corrected_seen;
        while (reg_ack !== 1'b1)
          @(posedge core_clk);
        corrected_at_acknowledge = write_corrected_seen;
      end
    join
    wait_drain("counter clear during traffic");
    reg_read(ADDRESS_COUNTER + 16'(4 * WRITE_CORRECTED), data);
    if (64'(data) > write_corrected_seen - corrected_at_request || 64'(data) < write_corrected_seen - corrected_at_acknowledge)
      fail($sformatf("WRITE_CORRECTED reads %0d after a clear during traffic, expected %0d to %0d", data,
                     write_corrected_seen - corrected_at_acknowledge, write_corrected_seen - corrected_at_request));
    expected_count[WRITE_CORRECTED] = data;
    note($sformatf("WRITE_CORRECTED reads %0d after a clear during traffic", data));

    note("every read line corrected while writes are corrected");
    for (int i = 0; i < 300; i++) begin
      void'(send_read(corrected_line(random_state)));
      void'(send_write(corrected_write(random_state)));
    end
    wait_drain("reads and writes corrected together");
    check_counters("reads and writes corrected together");

    note("full log against log reads");
    dropped_before = log_dropped_expected();
    for (int i = 0; i < 700; i++)
      void'(send_read(corrected_line(random_state)));
    wait_cycles(100);
    for (int i = 0; i < 6; i++)
      take_log("log reads against a full log");
    wait_drain("full log against log reads");
    check_counters("full log against log reads");
    if (log_dropped_expected() < dropped_before + 100)
      fail($sformatf("only %0d events dropped in the full-log run", log_dropped_expected() - dropped_before));

    note("removal after a core reset that followed the read");
    log_read_step("read before a core reset", data, abandoned);
    reg_write_ok(ADDRESS_COUNTER + 16'(4 * READ_CORRECTED), 32'h0);
    expected_count[READ_CORRECTED] = 0;
    pulse_core_reset(RESET_MINIMUM);
    wait_ready();
    read_identity();
    log_removal_step("removal after a core reset that followed the read", refused, abandoned);
    void'(send_read(corrected_line(random_state)));
    wait_drain("entry after a core reset");
    log_removal_step("removal of an entry logged after a core reset", refused, abandoned);
    take_log("entry logged after a core reset");
    log_read_step("read of an empty log", data, abandoned);
    log_removal_step("removal from an empty log", refused, abandoned);
    check_counters("removals after a core reset");

    note("log read while every cycle writes the log");
    adapter_read_auto = 1'b1;
    first_line = corrected_line(random_state);
    first_entry = log_entry(read_records(first_line), next_read_tag);
    events_before = log_events;
    void'(send_read(first_line));
    for (int i = 1; i < 500; i++)
      void'(send_read(corrected_line(random_state)));
    wait_cycles(40);
    log_read_step("log read during log writes", data, abandoned);
    note($sformatf("log read during log writes returned after %0d log events", log_events - events_before));
    if (data !== first_entry)
      fail($sformatf("log read during log writes returned %08h, expected the oldest entry %08h", data, first_entry));
    log_removal_step("removal during log writes", refused, abandoned);
    wait_drain("log read during log writes");
    check_counters("log read during log writes");
    clear_log_dropped();
    check_counters("after clearing LOG_DROPPED");
  endtask

  // Run: resets

  task automatic access_after_reset(logic [15:0] address, logic [31:0] expected, bit error_allowed, string where);
    logic [31:0] data;
    bit error;
    bit aborted;
    reg_access(1'b0, address, '0, data, error, aborted);
    if (aborted)
      fail($sformatf("%s: access abandoned", where));
    if (error && !error_allowed)
      fail($sformatf("%s: access answered with reg_err", where));
    if (error && data !== 32'h0)
      fail($sformatf("%s: reg_err with reg_rdata %08h, expected 0", where, data));
    if (!error && data !== expected)
      fail($sformatf("%s: read %08h from %04h, expected %08h", where, data, address, expected));
  endtask

  // Read until the core domain answers, as a host does after a core reset
  task automatic read_when_up(logic [15:0] address, logic [31:0] expected, string where);
    logic [31:0] data;
    bit error;
    bit aborted;
    for (int attempt = 0; attempt < 8; attempt++) begin
      reg_access(1'b0, address, '0, data, error, aborted);
      if (!error && !aborted) begin
        if (data !== expected)
          fail($sformatf("%s: read %08h from %04h, expected %08h", where, data, address, expected));
        return;
      end
      if (error && data !== 32'h0)
        fail($sformatf("%s: reg_err with reg_rdata %08h, expected 0", where, data));
    end
    fail($sformatf("%s: still answered with reg_err eight accesses after the core reset ended", where));
  endtask

  task automatic run_resets();
    logic [31:0] identity;
    logic [31:0] data;
    bit error;
    bit aborted;
    int sweep_span;
    logic [1188:0] frozen_outputs;
    logic [33:0] frozen_acknowledge;

    read_identity();
    identity = {ID_UPPER, 8'(decoders)};
    adapter_read_auto = 1'b1;
    adapter_read_stall_percent = 60;

    note("core reset alone in mid-traffic");
    background_traffic = 1'b1;
    wait_cycles(300);
    reg_write_ok(ADDRESS_CONTROL, 32'h0);
    log_enable_model = 1'b0;
    wait_cycles(50 + random_below(random_state, 50));
    #(random_below(random_state, 900) * 0.001);
    background_traffic = 1'b0;
    pulse_core_reset(RESET_MINIMUM);
    @(negedge mgmt_clk);
    access_after_reset(ADDRESS_CONTROL, 32'h1, 1'b1, "access in the first mgmt_clk cycle after core reset");
    wait_ready();
    check_reset_state("core reset in mid-traffic");
    background_traffic = 1'b1;
    wait_cycles(300);
    background_traffic = 1'b0;
    wait_drain("traffic after core reset");
    check_balance("after core reset");
    check_counters("after core reset");

    note("mgmt reset alone in mid-traffic, with an access in progress");
    reg_write_ok(ADDRESS_CONTROL, 32'h0);
    log_enable_model = 1'b0;
    background_traffic = 1'b1;
    wait_cycles(100);
    fork
      reg_access(1'b0, ADDRESS_COUNTER, '0, data, error, aborted);
      begin
        wait_cycles(20);
        pulse_mgmt_reset(RESET_MINIMUM);
      end
    join
    @(negedge mgmt_clk);
    access_after_reset(ADDRESS_ID, identity, 1'b0, "access in the first mgmt_clk cycle after mgmt reset");
    wait_cycles(200);
    background_traffic = 1'b0;
    wait_drain("traffic through a mgmt reset");
    reg_expect(ADDRESS_CONTROL, 32'h0, "CONTROL kept through a mgmt reset");
    check_counters("after mgmt reset");
    reg_write_ok(ADDRESS_CONTROL, 32'h1);
    log_enable_model = 1'b1;

    note("both resets together at the minimum length");
    background_traffic = 1'b1;
    wait_cycles(200);
    background_traffic = 1'b0;
    fork
      pulse_core_reset(RESET_MINIMUM);
      pulse_mgmt_reset(RESET_MINIMUM);
    join
    @(negedge mgmt_clk);
    access_after_reset(ADDRESS_ID, identity, 1'b1, "access in the first mgmt_clk cycle after both resets");
    wait_ready();
    check_reset_state("both resets");
    background_traffic = 1'b1;
    wait_cycles(200);
    background_traffic = 1'b0;
    wait_drain("traffic after both resets");
    check_balance("after both resets");

    note("an access during a long core reset");
    core_rst_n = 1'b0;
    #(4 * MGMT_PERIOD);
    @(negedge mgmt_clk);
    reg_access(1'b0, ADDRESS_ID, '0, data, error, aborted);
    if (!error || data !== 32'h0)
      fail($sformatf("read during core reset gave reg_err %0d and data %08h, expected an error with zero data", error, data));
    reg_access(1'b1, ADDRESS_CONTROL, 32'h0, data, error, aborted);
    if (!error)
      fail("write during core reset answered without reg_err");
    core_rst_n = 1'b1;
    wait_ready();
    read_when_up(ADDRESS_CONTROL, 32'h1, "CONTROL after a write during core reset");

    note("core reset in every cycle of a register transfer");
    sweep_span = int'(8.0 * MGMT_PERIOD / core_period);
    for (int offset = 0; offset < sweep_span; offset++) begin
      bit write;
      write = offset % 2;
      fork
        begin
          @(negedge mgmt_clk);
          reg_access(write, write ? ADDRESS_CONTROL : ADDRESS_ID, 32'h0, data, error, aborted);
          if (error && data !== 32'h0)
            fail($sformatf("core reset %0d cycles into a transfer: reg_err with data %08h", offset, data));
          if (!error && !write && data !== identity)
            fail($sformatf("core reset %0d cycles into a transfer: read %08h, expected %08h", offset, data, identity));
        end
        begin
          @(negedge mgmt_clk);
          #0.001;
          wait_cycles(offset);
          pulse_core_reset(RESET_MINIMUM);
        end
      join
      wait_ready();
      read_when_up(ADDRESS_CONTROL, 32'h1, $sformatf("CONTROL after core reset %0d cycles into a %s", offset,
                                                     write ? "write" : "read"));
    end
    check_reset_state("after the core reset sweep");

    note("mgmt reset in every cycle of a register transfer");
    for (int i = 0; i < 60; i++)
      void'(send_read(corrected_line(random_state)));
    wait_drain("log entries for the mgmt reset sweep");
    for (int offset = 0; offset < sweep_span; offset += 2) begin
      bit write;
      int count_before;
      bit control_before;
      logic [31:0] count_after;
      logic [31:0] control_after;
      write = (offset / 2) % 2;
      count_before = log_low;
      control_before = log_enable_model;
      aborted = 1'b0;
      fork
        begin
          @(negedge mgmt_clk);
          if (write) begin
            reg_access(1'b1, ADDRESS_CONTROL, 32'(!control_before), data, error, aborted);
            if (!aborted && error)
              fail($sformatf("mgmt reset %0d cycles into a transfer: the finished write gave reg_err", offset));
          end else
            take_log_entry($sformatf("mgmt reset %0d cycles into taking a log entry", offset), data);
        end
        begin
          @(negedge mgmt_clk);
          #0.001;
          wait_cycles(offset);
          pulse_mgmt_reset(RESET_MINIMUM);
        end
      join
      @(negedge mgmt_clk);
      reg_read(ADDRESS_LOG_COUNT, count_after);
      reg_read(ADDRESS_CONTROL, control_after);

      // The entry leaves the log once, an abandoned write acts once or not at all
      if (!write && count_after != count_before - 1)
        fail($sformatf("mgmt reset %0d cycles into taking a log entry: LOG_COUNT went from %0d to %0d", offset,
                       count_before, count_after));
      if (write && count_after != count_before)
        fail($sformatf("mgmt reset %0d cycles into a write: LOG_COUNT went from %0d to %0d", offset, count_before,
                       count_after));
      if (!write && control_after != 32'(control_before))
        fail($sformatf("mgmt reset %0d cycles into a log read: CONTROL went from %0d to %0d", offset, control_before,
                       control_after));
      if (!aborted && write && control_after != 32'(!control_before))
        fail($sformatf("mgmt reset %0d cycles after a write of %0d: CONTROL reads %0d", offset, !control_before,
                       control_after));
      log_enable_model = control_after[0];
    end
    reg_write_ok(ADDRESS_CONTROL, 32'h1);
    log_enable_model = 1'b1;
    check_counters("after the mgmt reset sweep");

    note("mgmt reset with the control gate closed, after odd and even access counts");
    adapter_read_auto = 1'b1;
    for (int accesses = 1; accesses <= 4; accesses++) begin
      fork
        pulse_core_reset(RESET_MINIMUM);
        pulse_mgmt_reset(RESET_MINIMUM);
      join
      wait_ready();
      #(10 * MGMT_PERIOD);
      @(negedge mgmt_clk);
      for (int i = 1; i < accesses; i++)
        reg_expect(i % 2 ? ADDRESS_LOG_COUNT : ADDRESS_CONTROL, i % 2 ? 32'h0 : 32'h1, "access before mgmt reset");
      reg_expect(ADDRESS_ID, identity, "last access before mgmt reset");
      wait_cycles(200);
      pulse_mgmt_reset(RESET_MINIMUM);
      @(negedge mgmt_clk);
      access_after_reset(ADDRESS_LOG_COUNT, 32'h0, 1'b0, $sformatf("first access after mgmt reset, %0d accesses before",
                                                                  accesses));
      reg_expect(ADDRESS_CONTROL, 32'h1, $sformatf("second access after mgmt reset, %0d accesses before", accesses));
      reg_expect(ADDRESS_ID, identity, $sformatf("third access after mgmt reset, %0d accesses before", accesses));
    end

    note("counters survive a mgmt reset after traffic");
    background_traffic = 1'b1;
    wait_cycles(300);
    background_traffic = 1'b0;
    wait_drain("traffic before a mgmt reset");
    pulse_mgmt_reset(RESET_MINIMUM);
    @(negedge mgmt_clk);
    check_counters("after a mgmt reset following traffic");

    note("both resets across a change to shift mode and back");
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    #(RESET_MINIMUM / 4);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    for (int i = 0; i < 24; i++) begin
      scan_in = 16'(random_next(random_state));
      #(SCAN_PERIOD / 2) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;
    end

    // Release mgmt reset alone with scan_clk stopped and ask for a register; mgmt_clk must not reach the logic
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    frozen_acknowledge = {reg_ack, reg_err, reg_rdata};
    reg_addr = ADDRESS_ID;
    reg_write = 1'b0;
    reg_req = 1'b1;
    repeat (8) begin
      @(negedge mgmt_clk);
      if ({reg_ack, reg_err, reg_rdata} !== frozen_acknowledge)
        fail("reg_ack changed in shift mode with scan_clk stopped and mgmt_clk running");
    end
    reg_req = 1'b0;
    mgmt_rst_n = 1'b0;
    #(RESET_MINIMUM / 4);

    // Release both resets with scan_clk stopped; core_clk must not reach the logic either
    @(negedge core_clk);
    frozen_outputs = {mc_rd_credit, mc_wr_valid, mc_wr_tag, mc_wr_data, d2d_wr_credit, d2d_rd_valid, d2d_rd_tag,
                      d2d_rd_poison, d2d_rd_crc, d2d_rd_check, d2d_rd_data};
    core_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    repeat (40) begin
      @(negedge core_clk);
      if ({mc_rd_credit, mc_wr_valid, mc_wr_tag, mc_wr_data, d2d_wr_credit, d2d_rd_valid, d2d_rd_tag, d2d_rd_poison,
           d2d_rd_crc, d2d_rd_check, d2d_rd_data} !== frozen_outputs)
        fail("outputs changed in shift mode with scan_clk stopped and core_clk running");
    end
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    #(RESET_MINIMUM / 4);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    #(RESET_MINIMUM);
    core_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    wait_ready();
    read_when_up(ADDRESS_ID, identity, "ID after leaving shift mode");
    check_reset_state("after leaving shift mode");
    background_traffic = 1'b1;
    wait_cycles(300);
    background_traffic = 1'b0;
    wait_drain("traffic after shift mode");
    check_balance("after shift mode");
    check_counters("after shift mode");
  endtask

  // Run: log sweep

  localparam int SWEEP_LEAD = 4;
  localparam int SWEEP_TAIL = 4;

  // Background lines of the log sweep, a set share of them logged
  bit log_traffic = 1'b0;
  int log_traffic_percent = 0;
  int log_traffic_logged = 0;

  always @(posedge core_clk)
    if (log_traffic && neighbours_ready && read_plan.size() == 0 &&
        random_below(random_state, 100) < log_traffic_percent) begin
      if (random_below(random_state, 100) < log_traffic_logged)
        void'(send_read(random_below(random_state, 8) == 0 ? uncorrectable_line(random_state)
                                                            : corrected_line(random_state)));
      else
        void'(send_read(random_below(random_state, 8) == 0 ? poisoned_line(random_state) : random_line(random_state)));
    end

  // Lines that log back to back, from a cycle near the swept request
  function automatic void send_log_burst(int lines, longint at_cycle);
    for (int i = 0; i < lines; i++)
      void'(send_read(corrected_line(random_state), 0, 1'b0, 1'b0, 1'b0, i == 0 ? at_cycle : 0));
  endfunction

  // Assert mgmt_rst_n in every core_clk cycle of a LOG_DATA read or removal,
  // from before the request until the answer is seen ahead of the reset
  task automatic sweep_log_access(string condition, bit removal);
    int offset;
    int answered_run;
    int abandoned_total;
    int removals_performed;
    int removals_refused;
    string access;
    access = removal ? "removal" : "read";
    offset = -SWEEP_LEAD;
    answered_run = 0;
    abandoned_total = 0;
    removals_performed = 0;
    removals_refused = 0;
    note($sformatf("%s: mgmt reset in every cycle of a LOG_DATA %s", condition, access));
    while (answered_run < SWEEP_TAIL) begin
      string where;
      logic [31:0] entry;
      int read_abandoned;
      int removal_abandoned;
      int burst;
      bit refused;
      realtime phase;
      where = $sformatf("%s, mgmt reset %0d core_clk cycles after the %s request", condition, offset, access);

      // Start with the mark set by an earlier read, or clear
      entry = 32'h0;
      if (removal || random_below(random_state, 4) == 0)
        log_read_step({where, ", read before the sweep"}, entry, read_abandoned);
      if (removal && entry == 32'h0)
        fail($sformatf("%s: the log is empty", where));

      // Now and then a burst of log writes spans the request's arrival at the
      // core side, so that the read waits for the log port and the removal
      // meets a log write. A mid-traffic log is kept at 16 to 160 entries.
      burst = random_below(random_state, 4) == 0 ? 5 : 0;
      if (log_traffic_logged == 0 && log_low < 16)
        burst = 5;
      if (log_traffic_logged == 0 && log_low > 160)
        burst = 0;
      phase = random_below(random_state, 1000) * 0.001 * core_period;
      read_abandoned = 0;
      removal_abandoned = 0;
      refused = 1'b0;
      fork
        begin
          @(negedge mgmt_clk);
          @(negedge mgmt_clk);
          if (!removal)
            log_read_step(where, entry, read_abandoned);
          if (entry != 32'h0 && log_version != 1)
            log_removal_step(where, refused, removal_abandoned);
        end
        begin
          @(negedge mgmt_clk);
          send_log_burst(burst, cycle + 23 + random_below(random_state, 8));
          #(MGMT_PERIOD + offset * core_period + phase);
          pulse_mgmt_reset(RESET_MINIMUM);
        end
      join
      abandoned_total += read_abandoned + removal_abandoned;
      if (removal_abandoned > 0) begin
        if (refused)
          removals_refused++;
        else
          removals_performed++;
      end
      if ((removal ? removal_abandoned : read_abandoned) == 0)
        answered_run++;
      else
        answered_run = 0;

      // Read in the first mgmt_clk cycle after a reset that abandoned nothing
      if (read_abandoned + removal_abandoned == 0) begin
        @(negedge mgmt_clk);
        log_read_step({where, ", read after the reset"}, entry, read_abandoned);
      end
      offset++;
      if (offset > 200)
        fail($sformatf("%s: no LOG_DATA %s answered ahead of the reset", condition, access));
    end
    note($sformatf("%s: LOG_DATA %s swept from %0d to %0d core_clk cycles after the request, %0d accesses repeated",
                   condition, access, -SWEEP_LEAD, offset - 1, abandoned_total));
    if (removal) begin
      note($sformatf("%s: %0d repeated removals performed, %0d refused because the abandoned one had been performed",
                     condition, removals_performed, removals_refused));
      if (removals_performed == 0 || removals_refused == 0)
        fail($sformatf("%s: the sweep did not reach both sides of the removal", condition));
    end
  endtask

  task automatic run_log_sweep();
    logic [31:0] entry;
    int abandoned;
    int lines;
    read_identity();
    adapter_read_auto = 1'b1;
    if (log_version == 1)
      note("release 1.3 protocol: a LOG_DATA read removes the entry, so an abandoned read cannot be repeated safely");
    else
      note("release 1.4 protocol: a LOG_DATA read marks the entry and a LOG_DATA write removes it");

    note("random start state");
    lines = 24 + random_below(random_state, 40);
    for (int i = 0; i < lines; i++)
      void'(send_read(random_below(random_state, 4) == 0 ? uncorrectable_line(random_state)
                                                         : corrected_line(random_state)));
    wait_drain("log entries before the sweep");
    repeat (random_below(random_state, 4))
      take_log("entries taken before the sweep");
    if (random_below(random_state, 2) == 0)
      log_read_step("read before the sweep", entry, abandoned);
    check_counters("before the sweep");

    // Log writes arrive in bursts near each access
    log_traffic = 1'b1;
    log_traffic_percent = 10;
    log_traffic_logged = 0;
    sweep_log_access("mid-traffic", 1'b0);
    if (log_version != 1)
      sweep_log_access("mid-traffic", 1'b1);
    log_traffic = 1'b0;
    wait_drain("mid-traffic sweep");
    check_counters("after the mid-traffic sweep");

    note("fill the log");
    lines = LOG_LINES - log_low + 32 + random_below(random_state, 32);
    for (int i = 0; i < lines; i++)
      void'(send_read(corrected_line(random_state)));
    wait_drain("log fill");
    check_counters("full log");

    // Every removal lets one event in, the rest are dropped
    log_traffic = 1'b1;
    log_traffic_logged = 50;
    sweep_log_access("full log", 1'b0);
    if (log_version != 1)
      sweep_log_access("full log", 1'b1);
    log_traffic = 1'b0;
    wait_drain("full-log sweep");
    check_counters("after the full-log sweep");

    note("take every entry left");
    do
      take_log_entry("entries left after the sweep", entry);
    while (entry != 32'h0);
    check_counters("after taking every entry");
    note($sformatf("%0d log events: %0d reached the host once each, %0d dropped, none lost or taken twice", log_events,
                   log_removed, log_dropped_expected()));
  endtask

  // Run: vectors

  logic [575:0] vector_read_in [64];
  logic [599:0] vector_read_out [64];
  logic [599:0] vector_write_in [64];
  logic [575:0] vector_write_out [64];

  task automatic load_vectors(string name);
    int file;
    string path;
    path = {cases_folder, "/", name};
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("vector file %s is missing", path));
    $fclose(file);
    note($sformatf("reading %s", path));
  endtask

  task automatic run_vectors();
    int count;
    read_identity();
    foreach (vector_read_in[i]) begin
      vector_read_in[i] = 'x;
      vector_read_out[i] = 'x;
      vector_write_in[i] = 'x;
      vector_write_out[i] = 'x;
    end
    load_vectors("read_in.hex");
    load_vectors("read_out.hex");
    load_vectors("write_in.hex");
    load_vectors("write_out.hex");
    $readmemh({cases_folder, "/read_in.hex"}, vector_read_in);
    $readmemh({cases_folder, "/read_out.hex"}, vector_read_out);
    $readmemh({cases_folder, "/write_in.hex"}, vector_write_in);
    $readmemh({cases_folder, "/write_out.hex"}, vector_write_out);

    count = 0;
    foreach (vector_read_in[i]) begin
      if ($isunknown({vector_read_in[i], vector_read_out[i], vector_write_in[i], vector_write_out[i]}))
        fail($sformatf("vector %0d is missing from one of the four files", i));
      count++;
    end
    note($sformatf("%0d read and %0d write vectors", count, count));

    // The bench model must agree with the vectors before the design is judged
    foreach (vector_read_in[i]) begin
      host_line_t expected;
      write_result_t result;
      expected = vector_read_out[i][592:0];
      if (read_transform(vector_read_in[i]) !== expected)
        fail($sformatf("read vector %0d: bench model gives %0150h, vector file %0150h", i,
                       {7'b0, read_transform(vector_read_in[i])}, vector_read_out[i]));
      result = write_transform(vector_write_in[i][592:0]);
      if (result.line !== vector_write_out[i])
        fail($sformatf("write vector %0d: bench model gives %0144h, vector file %0144h", i, result.line,
                       vector_write_out[i]));
    end
    note("bench model agrees with every vector");

    foreach (vector_read_in[i]) begin
      logic [7:0] tag;
      tag = send_read(vector_read_in[i]);
      read_plan[read_plan.size() - 1].has_expected = 1'b1;
      read_plan[read_plan.size() - 1].expected = vector_read_out[i][592:0];
      tag = send_write(vector_write_in[i][592:0]);
      write_plan[write_plan.size() - 1].has_expected = 1'b1;
      write_plan[write_plan.size() - 1].expected = vector_write_out[i];
    end
    wait_drain("vectors");
    check_counters("vectors");
  endtask

  // Model self-test

  task automatic check_model();
    logic [575:0] line;
    logic [31:0] records;
    if (crc16_bits(512'h313233343536373839, 72) != 16'h29B1)
      fail($sformatf("model: CRC of \"123456789\" is %04h, expected 29B1", crc16_bits(512'h313233343536373839, 72)));
    if (HSIAO_COLUMN[0] != 8'h07 || HSIAO_COLUMN[4] != 8'h13 || HSIAO_COLUMN[55] != 8'hE0 || HSIAO_COLUMN[56] != 8'h1F ||
        HSIAO_COLUMN[63] != 8'h57)
      fail("model: Hsiao columns out of order");
    if (rs_syndrome(add_poison_signature(576'h0, 0) >> 0) != POISON_SYNDROME)
      fail($sformatf("model: signature syndrome %08h, expected %08h", rs_syndrome(add_poison_signature(576'h0, 0)),
                     POISON_SYNDROME));
    for (int i = 0; i < 8; i++) begin
      line = random_line(random_state);
      if (read_records(line) != 32'h0)
        fail("model: an encoded line has a nonzero syndrome");
    end
    line = add_symbol_error(random_line(random_state), 1, 35, 8'h5A);
    records = read_records(line);
    if (records != {STATUS_CORRECTED, 6'd35, 8'h5A, 16'h0})
      fail($sformatf("model: error in codeword 1 symbol 35 gives records %08h", records));
  endtask

  // Each run is its own process, which keeps the generated code of any one process small
  bit run_started = 1'b0;
  bit run_finished = 1'b0;

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "symbol_errors") begin
      run_symbol_errors();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "write_path") begin
      run_write_path();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "credits") begin
      run_credits();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "protocol") begin
      run_protocol();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "registers") begin
      run_registers();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "resets") begin
      run_resets();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "vectors") begin
      run_vectors();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "log_sweep") begin
      run_log_sweep();
      run_finished = 1'b1;
    end
  end

  // Main sequence

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_folder));
    if (test_name == "log_sweep")
      watchdog_cycles = 400000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    random_state ^= 64'(seed) * 64'h2545F4914F6CDD1D;
    void'(random_next(random_state));
    check_model();
    note($sformatf("core_clk %.3f ns, seed %0d", core_period, seed));

    #(50.0 + random_below(random_state, 1000) * 0.001);
    mgmt_rst_n = 1'b1;
    #(2.0 + random_below(random_state, 1000) * 0.001);
    core_rst_n = 1'b1;

    if (!(test_name inside {"workload", "symbol_errors", "write_path", "credits", "protocol", "registers", "resets",
                            "vectors", "log_sweep"}))
      fail($sformatf("no run named %s", test_name));
    run_started = 1'b1;
    wait (run_finished);

    wait_drain("end of run");
    check_balance("end of run");
    note($sformatf("%0d read lines and %0d write lines checked", read_answered, write_answered));
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  end

endmodule
