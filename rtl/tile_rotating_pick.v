// One-hot pick of the first request at or after a rotating offset.
module tile_rotating_pick #(
  parameter WIDTH = 16,
  parameter OFFSET_BITS = 4
) (
  input  wire [WIDTH-1:0]       request,
  input  wire [OFFSET_BITS-1:0] offset,
  output wire [WIDTH-1:0]       grant
);

  // REQUESTS AT OR AFTER THE OFFSET
  wire [WIDTH-1:0] upper_mask;

  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : gen_mask
      assign upper_mask[i] = (i >= offset);
    end
  endgenerate

  wire [WIDTH-1:0] upper_request = request & upper_mask;
  wire [WIDTH-1:0] chosen = (|upper_request) ? upper_request : request;

  // LOWEST CHOSEN REQUEST
  wire [WIDTH-1:0] seen;

  assign seen[0] = 1'b0;

  generate
    for (i = 1; i < WIDTH; i = i + 1) begin : gen_seen
      assign seen[i] = |chosen[i-1:0];
    end
  endgenerate

  assign grant = chosen & ~seen;

endmodule
