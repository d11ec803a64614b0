// Spin tile partition: 64 spins with their fields, couplings, acceptance and selection.
module spin_tile #(
  parameter SPINS_PER_TILE = 64
) (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire [1:0]  tile_id,

  // UPDATE BUS
  input  wire        upd_valid,
  input  wire        upd_trial,
  input  wire        upd_sweep,
  input  wire        upd_remote,
  input  wire [7:0]  upd_row,
  input  wire        upd_value,
  input  wire [15:0] temperature,
  input  wire        capture,

  // CANDIDATE
  output wire        cand_valid,
  output wire [5:0]  cand_spin,
  output wire        cand_value,
  output wire [19:0] cand_delta,

  // ACCESS BUS
  input  wire        cfg_valid,
  input  wire        cfg_write,
  input  wire [1:0]  cfg_tile,
  input  wire [12:0] cfg_addr,
  input  wire [31:0] cfg_wdata,
  output wire        rsp_valid,
  output wire [31:0] rsp_data,

  // SCAN
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  // Chains are stitched in the flow.
  assign scan_out = 4'd0;

  // CONTROL
  wire [1:0]  tile_number;
  wire [15:0] temperature_value;
  wire        capture_value;
  wire        update_read;
  wire        update_remote;
  wire [7:0]  update_row;
  wire        owner_write;
  wire [5:0]  owner_spin;
  wire        owner_value;
  wire        add_valid;
  wire        add_single;
  wire        add_value;
  wire        trial_accept;
  wire        fill_start;

  tile_control u_control (
    .clock             (core_clk),
    .reset_n           (core_rst_n),
    .tile_id           (tile_id),
    .upd_valid         (upd_valid),
    .upd_trial         (upd_trial),
    .upd_sweep         (upd_sweep),
    .upd_remote        (upd_remote),
    .upd_row           (upd_row),
    .upd_value         (upd_value),
    .temperature       (temperature),
    .capture           (capture),
    .tile_number       (tile_number),
    .temperature_value (temperature_value),
    .capture_value     (capture_value),
    .update_read       (update_read),
    .update_remote     (update_remote),
    .update_row        (update_row),
    .owner_write       (owner_write),
    .owner_spin        (owner_spin),
    .owner_value       (owner_value),
    .add_valid         (add_valid),
    .add_single        (add_single),
    .add_value         (add_value),
    .trial_accept      (trial_accept),
    .fill_start        (fill_start)
  );

  // HOST ACCESS
  wire                         access_read;
  wire                         access_remote;
  wire [7:0]                   access_row;
  wire [1:0]                   access_segment;
  wire                         writeback;
  wire                         writeback_remote;
  wire [7:0]                   writeback_row;
  wire [1:0]                   writeback_segment;
  wire                         writeback_upper;
  wire [31:0]                  writeback_data;
  wire [SPINS_PER_TILE-1:0]    field_write;
  wire [1:0]                   spin_write;
  wire [1:0]                   noise_seed_write;
  wire                         pick_seed_write;
  wire [31:0]                  write_data;
  wire [4*SPINS_PER_TILE-1:0]  row_data;
  wire [20*SPINS_PER_TILE-1:0] fields;
  wire [SPINS_PER_TILE-1:0]    spins;
  wire [SPINS_PER_TILE-1:0]    best_spins;
  wire [63:0]                  noise_state;
  wire [31:0]                  pick_state;

  tile_access #(
    .SPINS_PER_TILE (SPINS_PER_TILE)
  ) u_access (
    .clock             (core_clk),
    .reset_n           (core_rst_n),
    .tile_number       (tile_number),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_tile          (cfg_tile),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .rsp_valid         (rsp_valid),
    .rsp_data          (rsp_data),
    .fields            (fields),
    .spins             (spins),
    .best_spins        (best_spins),
    .noise_state       (noise_state),
    .pick_state        (pick_state),
    .row_data          (row_data),
    .access_read       (access_read),
    .access_remote     (access_remote),
    .access_row        (access_row),
    .access_segment    (access_segment),
    .writeback         (writeback),
    .writeback_remote  (writeback_remote),
    .writeback_row     (writeback_row),
    .writeback_segment (writeback_segment),
    .writeback_upper   (writeback_upper),
    .writeback_data    (writeback_data),
    .field_write       (field_write),
    .spin_write        (spin_write),
    .noise_seed_write  (noise_seed_write),
    .pick_seed_write   (pick_seed_write),
    .write_data        (write_data)
  );

  // COUPLING BANKS
  tile_coupling u_coupling (
    .clock             (core_clk),
    .reset_n           (core_rst_n),
    .scan_en           (scan_en),
    .update_read       (update_read),
    .update_remote     (update_remote),
    .update_row        (update_row),
    .access_read       (access_read),
    .access_remote     (access_remote),
    .access_row        (access_row),
    .access_segment    (access_segment),
    .writeback         (writeback),
    .writeback_remote  (writeback_remote),
    .writeback_row     (writeback_row),
    .writeback_segment (writeback_segment),
    .writeback_upper   (writeback_upper),
    .writeback_data    (writeback_data),
    .row_data          (row_data)
  );

  // FIELD ARRAY
  tile_field_array #(
    .SPINS_PER_TILE (SPINS_PER_TILE)
  ) u_field_array (
    .clock            (core_clk),
    .reset_n          (core_rst_n),
    .scan_en          (scan_en),
    .row_data         (row_data),
    .add_valid        (add_valid),
    .add_single       (add_single),
    .add_value        (add_value),
    .owner_write      (owner_write),
    .owner_spin       (owner_spin),
    .owner_value      (owner_value),
    .field_write      (field_write),
    .spin_write       (spin_write),
    .write_data       (write_data),
    .capture_value    (capture_value),
    .spins            (spins),
    .best_spins       (best_spins),
    .fields           (fields)
  );

  // NOISE AND THRESHOLDS
  wire [16*SPINS_PER_TILE-1:0] thresholds;
  wire [SPINS_PER_TILE-1:0]    tie_bits;

  tile_noise #(
    .SPINS_PER_TILE (SPINS_PER_TILE)
  ) u_noise (
    .clock             (core_clk),
    .reset_n           (core_rst_n),
    .scan_en           (scan_en),
    .fill_start        (fill_start),
    .temperature_value (temperature_value),
    .seed_write        (noise_seed_write),
    .write_data        (write_data),
    .noise_state       (noise_state),
    .thresholds        (thresholds),
    .tie_bits          (tie_bits)
  );

  // ACCEPTANCE
  wire [SPINS_PER_TILE-1:0] accept;

  tile_acceptance #(
    .SPINS_PER_TILE (SPINS_PER_TILE)
  ) u_acceptance (
    .clock        (core_clk),
    .reset_n      (core_rst_n),
    .trial_accept (trial_accept),
    .fields       (fields),
    .spins        (spins),
    .thresholds   (thresholds),
    .tie_bits     (tie_bits),
    .accept       (accept)
  );

  // SELECTION
  tile_selection #(
    .SPINS_PER_TILE (SPINS_PER_TILE)
  ) u_selection (
    .clock        (core_clk),
    .reset_n      (core_rst_n),
    .trial_accept (trial_accept),
    .accept       (accept),
    .fields       (fields),
    .spins        (spins),
    .seed_write   (pick_seed_write),
    .write_data   (write_data),
    .pick_state   (pick_state),
    .cand_valid   (cand_valid),
    .cand_spin    (cand_spin),
    .cand_value   (cand_value),
    .cand_delta   (cand_delta)
  );

endmodule
