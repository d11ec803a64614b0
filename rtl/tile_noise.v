// Noise generator and threshold registers of a spin tile.
module tile_noise #(
  parameter SPINS_PER_TILE = 64
) (
  input  wire                         clock,
  input  wire                         reset_n,
  input  wire                         scan_en,

  input  wire                         fill_start,          // E2, first step at E3
  input  wire [15:0]                  temperature_value,

  input  wire [1:0]                   seed_write,          // E0, state bits 31:0 and 63:32
  input  wire [31:0]                  write_data,

  output reg  [63:0]                  noise_state,
  output wire [16*SPINS_PER_TILE-1:0] thresholds,          // floor((t - 1) / 2), signed
  output wire [SPINS_PER_TILE-1:0]    tie_bits             // r[0]
);

  localparam GROUPS = SPINS_PER_TILE / 8;

  // FILL SEQUENCE
  // Step j of the generator is taken at E3+j, its products are reduced to
  // carry-save form at E4+j and the thresholds of spins 8j to 8j+7 are loaded
  // at E5+j. The first threshold changes after the accept stage at E4, and the
  // last is loaded at E12, before the next accept stage at E13 or later.
  reg        multiply_active;
  reg [2:0]  multiply_group;
  reg        load_active;
  reg [2:0]  load_group;
  reg [15:0] fill_temperature;

  wire fill_step = fill_start | (multiply_active & (multiply_group != 3'd7));

  always @(posedge clock) begin
    if (!reset_n) begin
      multiply_active  <= 1'b0;
      multiply_group   <= 3'd0;
      load_active      <= 1'b0;
      load_group       <= 3'd0;
      fill_temperature <= 16'd0;
    end else begin
      multiply_active <= fill_step;
      load_active     <= multiply_active;
      load_group      <= multiply_group;
      if (fill_start) begin
        multiply_group   <= 3'd0;
        fill_temperature <= temperature_value;
      end else if (multiply_active) begin
        multiply_group <= multiply_group + 3'd1;
      end
    end
  end

  // XORSHIFT64
  wire [63:0] shift_first  = noise_state ^ (noise_state << 13);
  wire [63:0] shift_second = shift_first ^ (shift_first >> 7);
  wire [63:0] shift_third  = shift_second ^ (shift_second << 17);
  wire [63:0] stepped      = fill_step ? shift_third : noise_state;

  // A seed write replaces its half of the state, and the fill goes on from it.
  always @(posedge clock) begin
    if (!reset_n) begin
      noise_state <= 64'd0;
    end else begin
      noise_state[31:0]  <= seed_write[0] ? write_data : stepped[31:0];
      noise_state[63:32] <= seed_write[1] ? write_data : stepped[63:32];
    end
  end

  // SHARED MULTIPLIERS
  // The threshold register holds floor((t - 1) / 2) with t = (T * r) >> 8,
  // which is (T * r - 256) >> 9, so the comparator needs one adder for either
  // spin sign. The eight partial products and the constant -256 are reduced
  // to two rows in the first stage and added in the second, because a whole
  // 16x8 multiply does not fit one cycle at the slow corner.
  wire [15:0] scaled [0:7];
  wire [7:0]  scaled_tie;

  genvar m;
  generate
    for (m = 0; m < 8; m = m + 1) begin : gen_multiplier
      wire [7:0]  noise_byte = noise_state[8 * m +: 8];
      wire [24:0] partial [0:7];
      genvar b;
      for (b = 0; b < 8; b = b + 1) begin : gen_partial
        assign partial[b] = {9'd0, fill_temperature & {16{noise_byte[b]}}} << b;
      end

      // CARRY-SAVE TREE
      wire [24:0] offset = 25'h1ffff00;
      wire [24:0] sum_a   = partial[0] ^ partial[1] ^ partial[2];
      wire [24:0] carry_a = ((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])) << 1;
      wire [24:0] sum_b   = partial[3] ^ partial[4] ^ partial[5];
      wire [24:0] carry_b = ((partial[3] & partial[4]) | (partial[3] & partial[5]) | (partial[4] & partial[5])) << 1;
      wire [24:0] sum_c   = partial[6] ^ partial[7] ^ offset;
      wire [24:0] carry_c = ((partial[6] & partial[7]) | (partial[6] & offset) | (partial[7] & offset)) << 1;
      wire [24:0] sum_d   = sum_a ^ carry_a ^ sum_b;
      wire [24:0] carry_d = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
      wire [24:0] sum_e   = carry_b ^ sum_c ^ carry_c;
      wire [24:0] carry_e = ((carry_b & sum_c) | (carry_b & carry_c) | (sum_c & carry_c)) << 1;
      wire [24:0] sum_f   = sum_d ^ carry_d ^ sum_e;
      wire [24:0] carry_f = ((sum_d & carry_d) | (sum_d & sum_e) | (carry_d & sum_e)) << 1;
      wire [24:0] sum_g   = sum_f ^ carry_f ^ carry_e;
      wire [24:0] carry_g = ((sum_f & carry_f) | (sum_f & carry_e) | (carry_f & carry_e)) << 1;

      reg [24:0] sum_row;
      reg [24:0] carry_row;
      reg        tie_row;

      always @(posedge clock) begin
        if (!reset_n) begin
          sum_row   <= 25'd0;
          carry_row <= 25'd0;
          tie_row   <= 1'b0;
        end else begin
          sum_row   <= sum_g;
          carry_row <= carry_g;
          tie_row   <= noise_byte[0];
        end
      end

      // FINAL ADDER
      wire [24:0] offset_product = sum_row + carry_row;
      assign scaled[m] = offset_product[24:9];
      assign scaled_tie[m] = tie_row;
    end
  endgenerate

  // THRESHOLD REGISTERS
  genvar g;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : gen_group
      wire        group_clock;
      reg [127:0] group_threshold;
      reg [7:0]   group_tie;

      clock_gate u_threshold_gate (
        .clock       (clock),
        .enable      ((load_active & (load_group == g)) | ~reset_n),
        .scan_enable (scan_en),
        .gated_clock (group_clock)
      );

      always @(posedge group_clock) begin
        if (!reset_n) begin
          group_threshold <= 128'd0;
          group_tie       <= 8'd0;
        end else begin
          group_threshold <= {scaled[7], scaled[6], scaled[5], scaled[4], scaled[3], scaled[2], scaled[1], scaled[0]};
          group_tie       <= scaled_tie;
        end
      end

      assign thresholds[128 * g +: 128] = group_threshold;
      assign tie_bits[8 * g +: 8] = group_tie;
    end
  endgenerate

endmodule
