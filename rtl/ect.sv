// Link ECC translator

module ect #(
  parameter int DECODERS = ect_pkg::DECODERS
) (
  // Memory controller
  input  logic         mc_rd_notice,
  input  logic         mc_rd_valid,
  input  logic [575:0] mc_rd_data,
  input  logic [7:0]   mc_rd_tag,
  output logic         mc_rd_credit,
  output logic         mc_wr_valid,
  output logic [575:0] mc_wr_data,
  output logic [7:0]   mc_wr_tag,
  input  logic         mc_wr_credit,

  // Die-to-die adapter
  output logic         d2d_rd_valid,
  output logic [511:0] d2d_rd_data,
  output logic [63:0]  d2d_rd_check,
  output logic [15:0]  d2d_rd_crc,
  output logic         d2d_rd_poison,
  output logic [7:0]   d2d_rd_tag,
  input  logic         d2d_rd_credit,
  input  logic         d2d_wr_valid,
  input  logic [511:0] d2d_wr_data,
  input  logic [63:0]  d2d_wr_check,
  input  logic [15:0]  d2d_wr_crc,
  input  logic         d2d_wr_poison,
  input  logic [7:0]   d2d_wr_tag,
  output logic         d2d_wr_credit,

  // Register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,

  // Clocks, resets and test
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         mgmt_clk,
  input  logic         mgmt_rst_n,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Clocks and resets
  logic root_clock;
  logic mgmt_clock;
  logic read_clock;
  logic buffer_clock;
  logic write_clock;
  logic control_clock;
  logic reset;
  logic mgmt_reset;

  // Gate enables
  logic read_gate_enable;
  logic buffer_gate_enable;
  logic write_gate_enable;
  logic control_gate_enable;
  logic control_due;

  // Read path
  logic ingress_capture;
  logic second_codeword;
  logic [575:0] read_line;
  logic [511:0] raw_data;
  logic [DECODERS-1:0][287:0] codeword;
  logic [DECODERS-1:0][31:0] syndrome;
  logic [DECODERS-1:0][15:0] record;
  logic [63:0] raw_check;
  logic [15:0] raw_crc;
  logic buffer_write;
  logic [6:0] buffer_write_address;
  logic buffer_read;
  logic [6:0] buffer_read_address;
  logic [511:0] buffer_data;
  logic [63:0] buffer_check;
  logic [3:0] located_status;
  logic [7:0] located_tag;
  logic located_protocol_error;
  logic table_write;
  logic [6:0] table_write_address;
  logic head_load;
  logic head_from_locate;
  logic head_from_result;
  logic [6:0] head_read_address;
  logic [55:0] result;
  logic [55:0] head;

  // Write path
  logic write_line_corrected;
  logic write_line_poisoned;

  // Counters and log
  logic read_corrected;
  logic read_uncorrectable;
  logic read_poisoned;
  logic write_corrected;
  logic write_poisoned;
  logic [1:0] protocol_errors;
  logic log_due;
  logic log_enable;
  logic log_pop;
  logic log_pop_done;
  logic log_remove;
  logic log_marked;
  logic [31:0] log_data;
  logic [8:0] log_count;
  logic [31:0] log_dropped;
  logic log_clear_dropped;
  logic [31:0] log_entry;
  logic [7:0] log_value;

  // Register handshake
  logic req_toggle;
  logic [15:0] held_addr;
  logic held_write;
  logic [31:0] held_wdata;
  logic ack_toggle;
  logic [31:0] held_rdata;
  logic held_err;

  assign scan_out = 16'd0;

  // Root clocks
  ect_clock_mux u_core_clock_mux (
    .clock(core_clk),
    .scan_clock(scan_clk),
    .scan_mode(scan_mode),
    .clock_out(root_clock)
  );

  ect_clock_mux u_mgmt_clock_mux (
    .clock(mgmt_clk),
    .scan_clock(scan_clk),
    .scan_mode(scan_mode),
    .clock_out(mgmt_clock)
  );

  // Reset synchronizers
  ect_reset_sync u_core_reset_sync (
    .clock(root_clock),
    .reset_n(core_rst_n),
    .scan_mode(scan_mode),
    .reset(reset)
  );

  ect_reset_sync u_mgmt_reset_sync (
    .clock(mgmt_clock),
    .reset_n(mgmt_rst_n),
    .scan_mode(scan_mode),
    .reset(mgmt_reset)
  );

  // Regional gates
  ect_clock_gate u_gate_read (
    .clock(root_clock),
    .enable(read_gate_enable),
    .scan_enable(scan_en),
    .gated_clock(read_clock)
  );

  ect_clock_gate u_gate_buffer (
    .clock(root_clock),
    .enable(buffer_gate_enable),
    .scan_enable(scan_en),
    .gated_clock(buffer_clock)
  );

  ect_clock_gate u_gate_write (
    .clock(root_clock),
    .enable(write_gate_enable),
    .scan_enable(scan_en),
    .gated_clock(write_clock)
  );

  ect_clock_gate u_gate_control (
    .clock(root_clock),
    .enable(control_gate_enable),
    .scan_enable(scan_en),
    .gated_clock(control_clock)
  );

  // Flow control
  ect_flow_control #(
    .DECODERS(DECODERS)
  ) u_flow (
    .clock(root_clock),
    .reset(reset),
    .mc_rd_notice(mc_rd_notice),
    .mc_rd_valid(mc_rd_valid),
    .mc_rd_tag(mc_rd_tag),
    .mc_rd_credit(mc_rd_credit),
    .mc_wr_valid(mc_wr_valid),
    .mc_wr_credit(mc_wr_credit),
    .d2d_rd_valid(d2d_rd_valid),
    .d2d_rd_credit(d2d_rd_credit),
    .d2d_wr_valid(d2d_wr_valid),
    .d2d_wr_credit(d2d_wr_credit),
    .control_due(control_due),
    .read_gate_enable(read_gate_enable),
    .buffer_gate_enable(buffer_gate_enable),
    .write_gate_enable(write_gate_enable),
    .control_gate_enable(control_gate_enable),
    .ingress_capture(ingress_capture),
    .second_codeword(second_codeword),
    .buffer_write(buffer_write),
    .buffer_write_address(buffer_write_address),
    .buffer_read(buffer_read),
    .buffer_read_address(buffer_read_address),
    .located_status(located_status),
    .located_tag(located_tag),
    .located_protocol_error(located_protocol_error),
    .table_write(table_write),
    .table_write_address(table_write_address),
    .head_load(head_load),
    .head_from_locate(head_from_locate),
    .head_from_result(head_from_result),
    .head_read_address(head_read_address),
    .write_line_corrected(write_line_corrected),
    .write_line_poisoned(write_line_poisoned),
    .read_corrected(read_corrected),
    .read_uncorrectable(read_uncorrectable),
    .read_poisoned(read_poisoned),
    .log_due(log_due),
    .write_corrected(write_corrected),
    .write_poisoned(write_poisoned),
    .protocol_errors(protocol_errors)
  );

  // Read capture
  ect_rd_ingress u_ingress (
    .clock(read_clock),
    .capture(ingress_capture),
    .line_in(mc_rd_data),
    .line(read_line)
  );

  // Decoders, one per codeword or one serving both in turn
  if (DECODERS == 1) begin : shared_decoder
    assign codeword[0] = second_codeword ? read_line[575:288] : read_line[287:0];
  end else begin : decoder_per_codeword
    assign codeword[0] = read_line[287:0];
    assign codeword[1] = read_line[575:288];
  end

  ect_syndrome u_syndrome [DECODERS-1:0] (
    .clock(read_clock),
    .codeword(codeword),
    .syndrome(syndrome)
  );

  ect_locate u_locate [DECODERS-1:0] (
    .syndrome(syndrome),
    .record(record)
  );

  // Host code of the raw data
  assign raw_data = {read_line[543:288], read_line[255:0]};

  ect_host_encode u_host_encode (
    .clock(read_clock),
    .data(raw_data),
    .check(raw_check),
    .crc(raw_crc)
  );

  // Line buffer and result table
  ect_line_buffer u_buffer (
    .clock(buffer_clock),
    .write(buffer_write),
    .write_address(buffer_write_address),
    .write_data(raw_data),
    .write_check(raw_check),
    .read(buffer_read),
    .read_address(buffer_read_address),
    .read_data(buffer_data),
    .read_check(buffer_check)
  );

  ect_line_table #(
    .DECODERS(DECODERS)
  ) u_table (
    .clock(buffer_clock),
    .scan_enable(scan_en),
    .record0(record[0]),
    .record1(record[DECODERS-1]),
    .crc(raw_crc),
    .located_tag(located_tag),
    .located_protocol_error(located_protocol_error),
    .located_status(located_status),
    .table_write(table_write),
    .table_write_address(table_write_address),
    .head_load(head_load),
    .head_from_locate(head_from_locate),
    .head_from_result(head_from_result),
    .head_read_address(head_read_address),
    .result(result),
    .head(head)
  );

  // Correction merge and read output
  ect_recoder u_recoder (
    .clock(read_clock),
    .head(head),
    .read_data(buffer_data),
    .read_check(buffer_check),
    .d2d_rd_data(d2d_rd_data),
    .d2d_rd_check(d2d_rd_check),
    .d2d_rd_crc(d2d_rd_crc),
    .d2d_rd_poison(d2d_rd_poison),
    .d2d_rd_tag(d2d_rd_tag)
  );

  // Write path
  ect_wr_path u_wr_path (
    .clock(write_clock),
    .d2d_wr_data(d2d_wr_data),
    .d2d_wr_check(d2d_wr_check),
    .d2d_wr_crc(d2d_wr_crc),
    .d2d_wr_poison(d2d_wr_poison),
    .d2d_wr_tag(d2d_wr_tag),
    .mc_wr_data(mc_wr_data),
    .mc_wr_tag(mc_wr_tag),
    .line_corrected(write_line_corrected),
    .line_poisoned(write_line_poisoned)
  );

  // Form the log entry from the result register
  assign log_value = (result[15:14] == ect_pkg::STATUS_CORRECTED) ? result[7:0] : ((result[31:30] == ect_pkg::STATUS_CORRECTED) ? result[23:16] : 8'd0);
  assign log_entry = {log_value, result[29:24], result[13:8], result[31:30], result[15:14], result[55:48]};

  ect_event_log u_log (
    .clock(control_clock),
    .reset(reset),
    .write(log_due && log_enable),
    .entry(log_entry),
    .pop(log_pop),
    .pop_done(log_pop_done),
    .pop_data(log_data),
    .remove(log_remove),
    .marked(log_marked),
    .count(log_count),
    .dropped(log_dropped),
    .clear_dropped(log_clear_dropped)
  );

  // Registers and register port
  ect_regs #(
    .DECODERS(DECODERS)
  ) u_regs (
    .root_clock(root_clock),
    .control_clock(control_clock),
    .reset(reset),
    .mgmt_reset_n_raw(mgmt_rst_n),
    .req_toggle(req_toggle),
    .held_addr(held_addr),
    .held_write(held_write),
    .held_wdata(held_wdata),
    .ack_toggle(ack_toggle),
    .held_rdata(held_rdata),
    .held_err(held_err),
    .control_due(control_due),
    .read_corrected(read_corrected),
    .read_uncorrectable(read_uncorrectable),
    .read_poisoned(read_poisoned),
    .write_corrected(write_corrected),
    .write_poisoned(write_poisoned),
    .protocol_errors(protocol_errors),
    .log_enable(log_enable),
    .log_pop(log_pop),
    .log_pop_done(log_pop_done),
    .log_data(log_data),
    .log_remove(log_remove),
    .log_marked(log_marked),
    .log_count(log_count),
    .log_dropped(log_dropped),
    .log_clear_dropped(log_clear_dropped)
  );

  ect_reg_port u_reg_port (
    .mgmt_clock(mgmt_clock),
    .mgmt_reset(mgmt_reset),
    .core_reset_raw_n(core_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err),
    .req_toggle(req_toggle),
    .held_addr(held_addr),
    .held_write(held_write),
    .held_wdata(held_wdata),
    .ack_toggle(ack_toggle),
    .held_rdata(held_rdata),
    .held_err(held_err)
  );

endmodule
