// Register file, core side

module ect_regs #(
  parameter int DECODERS = ect_pkg::DECODERS
) (
  input  logic        root_clock,
  input  logic        control_clock,
  input  logic        reset,
  input  logic        mgmt_reset_n_raw,
  input  logic        req_toggle,
  input  logic [15:0] held_addr,
  input  logic        held_write,
  input  logic [31:0] held_wdata,
  output logic        ack_toggle,
  output logic [31:0] held_rdata,
  output logic        held_err,
  output logic        control_due,
  input  logic        read_corrected,
  input  logic        read_uncorrectable,
  input  logic        read_poisoned,
  input  logic        write_corrected,
  input  logic        write_poisoned,
  input  logic [1:0]  protocol_errors,
  output logic        log_enable,
  output logic        log_pop,
  input  logic        log_pop_done,
  input  logic [31:0] log_data,
  output logic        log_remove,
  input  logic        log_marked,
  input  logic [8:0]  log_count,
  input  logic [31:0] log_dropped,
  output logic        log_clear_dropped
);

  // Register map
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0004;
  localparam logic [15:0] COUNTER_ADDRESS = 16'h0010;
  localparam logic [15:0] LOG_COUNT_ADDRESS = 16'h0028;
  localparam logic [15:0] LOG_DATA_ADDRESS = 16'h002C;
  localparam logic [15:0] LOG_DROPPED_ADDRESS = 16'h0030;
  localparam logic [31:0] ID_VALUE = {16'h4543, 8'h02, 8'(DECODERS)};
  localparam int COUNTERS = 6;

  logic                      mgmt_reset_seen;
  logic                      request_synced;
  logic                      request_delayed;
  logic                      request_low_seen;
  logic                      request_last;
  logic                      request_seen;
  logic                      handshake_reset;
  logic                      start;
  logic                      write_start;
  logic                      popping;
  logic                      pop_finish;
  logic                      answer;
  logic [15:0]               address;
  logic                      pop_access;
  logic                      access_valid;
  logic [31:0]               read_value;
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][1:0]  increment;
  logic [COUNTERS-1:0][32:0] sum;
  logic [COUNTERS-1:0]       clear;

  // Bring the mgmt reset and request toggle into core_clk
  ect_sync u_mgmt_reset_sync (
    .clock (root_clock),
    .reset (1'b0),
    .d     (!mgmt_reset_n_raw),
    .q     (mgmt_reset_seen)
  );

  ect_sync u_request_sync (
    .clock (root_clock),
    .reset (1'b0),
    .d     (req_toggle),
    .q     (request_synced)
  );

  // The request takes one more stage than the mgmt reset. A toggle change
  // caused by a mgmt reset then never reaches the detector before the reset.
  always_ff @(posedge root_clock) begin
    request_delayed <= request_synced;
  end

  // The mgmt side clears its toggle only after it has seen a core reset, which
  // can be after the core reset has ended. Keep the handshake in reset until
  // the toggle is seen low, so the last request is not executed again.
  always_ff @(posedge root_clock) begin
    if (reset) begin
      request_low_seen <= 1'b0;
    end else if (!request_delayed) begin
      request_low_seen <= 1'b1;
    end
  end

  assign handshake_reset = reset || mgmt_reset_seen || !request_low_seen;
  assign request_seen = request_delayed != request_last;
  assign start = request_seen && !popping && !handshake_reset;
  assign write_start = start && held_write;

  // Keep the control gate open for the handshake
  assign control_due = request_seen || popping || mgmt_reset_seen;

  // Decode the address
  assign address = {held_addr[15:2], 2'b00};
  assign pop_access = !held_write && address == LOG_DATA_ADDRESS;

  always_comb begin
    access_valid = 1'b1;
    read_value = 32'd0;
    case (address)
      ID_ADDRESS: begin
        access_valid = !held_write;
        read_value = ID_VALUE;
      end
      CONTROL_ADDRESS: begin
        read_value = {31'd0, log_enable};
      end
      LOG_COUNT_ADDRESS: begin
        access_valid = !held_write;
        read_value = {23'd0, log_count};
      end
      LOG_DATA_ADDRESS: begin
        access_valid = !held_write || log_marked;
      end
      LOG_DROPPED_ADDRESS: begin
        read_value = log_dropped;
      end
      default: begin
        access_valid = 1'b0;
        for (int index = 0; index < COUNTERS; index++) begin
          if (address == COUNTER_ADDRESS + 16'(4 * index)) begin
            access_valid = 1'b1;
            read_value = counter[index];
          end
        end
      end
    endcase
  end

  // Withdraw the log pop at once on a handshake reset
  assign log_pop = popping && !handshake_reset;
  assign pop_finish = log_pop && log_pop_done;
  assign answer = (start && !pop_access) || pop_finish;

  // Track the request and answer it
  always_ff @(posedge control_clock) begin
    if (handshake_reset) begin
      request_last <= 1'b0;
      popping <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      if (start) begin
        request_last <= request_delayed;
      end
      if (start && pop_access) begin
        popping <= 1'b1;
      end else if (pop_finish) begin
        popping <= 1'b0;
      end
      if (answer) begin
        ack_toggle <= !ack_toggle;
      end
    end
  end

  // Hold the answer for the mgmt side
  always_ff @(posedge control_clock) begin
    if (pop_finish) begin
      held_rdata <= log_data;
      held_err <= 1'b0;
    end else if (answer) begin
      held_rdata <= (access_valid && !held_write) ? read_value : 32'd0;
      held_err <= !access_valid;
    end
  end

  // Update CONTROL
  always_ff @(posedge control_clock) begin
    if (reset) begin
      log_enable <= 1'b1;
    end else if (write_start && address == CONTROL_ADDRESS) begin
      log_enable <= held_wdata[0];
    end
  end

  assign log_clear_dropped = write_start && address == LOG_DROPPED_ADDRESS;
  assign log_remove = write_start && address == LOG_DATA_ADDRESS;

  // Collect counter events
  assign increment[0] = {1'b0, read_corrected};
  assign increment[1] = {1'b0, read_uncorrectable};
  assign increment[2] = {1'b0, read_poisoned};
  assign increment[3] = {1'b0, write_corrected};
  assign increment[4] = {1'b0, write_poisoned};
  assign increment[5] = protocol_errors;

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      clear[index] = write_start && address == COUNTER_ADDRESS + 16'(4 * index);
      sum[index] = {1'b0, counter[index]} + 33'(increment[index]);
    end
  end

  // Count, saturate at all ones, let a clear win
  always_ff @(posedge control_clock) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (reset || clear[index]) begin
        counter[index] <= 32'd0;
      end else if (sum[index][32]) begin
        counter[index] <= 32'hFFFF_FFFF;
      end else begin
        counter[index] <= sum[index][31:0];
      end
    end
  end

endmodule
