// Local spin image, boundary state and the correction drain into the update bus.
module spin_state (
  input  wire        clock,
  input  wire        reset_n,
  input  wire        scan_enable,

  // HOST
  input  wire        boundary_write,
  input  wire        image_write,
  input  wire [2:0]  host_word,
  input  wire [31:0] host_write_data,
  input  wire        host_read,
  input  wire        host_read_image,
  output reg  [31:0] read_data,

  // FLIPS
  input  wire        flip_event,
  input  wire [7:0]  flip_row,

  // SWEEP
  input  wire        sweep_fetch,
  input  wire [3:0]  sweep_word_index,
  output reg  [31:0] sweep_word,

  // CORRECTION QUEUE
  input  wire        queue_valid,
  input  wire [7:0]  queue_slot,
  input  wire        queue_value,
  output wire        queue_pop,

  // UPDATE BUS
  input  wire        running,
  input  wire        corrections_active,
  input  wire        correction_take,
  output reg         correction_valid,
  output reg  [7:0]  correction_slot,
  output reg         correction_value
);

  wire [255:0] image_bits;
  wire [255:0] boundary_bits;
  reg        drain_valid;
  reg [7:0]  drain_slot;
  reg        drain_value;

  // CORRECTION DRAIN
  // The boundary bit is compared and set in one stage, so two corrections of
  // one slot in a row see each other.
  wire drain_bit = boundary_bits[drain_slot];
  wire drain_allowed = corrections_active | ~running;
  wire stage_free = ~correction_valid | correction_take;
  wire drain_consume = drain_valid & ~boundary_write & ((corrections_active & stage_free) | ~running);
  wire drain_forward = drain_consume & corrections_active & (drain_bit != drain_value);

  assign queue_pop = queue_valid & drain_allowed & (~drain_valid | drain_consume);

  always @(posedge clock) begin
    if (!reset_n) begin
      drain_valid <= 1'b0;
      drain_slot  <= 8'd0;
      drain_value <= 1'b0;
    end else begin
      if (queue_pop) begin
        drain_valid <= 1'b1;
        drain_slot  <= queue_slot;
        drain_value <= queue_value;
      end else if (drain_consume) begin
        drain_valid <= 1'b0;
      end
    end
  end

  always @(posedge clock) begin
    if (!reset_n) begin
      correction_valid <= 1'b0;
      correction_slot  <= 8'd0;
      correction_value <= 1'b0;
    end else begin
      if (~corrections_active) begin
        correction_valid <= 1'b0;
      end else if (drain_forward) begin
        correction_valid <= 1'b1;
        correction_slot  <= drain_slot;
        correction_value <= drain_value;
      end else if (correction_take) begin
        correction_valid <= 1'b0;
      end
    end
  end

  // STATE WORDS
  genvar word;
  generate
    for (word = 0; word < 8; word = word + 1) begin : g_word
      wire image_host = image_write & (host_word == word);
      wire image_flip = flip_event & (flip_row[7:5] == word);
      wire boundary_host = boundary_write & (host_word == word);
      wire boundary_set = drain_consume & (drain_slot[7:5] == word);
      wire image_clock;
      wire boundary_clock;
      reg  [31:0] image_word;
      reg  [31:0] boundary_word;

      clock_gate u_image_gate (
        .clock       (clock),
        .enable      (image_host | image_flip | ~reset_n),
        .scan_enable (scan_enable),
        .gated_clock (image_clock)
      );

      clock_gate u_boundary_gate (
        .clock       (clock),
        .enable      (boundary_host | boundary_set | ~reset_n),
        .scan_enable (scan_enable),
        .gated_clock (boundary_clock)
      );

      always @(posedge image_clock) begin
        if (!reset_n) begin
          image_word <= 32'd0;
        end else if (image_host) begin
          image_word <= host_write_data;
        end else begin
          image_word <= image_word ^ (32'd1 << flip_row[4:0]);
        end
      end

      always @(posedge boundary_clock) begin
        if (!reset_n) begin
          boundary_word <= 32'd0;
        end else if (boundary_host) begin
          boundary_word <= host_write_data;
        end else begin
          boundary_word <= (boundary_word & ~(32'd1 << drain_slot[4:0])) | ({31'd0, drain_value} << drain_slot[4:0]);
        end
      end

      assign image_bits[32 * word +: 32] = image_word;
      assign boundary_bits[32 * word +: 32] = boundary_word;
    end
  endgenerate

  // SWEEP WORD
  always @(posedge clock) begin
    if (!reset_n) begin
      sweep_word <= 32'd0;
    end else if (sweep_fetch) begin
      sweep_word <= sweep_word_index[3] ? boundary_bits[32 * sweep_word_index[2:0] +: 32] : image_bits[32 * sweep_word_index[2:0] +: 32];
    end
  end

  // HOST READ
  always @(posedge clock) begin
    if (!reset_n) begin
      read_data <= 32'd0;
    end else if (host_read) begin
      read_data <= host_read_image ? image_bits[32 * host_word +: 32] : boundary_bits[32 * host_word +: 32];
    end
  end

endmodule
