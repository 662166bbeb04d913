// Event log

module ect_event_log (
  input  logic        clock,
  input  logic        reset,
  input  logic        write,
  input  logic [31:0] entry,
  input  logic        pop,
  output logic        pop_done,
  output logic [31:0] pop_data,
  input  logic        remove,
  output logic        marked,
  output logic [8:0]  count,
  output logic [31:0] dropped,
  input  logic        clear_dropped
);

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        full;
  logic        empty;
  logic        accept;
  logic        drop;
  logic        read_start;
  logic        reading;
  logic        commit;
  logic [31:0] read_data;

  // Give a write the port
  assign full = count[8];
  assign empty = count == 9'd0;
  assign accept = write && !full;
  assign drop = write && full;
  assign read_start = pop && !reading && !accept && !empty;

  // A read leaves the entry in place and marks it as read. Only a removal of a
  // marked entry moves the read pointer, so a read or removal abandoned by a
  // reset of the handshake loses no entry and a repeated removal removes none.
  assign commit = remove && marked;

  // Answer the pop
  assign pop_done = pop && (reading || empty);
  assign pop_data = reading ? read_data : 32'd0;

  ect_log_ram u_ram (
    .clock      (clock),
    .enable     (!reset && (accept || read_start)),
    .write      (accept),
    .address    (accept ? write_pointer : read_pointer),
    .write_data (entry),
    .read_data  (read_data)
  );

  // Move the pointers and count
  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      count <= 9'd0;
      reading <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (commit) begin
        read_pointer <= read_pointer + 8'd1;
      end
      count <= count + {8'd0, accept} - {8'd0, commit};
      reading <= read_start;
    end
  end

  // Mark the oldest entry once a read has returned it
  always_ff @(posedge clock) begin
    if (reset || commit) begin
      marked <= 1'b0;
    end else if (pop && reading) begin
      marked <= 1'b1;
    end
  end

  // Count dropped events, let a clear win
  always_ff @(posedge clock) begin
    if (reset || clear_dropped) begin
      dropped <= 32'd0;
    end else if (drop && dropped != 32'hFFFF_FFFF) begin
      dropped <= dropped + 32'd1;
    end
  end

endmodule
