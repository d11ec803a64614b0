// Update bus input registers and the update pipeline flags of a spin tile.
module tile_control (
  input  wire       clock,
  input  wire       reset_n,

  input  wire [1:0]  tile_id,
  input  wire        upd_valid,
  input  wire        upd_trial,
  input  wire        upd_sweep,
  input  wire        upd_remote,
  input  wire [7:0]  upd_row,
  input  wire        upd_value,
  input  wire [15:0] temperature,
  input  wire        capture,

  output reg  [1:0]  tile_number,
  output reg  [15:0] temperature_value,
  output reg         capture_value,

  output wire        update_read,        // E0, row read at E1
  output wire        update_remote,
  output wire [7:0]  update_row,

  output wire        owner_write,        // E0, spin written at E1
  output wire [5:0]  owner_spin,
  output wire        owner_value,

  output reg         add_valid,          // E2, fields loaded at E3
  output reg         add_single,
  output reg         add_value,

  output reg         trial_accept,       // E3, accept stage at E4
  output wire        fill_start          // E2, first noise step at E3
);

  // INPUT REGISTERS (E0)
  reg        upd_valid_reg;
  reg        upd_trial_reg;
  reg        upd_sweep_reg;
  reg        upd_remote_reg;
  reg [7:0]  upd_row_reg;
  reg        upd_value_reg;

  always @(posedge clock) begin
    if (!reset_n) begin
      tile_number       <= 2'd0;
      upd_valid_reg     <= 1'b0;
      upd_trial_reg     <= 1'b0;
      upd_sweep_reg     <= 1'b0;
      upd_remote_reg    <= 1'b0;
      upd_row_reg       <= 8'd0;
      upd_value_reg     <= 1'b0;
      temperature_value <= 16'd0;
      capture_value     <= 1'b0;
    end else begin
      tile_number       <= tile_id;
      upd_valid_reg     <= upd_valid;
      upd_trial_reg     <= upd_trial;
      upd_sweep_reg     <= upd_sweep;
      upd_remote_reg    <= upd_remote;
      upd_row_reg       <= upd_row;
      upd_value_reg     <= upd_value;
      temperature_value <= temperature;
      capture_value     <= capture;
    end
  end

  // ROW READ AND OWNER WRITE
  assign update_read   = upd_valid_reg;
  assign update_remote = upd_remote_reg;
  assign update_row    = upd_row_reg;

  assign owner_write = upd_valid_reg & ~upd_sweep_reg & ~upd_remote_reg & (upd_row_reg[7:6] == tile_number);
  assign owner_spin  = upd_row_reg[5:0];
  assign owner_value = upd_value_reg;

  // The first local row of the sweep starts the first threshold fill.
  wire sweep_first = upd_valid_reg & upd_sweep_reg & ~upd_remote_reg & (upd_row_reg == 8'd0);

  // PIPELINE FLAGS (E1 TO E3)
  reg valid_1;
  reg trial_1;
  reg sweep_1;
  reg value_1;
  reg first_1;
  reg trial_2;
  reg first_2;

  always @(posedge clock) begin
    if (!reset_n) begin
      valid_1      <= 1'b0;
      trial_1      <= 1'b0;
      sweep_1      <= 1'b0;
      value_1      <= 1'b0;
      first_1      <= 1'b0;
      add_valid    <= 1'b0;
      add_single   <= 1'b0;
      add_value    <= 1'b0;
      trial_2      <= 1'b0;
      first_2      <= 1'b0;
      trial_accept <= 1'b0;
    end else begin
      valid_1      <= upd_valid_reg;
      trial_1      <= upd_trial_reg;
      sweep_1      <= upd_sweep_reg;
      value_1      <= upd_value_reg;
      first_1      <= sweep_first;
      add_valid    <= valid_1;
      add_single   <= sweep_1;
      add_value    <= value_1;
      trial_2      <= trial_1;
      first_2      <= first_1;
      trial_accept <= trial_2;
    end
  end

  assign fill_start = trial_2 | first_2;

endmodule
