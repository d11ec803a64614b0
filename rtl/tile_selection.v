// Two-level random pick of one accepted spin and the candidate output registers.
module tile_selection #(
  parameter SPINS_PER_TILE = 64
) (
  input  wire                         clock,
  input  wire                         reset_n,

  input  wire                         trial_accept,   // E3, pick generator advances at E4
  input  wire [SPINS_PER_TILE-1:0]    accept,         // E4
  input  wire [20*SPINS_PER_TILE-1:0] fields,
  input  wire [SPINS_PER_TILE-1:0]    spins,

  input  wire                         seed_write,     // E0
  input  wire [31:0]                  write_data,

  output reg  [31:0]                  pick_state,
  output reg                          cand_valid,     // E6
  output reg  [5:0]                   cand_spin,
  output reg                          cand_value,
  output reg  [19:0]                  cand_delta      // E7, half the energy change
);

  localparam GROUPS = SPINS_PER_TILE / 16;

  // PICK GENERATOR (E4)
  wire [31:0] shift_first  = pick_state ^ (pick_state << 13);
  wire [31:0] shift_second = shift_first ^ (shift_first >> 17);
  wire [31:0] shift_third  = shift_second ^ (shift_second << 5);

  always @(posedge clock) begin
    if (!reset_n) begin
      pick_state <= 32'd0;
    end else if (seed_write) begin
      pick_state <= write_data;
    end else if (trial_accept) begin
      pick_state <= shift_third;
    end
  end

  // GROUP WINNERS (E5)
  // The winner's field is read from the field registers after E4.
  reg [GROUPS-1:0]    winner_valid;
  reg [4*GROUPS-1:0]  winner_index;
  reg [20*GROUPS-1:0] winner_field;
  reg [GROUPS-1:0]    winner_value;

  genvar g;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : gen_group
      wire [15:0] grant;
      reg  [3:0]  index;
      wire [19:0] field;
      integer     j;
      genvar      b;
      genvar      s;

      tile_rotating_pick #(
        .WIDTH       (16),
        .OFFSET_BITS (4)
      ) u_group_pick (
        .request (accept[16 * g +: 16]),
        .offset  (pick_state[4 * g +: 4]),
        .grant   (grant)
      );

      always @(*) begin
        index = 4'd0;
        for (j = 0; j < 16; j = j + 1) begin
          index = index | (grant[j] ? j[3:0] : 4'd0);
        end
      end

      for (b = 0; b < 20; b = b + 1) begin : gen_field_bit
        wire [15:0] terms;
        for (s = 0; s < 16; s = s + 1) begin : gen_term
          assign terms[s] = grant[s] & fields[20 * (16 * g + s) + b];
        end
        assign field[b] = |terms;
      end

      always @(posedge clock) begin
        if (!reset_n) begin
          winner_valid[g]              <= 1'b0;
          winner_index[4 * g +: 4]     <= 4'd0;
          winner_field[20 * g +: 20]   <= 20'd0;
          winner_value[g]              <= 1'b0;
        end else begin
          winner_valid[g]              <= |grant;
          winner_index[4 * g +: 4]     <= index;
          winner_field[20 * g +: 20]   <= field;
          winner_value[g]              <= |(grant & spins[16 * g +: 16]);
        end
      end
    end
  endgenerate

  // TILE PICK (E6)
  wire [GROUPS-1:0] group_grant;

  tile_rotating_pick #(
    .WIDTH       (GROUPS),
    .OFFSET_BITS (2)
  ) u_tile_pick (
    .request (winner_valid),
    .offset  (pick_state[17:16]),
    .grant   (group_grant)
  );

  reg [5:0]  pick_spin;
  reg [19:0] pick_field;
  reg        pick_value;
  integer    k;

  always @(*) begin
    pick_spin  = 6'd0;
    pick_field = 20'd0;
    pick_value = 1'b0;
    for (k = 0; k < GROUPS; k = k + 1) begin
      pick_spin  = pick_spin | (group_grant[k] ? {k[1:0], winner_index[4 * k +: 4]} : 6'd0);
      pick_field = pick_field | ({20{group_grant[k]}} & winner_field[20 * k +: 20]);
      pick_value = pick_value | (group_grant[k] & winner_value[k]);
    end
  end

  reg [19:0] cand_field;   // zero without a candidate

  always @(posedge clock) begin
    if (!reset_n) begin
      cand_valid <= 1'b0;
      cand_spin  <= 6'd0;
      cand_value <= 1'b0;
      cand_field <= 20'd0;
    end else begin
      cand_valid <= |winner_valid;
      cand_spin  <= pick_spin;
      cand_value <= pick_value;
      cand_field <= pick_field;
    end
  end

  // ENERGY CHANGE (E7)
  // The tile sends s*h, since 2*s*h is always even and its low bit would be a
  // constant output. The top doubles it.
  always @(posedge clock) begin
    if (!reset_n) begin
      cand_delta <= 20'd0;
    end else if (cand_value) begin
      cand_delta <= cand_field;
    end else begin
      cand_delta <= 20'd0 - cand_field;
    end
  end

endmodule
