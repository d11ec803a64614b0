// Ising annealing core: four spin tiles, update arbiter, link adapter and host access.
module ising_core (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        axi_clk,
  input  wire        axi_rst_n,
  input  wire        link_clk,
  input  wire        link_rst_n,

  // LINK
  input  wire        link_rx_valid,
  input  wire [31:0] link_rx_data,
  output wire        link_rx_credit,
  output wire        link_tx_valid,
  output wire [31:0] link_tx_data,
  input  wire        link_tx_credit,

  // AXI4-LITE
  input  wire        s_axi_awvalid,
  output wire        s_axi_awready,
  input  wire [17:0] s_axi_awaddr,
  input  wire [2:0]  s_axi_awprot,
  input  wire        s_axi_wvalid,
  output wire        s_axi_wready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  output wire        s_axi_bvalid,
  input  wire        s_axi_bready,
  output wire [1:0]  s_axi_bresp,
  input  wire        s_axi_arvalid,
  output wire        s_axi_arready,
  input  wire [17:0] s_axi_araddr,
  input  wire [2:0]  s_axi_arprot,
  output wire        s_axi_rvalid,
  input  wire        s_axi_rready,
  output wire [31:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,

  // SIDEBAND
  input  wire        core_run,
  output wire        core_irq,

  // TEST
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [18:0] scan_in,
  output wire [18:0] scan_out
);

  // RESETS
  wire core_reset_n;
  wire axi_reset_n;
  wire link_reset_n;
  wire tile_reset_n;

  reset_control u_reset (
    .core_clk     (core_clk),
    .axi_clk      (axi_clk),
    .link_clk     (link_clk),
    .core_rst_n   (core_rst_n),
    .axi_rst_n    (axi_rst_n),
    .link_rst_n   (link_rst_n),
    .test_mode    (test_mode),
    .core_reset_n (core_reset_n),
    .axi_reset_n  (axi_reset_n),
    .link_reset_n (link_reset_n),
    .tile_reset_n (tile_reset_n)
  );

  // AXI4-LITE SLAVE
  wire        core_up;
  wire        core_idle;
  wire        request_valid;
  wire        request_write;
  wire [15:0] request_address;
  wire [31:0] request_data;
  wire        request_strobe_full;
  wire        response_valid;
  wire [1:0]  response_code;
  wire [31:0] response_data;

  axi_slave u_axi (
    .clock               (axi_clk),
    .reset_n             (axi_reset_n),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .core_up             (core_up),
    .core_idle           (core_idle),
    .request_valid       (request_valid),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .request_strobe_full (request_strobe_full),
    .response_valid      (response_valid),
    .response_code       (response_code),
    .response_data       (response_data)
  );

  // HOST ACCESS
  wire         running;
  wire         sweeping;
  wire         core_run_held;
  wire         done_event;
  wire         link_fault_event;
  wire         start;
  wire         stop;
  wire         link_enable;
  wire         capture_mode;
  wire [4:0]   die_number;
  wire [31:0]  initial_energy;
  wire [15:0]  host_address;
  wire [31:0]  host_write_data;
  wire         schedule_write;
  wire         schedule_read;
  wire [31:0]  schedule_read_data;
  wire         arbiter_write;
  wire         arbiter_read;
  wire [31:0]  arbiter_read_data;
  wire         energy_read;
  wire [31:0]  energy_read_data;
  wire         boundary_write;
  wire         image_write;
  wire [2:0]   state_word;
  wire         state_read;
  wire [31:0]  state_read_data;
  wire         map_request;
  wire         map_write;
  wire [10:0]  map_address;
  wire [38:0]  map_write_data;
  wire [38:0]  map_read_data;
  wire         coupling_request;
  wire         coupling_write;
  wire         coupling_grant;
  wire         cfg_valid;
  wire         cfg_write;
  wire [1:0]   cfg_tile;
  wire [12:0]  cfg_addr;
  wire [31:0]  cfg_wdata;
  wire [3:0]   rsp_valid;
  wire [127:0] rsp_data;

  host_access u_host (
    .clock               (core_clk),
    .reset_n             (core_reset_n),
    .scan_enable         (scan_en),
    .tiles_out_of_reset  (tile_reset_n),
    .request_valid       (request_valid),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .request_strobe_full (request_strobe_full),
    .response_valid      (response_valid),
    .response_code       (response_code),
    .response_data       (response_data),
    .core_up             (core_up),
    .core_idle           (core_idle),
    .running             (running),
    .sweeping            (sweeping),
    .core_run            (core_run_held),
    .done_event          (done_event),
    .link_fault_event    (link_fault_event),
    .start               (start),
    .stop                (stop),
    .link_enable         (link_enable),
    .capture_mode        (capture_mode),
    .die_number          (die_number),
    .initial_energy      (initial_energy),
    .interrupt           (core_irq),
    .host_address        (host_address),
    .host_write_data     (host_write_data),
    .schedule_write      (schedule_write),
    .schedule_read       (schedule_read),
    .schedule_read_data  (schedule_read_data),
    .arbiter_write       (arbiter_write),
    .arbiter_read        (arbiter_read),
    .arbiter_read_data   (arbiter_read_data),
    .energy_read         (energy_read),
    .energy_read_data    (energy_read_data),
    .boundary_write      (boundary_write),
    .image_write         (image_write),
    .state_word          (state_word),
    .state_read          (state_read),
    .state_read_data     (state_read_data),
    .map_request         (map_request),
    .map_write           (map_write),
    .map_address         (map_address),
    .map_write_data      (map_write_data),
    .map_read_data       (map_read_data),
    .coupling_request    (coupling_request),
    .coupling_write      (coupling_write),
    .coupling_grant      (coupling_grant),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_write),
    .cfg_tile            (cfg_tile),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .rsp_valid           (rsp_valid),
    .rsp_data            (rsp_data)
  );

  // SCHEDULE
  wire        has_trial;
  wire        last_of_step;
  wire        trial_started;
  wire        temperature_update;
  wire [15:0] temperature;

  schedule u_schedule (
    .clock              (core_clk),
    .reset_n            (core_reset_n),
    .scan_enable        (scan_en),
    .host_address       (host_address[7:0]),
    .host_write_data    (host_write_data),
    .host_write         (schedule_write),
    .host_read          (schedule_read),
    .read_data          (schedule_read_data),
    .start              (start & ~running),
    .trial_started      (trial_started),
    .temperature_update (temperature_update),
    .has_trial          (has_trial),
    .last_of_step       (last_of_step),
    .temperature        (temperature)
  );

  // ARBITER AND UPDATE BUS
  wire [3:0]  cand_valid;
  wire [23:0] cand_spin;
  wire [3:0]  cand_value;
  wire [79:0] cand_delta;
  wire        upd_valid;
  wire        upd_trial;
  wire        upd_sweep;
  wire        upd_remote;
  wire [7:0]  upd_row;
  wire        upd_value;
  wire        flip_event;
  wire        step_end_event;
  wire        delta_load;
  wire        sweep_fetch;
  wire [3:0]  sweep_word_index;
  wire [31:0] sweep_word;
  wire        correction_valid;
  wire [7:0]  correction_slot;
  wire        correction_value;
  wire        correction_take;
  wire        corrections_active;
  wire        tx_room;
  wire        tx_room_two;
  wire        tx_push;
  wire        capture;

  update_arbiter u_arbiter (
    .clock              (core_clk),
    .reset_n            (core_reset_n),
    .scan_enable        (scan_en),
    .start              (start),
    .stop               (stop),
    .link_enable        (link_enable),
    .host_address       (host_address[3:0]),
    .host_write_data    (host_write_data),
    .host_write         (arbiter_write),
    .host_read          (arbiter_read),
    .read_data          (arbiter_read_data),
    .coupling_request   (coupling_request),
    .coupling_write     (coupling_write),
    .coupling_grant     (coupling_grant),
    .running            (running),
    .sweeping           (sweeping),
    .done_event         (done_event),
    .core_run           (core_run),
    .core_run_held      (core_run_held),
    .has_trial          (has_trial),
    .last_of_step       (last_of_step),
    .trial_started      (trial_started),
    .temperature_update (temperature_update),
    .cand_valid         (cand_valid),
    .cand_spin          (cand_spin),
    .cand_value         (cand_value),
    .upd_valid          (upd_valid),
    .upd_trial          (upd_trial),
    .upd_sweep          (upd_sweep),
    .upd_remote         (upd_remote),
    .upd_row            (upd_row),
    .upd_value          (upd_value),
    .flip_event         (flip_event),
    .step_end_event     (step_end_event),
    .delta_load         (delta_load),
    .sweep_fetch        (sweep_fetch),
    .sweep_word_index   (sweep_word_index),
    .sweep_word         (sweep_word),
    .correction_valid   (correction_valid),
    .correction_slot    (correction_slot),
    .correction_value   (correction_value),
    .correction_take    (correction_take),
    .corrections_active (corrections_active),
    .tx_room            (tx_room),
    .tx_room_two        (tx_room_two),
    .tx_push            (tx_push)
  );

  energy_tracker u_energy (
    .clock          (core_clk),
    .reset_n        (core_reset_n),
    .scan_enable    (scan_en),
    .start          (start),
    .running        (running),
    .initial_energy (initial_energy),
    .capture_mode   (capture_mode),
    .read_running   (host_address[0]),
    .host_read      (energy_read),
    .read_data      (energy_read_data),
    .delta_load     (delta_load),
    .flip_event     (flip_event),
    .flip_tile      (upd_row[7:6]),
    .step_end_event (step_end_event),
    .cand_delta     (cand_delta),
    .capture        (capture)
  );

  wire       queue_valid;
  wire [7:0] queue_slot;
  wire       queue_value;
  wire       queue_pop;

  spin_state u_spin_state (
    .clock              (core_clk),
    .reset_n            (core_reset_n),
    .scan_enable        (scan_en),
    .boundary_write     (boundary_write),
    .image_write        (image_write),
    .host_word          (state_word),
    .host_write_data    (host_write_data),
    .host_read          (state_read),
    .host_read_image    (host_address[3]),
    .read_data          (state_read_data),
    .flip_event         (flip_event),
    .flip_row           (upd_row),
    .sweep_fetch        (sweep_fetch),
    .sweep_word_index   (sweep_word_index),
    .sweep_word         (sweep_word),
    .queue_valid        (queue_valid),
    .queue_slot         (queue_slot),
    .queue_value        (queue_value),
    .queue_pop          (queue_pop),
    .running            (running),
    .corrections_active (corrections_active),
    .correction_take    (correction_take),
    .correction_valid   (correction_valid),
    .correction_slot    (correction_slot),
    .correction_value   (correction_value)
  );

  // LINK ADAPTER
  link_adapter u_link (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .link_clk         (link_clk),
    .link_reset_n     (link_reset_n),
    .scan_enable      (scan_en),
    .link_rx_valid    (link_rx_valid),
    .link_rx_data     (link_rx_data),
    .link_rx_credit   (link_rx_credit),
    .link_tx_valid    (link_tx_valid),
    .link_tx_data     (link_tx_data),
    .link_tx_credit   (link_tx_credit),
    .die_number       (die_number),
    .tx_push          (tx_push),
    .tx_row           (upd_row),
    .tx_value         (upd_value),
    .tx_room          (tx_room),
    .tx_room_two      (tx_room_two),
    .link_fault_event (link_fault_event),
    .queue_valid      (queue_valid),
    .queue_slot       (queue_slot),
    .queue_value      (queue_value),
    .queue_pop        (queue_pop),
    .map_request      (map_request),
    .map_write        (map_write),
    .map_address      (map_address),
    .map_write_data   (map_write_data),
    .map_read_data    (map_read_data)
  );

  // SPIN TILES
  spin_tile u_tile0 (
    .core_clk   (core_clk),
    .core_rst_n (tile_reset_n),
    .tile_id    (2'd0),
    .upd_valid  (upd_valid),
    .upd_trial  (upd_trial),
    .upd_sweep  (upd_sweep),
    .upd_remote (upd_remote),
    .upd_row    (upd_row),
    .upd_value  (upd_value),
    .temperature (temperature),
    .capture    (capture),
    .cand_valid (cand_valid[0]),
    .cand_spin  (cand_spin[5:0]),
    .cand_value (cand_value[0]),
    .cand_delta (cand_delta[19:0]),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_tile   (cfg_tile),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .rsp_valid  (rsp_valid[0]),
    .rsp_data   (rsp_data[31:0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[6:3]),
    .scan_out   (scan_out[6:3])
  );

  spin_tile u_tile1 (
    .core_clk   (core_clk),
    .core_rst_n (tile_reset_n),
    .tile_id    (2'd1),
    .upd_valid  (upd_valid),
    .upd_trial  (upd_trial),
    .upd_sweep  (upd_sweep),
    .upd_remote (upd_remote),
    .upd_row    (upd_row),
    .upd_value  (upd_value),
    .temperature (temperature),
    .capture    (capture),
    .cand_valid (cand_valid[1]),
    .cand_spin  (cand_spin[11:6]),
    .cand_value (cand_value[1]),
    .cand_delta (cand_delta[39:20]),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_tile   (cfg_tile),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .rsp_valid  (rsp_valid[1]),
    .rsp_data   (rsp_data[63:32]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[10:7]),
    .scan_out   (scan_out[10:7])
  );

  spin_tile u_tile2 (
    .core_clk   (core_clk),
    .core_rst_n (tile_reset_n),
    .tile_id    (2'd2),
    .upd_valid  (upd_valid),
    .upd_trial  (upd_trial),
    .upd_sweep  (upd_sweep),
    .upd_remote (upd_remote),
    .upd_row    (upd_row),
    .upd_value  (upd_value),
    .temperature (temperature),
    .capture    (capture),
    .cand_valid (cand_valid[2]),
    .cand_spin  (cand_spin[17:12]),
    .cand_value (cand_value[2]),
    .cand_delta (cand_delta[59:40]),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_tile   (cfg_tile),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .rsp_valid  (rsp_valid[2]),
    .rsp_data   (rsp_data[95:64]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[14:11]),
    .scan_out   (scan_out[14:11])
  );

  spin_tile u_tile3 (
    .core_clk   (core_clk),
    .core_rst_n (tile_reset_n),
    .tile_id    (2'd3),
    .upd_valid  (upd_valid),
    .upd_trial  (upd_trial),
    .upd_sweep  (upd_sweep),
    .upd_remote (upd_remote),
    .upd_row    (upd_row),
    .upd_value  (upd_value),
    .temperature (temperature),
    .capture    (capture),
    .cand_valid (cand_valid[3]),
    .cand_spin  (cand_spin[23:18]),
    .cand_value (cand_value[3]),
    .cand_delta (cand_delta[79:60]),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_tile   (cfg_tile),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .rsp_valid  (rsp_valid[3]),
    .rsp_data   (rsp_data[127:96]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[18:15]),
    .scan_out   (scan_out[18:15])
  );

  // The flow stitches the top's own chains.
  assign scan_out[2:0] = 3'd0;

endmodule
