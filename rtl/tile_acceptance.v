// Accept flags of a spin tile: 2*s*h against the spin's threshold, with the tie rule.
module tile_acceptance #(
  parameter SPINS_PER_TILE = 64
) (
  input  wire                         clock,
  input  wire                         reset_n,

  input  wire                         trial_accept,   // E3
  input  wire [20*SPINS_PER_TILE-1:0] fields,
  input  wire [SPINS_PER_TILE-1:0]    spins,
  input  wire [16*SPINS_PER_TILE-1:0] thresholds,
  input  wire [SPINS_PER_TILE-1:0]    tie_bits,

  output reg  [SPINS_PER_TILE-1:0]    accept          // E4
);

  // COMPARATORS
  // With c = floor((t - 1) / 2), 2*s*h < t holds exactly when c - s*h >= 0.
  // For s = +1 that is c + ~h + 1, for s = -1 it is c + h: one adder either way.
  wire [SPINS_PER_TILE-1:0] accept_next;

  genvar n;
  generate
    for (n = 0; n < SPINS_PER_TILE; n = n + 1) begin : gen_compare
      wire [19:0] field = fields[20 * n +: 20];
      wire [15:0] threshold = thresholds[16 * n +: 16];
      wire        spin = spins[n];
      wire [19:0] operand = field ^ {20{spin}};
      wire [20:0] difference = {{5{threshold[15]}}, threshold} + {operand[19], operand} + {20'd0, spin};
      wire        below = ~difference[20];
      wire        tie = (field == 20'd0) & tie_bits[n];
      assign accept_next[n] = trial_accept & (below | tie);
    end
  endgenerate

  always @(posedge clock) begin
    if (!reset_n) begin
      accept <= {SPINS_PER_TILE{1'b0}};
    end else begin
      accept <= accept_next;
    end
  end

endmodule
