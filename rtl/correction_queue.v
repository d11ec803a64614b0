// Eight-entry queue of boundary corrections.
module correction_queue (
  input  wire       clock,
  input  wire       reset_n,
  input  wire       scan_enable,
  input  wire       push,
  input  wire [7:0] push_slot,
  input  wire       push_value,
  input  wire       pop,
  output wire       head_valid,
  output wire [7:0] head_slot,
  output wire       head_value
);

  reg [8:0] entry [0:7];
  reg [2:0] write_pointer;
  reg [2:0] read_pointer;
  reg [3:0] count;

  // Room is reserved before a beat is read, so a push never finds the queue full.
  always @(posedge clock) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  wire entry_clock;

  clock_gate u_entry_gate (
    .clock       (clock),
    .enable      (push | ~reset_n),
    .scan_enable (scan_enable),
    .gated_clock (entry_clock)
  );

  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_entry
      always @(posedge entry_clock) begin
        if (!reset_n) begin
          entry[index] <= 9'd0;
        end else if (write_pointer == index) begin
          entry[index] <= {push_value, push_slot};
        end
      end
    end
  endgenerate

  assign head_valid = count != 4'd0;
  assign head_slot  = entry[read_pointer][7:0];
  assign head_value = entry[read_pointer][8];

endmodule
