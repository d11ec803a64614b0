// Spin bits, best spins and local fields of a spin tile, with one field adder per spin.
module tile_field_array #(
  parameter SPINS_PER_TILE = 64
) (
  input  wire                         clock,
  input  wire                         reset_n,
  input  wire                         scan_en,

  input  wire [4*SPINS_PER_TILE-1:0]  row_data,       // E2
  input  wire                         add_valid,
  input  wire                         add_single,     // sweep row, J*s in place of 2*J*s
  input  wire                         add_value,

  input  wire                         owner_write,    // E0
  input  wire [5:0]                   owner_spin,
  input  wire                         owner_value,

  input  wire [SPINS_PER_TILE-1:0]    field_write,    // E0, host writes
  input  wire [1:0]                   spin_write,
  input  wire [31:0]                  write_data,

  input  wire                         capture_value,

  output reg  [SPINS_PER_TILE-1:0]    spins,
  output reg  [SPINS_PER_TILE-1:0]    best_spins,
  output wire [20*SPINS_PER_TILE-1:0] fields
);

  // SPIN BITS (E1)
  // A host write and a flip never meet, because the top refuses spin writes
  // while running. Should they meet, the host write wins.
  integer i;

  always @(posedge clock) begin
    if (!reset_n) begin
      spins <= {SPINS_PER_TILE{1'b0}};
    end else begin
      for (i = 0; i < SPINS_PER_TILE; i = i + 1) begin
        if (spin_write[i / 32]) begin
          spins[i] <= write_data[i % 32];
        end else if (owner_write && (owner_spin == i[5:0])) begin
          spins[i] <= owner_value;
        end
      end
    end
  end

  // BEST SPINS (E1 AFTER CAPTURE)
  wire best_clock;

  clock_gate u_best_gate (
    .clock       (clock),
    .enable      (capture_value | ~reset_n),
    .scan_enable (scan_en),
    .gated_clock (best_clock)
  );

  always @(posedge best_clock) begin
    if (!reset_n) begin
      best_spins <= {SPINS_PER_TILE{1'b0}};
    end else begin
      best_spins <= spins;
    end
  end

  // FIELDS (E3)
  // For s = -1 the addend is negated as its complement plus a carry in.
  // Each field has its own clock gate, opened by an update row or by a host
  // write to that field. A host write wins over an update row.
  genvar n;
  generate
    for (n = 0; n < SPINS_PER_TILE; n = n + 1) begin : gen_field
      wire              field_clock;
      reg  signed [19:0] field;
      wire signed [3:0]  coupling = row_data[4 * n +: 4];
      wire signed [5:0]  magnitude = add_single ? {{2{coupling[3]}}, coupling} : {coupling[3], coupling, 1'b0};
      wire signed [5:0]  flipped = magnitude ^ {6{~add_value}};
      wire signed [19:0] sum = field + {{14{flipped[5]}}, flipped} + {19'd0, ~add_value};

      clock_gate u_field_gate (
        .clock       (clock),
        .enable      (add_valid | field_write[n] | ~reset_n),
        .scan_enable (scan_en),
        .gated_clock (field_clock)
      );

      always @(posedge field_clock) begin
        if (!reset_n) begin
          field <= 20'd0;
        end else if (field_write[n]) begin
          field <= write_data[19:0];
        end else begin
          field <= sum;
        end
      end

      assign fields[20 * n +: 20] = field;
    end
  endgenerate

endmodule
