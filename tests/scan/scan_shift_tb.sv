// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int PORTS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_SHIFTS = 200;
  localparam real CORE_HALF_PERIOD = 0.4545;
  localparam real MGMT_HALF_PERIOD = 5.0;
  localparam real SCAN_HALF_PERIOD = 5.0;
  localparam real RESET_LENGTH = 40.0;
  localparam logic [31:0] ID_VALUE = 32'h4543_0202;

  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;
  logic scan_clock_on = 1'b0;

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

  always #(CORE_HALF_PERIOD) core_clk = !core_clk;
  always #(MGMT_HALF_PERIOD) mgmt_clk = !mgmt_clk;
  always #(SCAN_HALF_PERIOD) if (scan_clock_on) scan_clk = !scan_clk;

  // Chains as listed by the stitching stage
  int chains = 0;
  int length [PORTS];
  string region [PORTS];
  int longest = 0;

  task automatic read_chains(input string path);
    int file;
    string line;
    int index;
    int count;
    string name;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift: ERROR cannot open %s", path);
      $finish;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d %s %d", index, name, count) == 3) begin
        if (index != chains || index >= PORTS || count < 1 || count > MAX_LENGTH) begin
          $display("scan_shift: ERROR bad chain line: %s", line);
          $finish;
        end
        length[index] = count;
        region[index] = name;
        if (count > longest) longest = count;
        chains++;
      end
    end
    $fclose(file);
  endtask

  // Count the credits that the controller gets after reset
  int credits = 0;
  logic counting_credits = 1'b0;

  always @(posedge core_clk) if (counting_credits && mc_rd_credit) credits++;

  // Every QN inverts, so a chain of odd length returns the complement
  bit sent [PORTS][MAX_LENGTH + EXTRA_SHIFTS];
  int wrong [PORTS];
  int first_wrong [PORTS];
  int failures = 0;
  string path;
  int shifts;
  bit expected;

  initial begin
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_shift: ERROR no +chains=FILE given");
      $finish;
    end
    read_chains(path);
    if (chains == 0) begin
      $display("scan_shift: ERROR no chain in %s", path);
      $finish;
    end
    $display("scan_shift: %0d chains read from %s, longest %0d flops", chains, path, longest);

    // Enter shift mode with both resets asserted
    #(RESET_LENGTH);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    $display("scan_shift: shift mode entered at %.1f ns with both resets asserted", $realtime);
    #(RESET_LENGTH);
    scan_clock_on = 1'b1;

    // Shift a random pattern through every chain and compare what comes out
    shifts = longest + EXTRA_SHIFTS;
    foreach (wrong[i]) begin
      wrong[i] = 0;
      first_wrong[i] = -1;
    end
    for (int cycle = 0; cycle < shifts; cycle++) begin
      @(negedge scan_clk);
      for (int i = 0; i < chains; i++) begin
        if (cycle >= length[i]) begin
          expected = sent[i][cycle - length[i]] ^ length[i][0];
          if (scan_out[i] !== expected) begin
            if (wrong[i] == 0) first_wrong[i] = cycle;
            wrong[i]++;
          end
        end
        sent[i][cycle] = 1'($urandom);
        scan_in[i] = sent[i][cycle];
      end
      if (cycle % 500 == 0) $display("scan_shift: shift cycle %0d of %0d", cycle, shifts);
    end
    @(negedge scan_clk);
    scan_clock_on = 1'b0;

    for (int i = 0; i < chains; i++) begin
      if (wrong[i] == 0) begin
        $display("scan_shift: chain %2d %-8s %4d flops flushed, %0d bits compared",
                 i, region[i], length[i], shifts - length[i]);
      end else begin
        $display("scan_shift: ERROR chain %2d %-8s %4d flops: %0d of %0d bits wrong, first at shift %0d",
                 i, region[i], length[i], wrong[i], shifts - length[i], first_wrong[i]);
        failures++;
      end
    end

    // Leave shift mode with both resets still asserted, and hold them for
    // their minimum length on the functional clocks
    #(RESET_LENGTH);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    $display("scan_shift: functional mode at %.1f ns with both resets asserted", $realtime);
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    counting_credits = 1'b1;
    $display("scan_shift: both resets released at %.1f ns", $realtime);

    // Wait for the resets to cross into both domains
    repeat (20) @(posedge mgmt_clk);

    // Read the ID register
    @(negedge mgmt_clk);
    reg_addr = 16'h0000;
    reg_write = 1'b0;
    reg_req = 1'b1;
    fork : ack_wait
      wait (reg_ack === 1'b1);
      begin
        repeat (100) @(posedge mgmt_clk);
        $display("scan_shift: ERROR no reg_ack to the ID read");
        failures++;
      end
    join_any
    disable ack_wait;
    if (reg_ack === 1'b1) begin
      if (reg_err !== 1'b0 || reg_rdata !== ID_VALUE) begin
        $display("scan_shift: ERROR ID read returned %h with reg_err %b, expected %h",
                 reg_rdata, reg_err, ID_VALUE);
        failures++;
      end else begin
        $display("scan_shift: ID read returned %h", reg_rdata);
      end
    end
    @(negedge mgmt_clk);
    reg_req = 1'b0;
    repeat (4) @(posedge mgmt_clk);
    if (reg_ack !== 1'b0) begin
      $display("scan_shift: ERROR reg_ack still high after reg_req fell");
      failures++;
    end

    // Check the controller's initial credits
    repeat (20) @(posedge mgmt_clk);
    if (credits != 128) begin
      $display("scan_shift: ERROR %0d mc_rd_credit pulses after reset, expected 128", credits);
      failures++;
    end else begin
      $display("scan_shift: %0d mc_rd_credit pulses after reset", credits);
    end

    if (failures == 0) begin
      $display("scan_shift: bench PASS");
    end else begin
      $display("scan_shift: bench FAIL, %0d errors", failures);
    end
    $finish;
  end

endmodule
