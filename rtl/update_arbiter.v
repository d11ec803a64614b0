// Trial sequencer, random pick among the tile candidates and the update bus.
module update_arbiter (
  input  wire        clock,
  input  wire        reset_n,
  input  wire        scan_enable,

  // HOST
  input  wire        start,
  input  wire        stop,
  input  wire        link_enable,
  input  wire [3:0]  host_address,
  input  wire [31:0] host_write_data,
  input  wire        host_write,
  input  wire        host_read,
  output reg  [31:0] read_data,
  input  wire        coupling_request,
  input  wire        coupling_write,
  output wire        coupling_grant,
  output wire        running,
  output wire        sweeping,
  output reg         done_event,

  // SIDEBAND
  input  wire        core_run,
  output reg         core_run_held,

  // SCHEDULE
  input  wire        has_trial,
  input  wire        last_of_step,
  output reg         trial_started,
  output wire        temperature_update,

  // CANDIDATES
  input  wire [3:0]  cand_valid,
  input  wire [23:0] cand_spin,
  input  wire [3:0]  cand_value,

  // UPDATE BUS
  output reg         upd_valid,
  output reg         upd_trial,
  output reg         upd_sweep,
  output reg         upd_remote,
  output reg  [7:0]  upd_row,
  output reg         upd_value,

  // ENERGY
  output reg         flip_event,
  output reg         step_end_event,
  output wire        delta_load,

  // SPIN STATE
  output wire        sweep_fetch,
  output wire [3:0]  sweep_word_index,
  input  wire [31:0] sweep_word,
  input  wire        correction_valid,
  input  wire [7:0]  correction_slot,
  input  wire        correction_value,
  output wire        correction_take,
  output wire        corrections_active,

  // LINK
  input  wire        tx_room,
  input  wire        tx_room_two,
  output reg         tx_push
);

  localparam [2:0] STATE_IDLE    = 3'd0;
  localparam [2:0] STATE_PREPARE = 3'd1;
  localparam [2:0] STATE_SWEEP   = 3'd2;
  localparam [2:0] STATE_TRIALS  = 3'd3;
  localparam [2:0] STATE_ENDED   = 3'd4;

  reg [2:0]  state;
  reg [1:0]  prepare_count;
  reg [8:0]  sweep_row;
  reg        first_slot;
  reg [3:0]  loop_count;
  reg        capture_next;
  reg [1:0]  write_shadow;
  reg        done_pending;
  reg [31:0] seed;
  reg [31:0] trial_count;
  reg [31:0] flip_count;
  reg [31:0] correction_count;
  reg [3:0]  cand_valid_held;
  reg [23:0] cand_spin_held;
  reg [3:0]  cand_value_held;

  function [31:0] xorshift32;
    input [31:0] value;
    reg   [31:0] mixed;
    begin
      mixed = value ^ (value << 13);
      mixed = mixed ^ (mixed >> 17);
      xorshift32 = mixed ^ (mixed << 5);
    end
  endfunction

  wire in_trials = state == STATE_TRIALS;
  assign running = state != STATE_IDLE;
  assign sweeping = (state == STATE_PREPARE) | (state == STATE_SWEEP);
  assign corrections_active = in_trials | (state == STATE_ENDED);

  // SIDEBAND INPUT REGISTER
  always @(posedge clock) begin
    if (!reset_n) begin
      core_run_held <= 1'b0;
    end else begin
      core_run_held <= core_run;
    end
  end

  // CANDIDATE INPUT REGISTERS
  // Loaded once per trial at E7 and held while a pick waits.
  wire cand_load = in_trials & (loop_count == 4'd7);
  wire cand_clock;

  clock_gate u_candidate_gate (
    .clock       (clock),
    .enable      (cand_load | ~reset_n),
    .scan_enable (scan_enable),
    .gated_clock (cand_clock)
  );

  always @(posedge cand_clock) begin
    if (!reset_n) begin
      cand_valid_held <= 4'd0;
      cand_spin_held  <= 24'd0;
      cand_value_held <= 4'd0;
    end else begin
      cand_valid_held <= cand_valid;
      cand_spin_held  <= cand_spin;
      cand_value_held <= cand_value;
    end
  end

  assign delta_load = in_trials & (loop_count == 4'd8);

  // PICK
  wire [31:0] seed_next = xorshift32(seed);
  wire [1:0]  pick_offset = seed_next[1:0];
  wire [7:0]  doubled_valid = {cand_valid_held, cand_valid_held};
  wire [2:0]  rotated_valid = doubled_valid[{1'b0, pick_offset} +: 3];
  wire [1:0]  pick_step = rotated_valid[0] ? 2'd0 : rotated_valid[1] ? 2'd1 : rotated_valid[2] ? 2'd2 : 2'd3;
  wire [1:0]  picked_tile = pick_offset + pick_step;
  wire [5:0]  picked_spin = cand_spin_held[6 * picked_tile +: 6];
  wire        picked_value = cand_value_held[picked_tile];

  // SLOT DECISION
  // A picked flip never waits, since corrections would change the fields under
  // it. A trial starts only with room in the transmitter for every flip still
  // to come, else the slot carries the flip alone and a later slot starts the
  // trial with no flip.
  wire candidate_any = |cand_valid_held;
  wire carry_flip = ~first_slot & candidate_any;
  wire final_slot = ~has_trial;
  wire loop_ready = first_slot | (loop_count >= 4'd8);
  wire slot_due = in_trials & loop_ready;
  // The room flags count a push two cycles after its slot, so no trial
  // starts in the cycle after a flip-only slot.
  wire link_room = ~link_enable | (carry_flip ? tx_room_two : tx_room);
  wire trial_start = has_trial & core_run_held & link_room & ~tx_push;
  wire slot_issue = slot_due & (carry_flip | trial_start) & ~write_shadow[1];
  wire end_without_slot = slot_due & final_slot & ~carry_flip;
  wire schedule_end = (slot_issue & final_slot) | end_without_slot;

  // BUS SHARING
  assign coupling_grant = coupling_request & ~slot_issue;
  wire bus_free = ~slot_issue & ~coupling_grant & ~write_shadow[1];
  // No slot issues during the sweep, so the sweep takes the bus free of the
  // slot decision and its row count stays off the candidate path.
  wire sweep_issue = (state == STATE_SWEEP) & ~coupling_request & ~write_shadow[1];
  assign correction_take = correction_valid & corrections_active & bus_free;

  wire [8:0] sweep_row_next = sweep_row + {8'd0, sweep_issue};
  wire       sweep_bit = sweep_word[sweep_row[4:0]];
  assign sweep_fetch = sweeping;
  assign sweep_word_index = sweep_row_next[8:5];

  // UPDATE OUTPUT REGISTER
  always @(posedge clock) begin
    if (!reset_n) begin
      upd_valid  <= 1'b0;
      upd_trial  <= 1'b0;
      upd_sweep  <= 1'b0;
      upd_remote <= 1'b0;
      upd_row    <= 8'd0;
      upd_value  <= 1'b0;
    end else if (slot_issue) begin
      upd_valid  <= carry_flip;
      upd_trial  <= trial_start;
      upd_sweep  <= 1'b0;
      upd_remote <= 1'b0;
      upd_row    <= carry_flip ? {picked_tile, picked_spin} : 8'd0;
      upd_value  <= carry_flip & ~picked_value;
    end else if (sweep_issue) begin
      upd_valid  <= 1'b1;
      upd_trial  <= 1'b0;
      upd_sweep  <= 1'b1;
      upd_remote <= sweep_row[8];
      upd_row    <= sweep_row[7:0];
      upd_value  <= sweep_bit;
    end else if (correction_take) begin
      upd_valid  <= 1'b1;
      upd_trial  <= 1'b0;
      upd_sweep  <= 1'b0;
      upd_remote <= 1'b1;
      upd_row    <= correction_slot;
      upd_value  <= correction_value;
    end else begin
      upd_valid  <= 1'b0;
      upd_trial  <= 1'b0;
      upd_sweep  <= 1'b0;
      upd_remote <= 1'b0;
      upd_row    <= 8'd0;
      upd_value  <= 1'b0;
    end
  end

  // SEQUENCER
  always @(posedge clock) begin
    if (!reset_n) begin
      state         <= STATE_IDLE;
      prepare_count <= 2'd0;
      sweep_row     <= 9'd0;
      first_slot    <= 1'b0;
      loop_count    <= 4'd9;
      capture_next  <= 1'b0;
    end else if (stop) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state         <= STATE_PREPARE;
            prepare_count <= 2'd3;
            sweep_row     <= 9'd0;
            capture_next  <= 1'b0;
          end
        end
        STATE_PREPARE: begin
          prepare_count <= prepare_count - 2'd1;
          if (prepare_count == 2'd1) begin
            state <= STATE_SWEEP;
          end
        end
        STATE_SWEEP: begin
          sweep_row <= sweep_row_next;
          if (sweep_issue & (sweep_row == 9'd511)) begin
            state      <= STATE_TRIALS;
            first_slot <= 1'b1;
            loop_count <= 4'd9;
          end
        end
        STATE_TRIALS: begin
          if (slot_issue) begin
            first_slot   <= ~trial_start;
            loop_count   <= trial_start ? 4'd0 : 4'd9;
            capture_next <= trial_start & last_of_step;
          end else if (loop_count != 4'd9) begin
            loop_count <= loop_count + 4'd1;
          end
          if (schedule_end) begin
            state <= STATE_ENDED;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Trial 0 takes its temperature during the preparation, later trials four
  // cycles after the previous slot, once the tile fill of that slot is over.
  assign temperature_update = ((state == STATE_PREPARE) & (prepare_count == 2'd2)) | (in_trials & (loop_count == 4'd3));

  // EVENTS
  always @(posedge clock) begin
    if (!reset_n) begin
      flip_event     <= 1'b0;
      tx_push        <= 1'b0;
      trial_started  <= 1'b0;
      step_end_event <= 1'b0;
      done_pending   <= 1'b0;
      done_event     <= 1'b0;
      write_shadow   <= 2'd0;
    end else begin
      flip_event     <= slot_issue & carry_flip;
      tx_push        <= slot_issue & carry_flip & link_enable;
      trial_started  <= slot_issue & trial_start;
      step_end_event <= (slot_issue | end_without_slot) & capture_next;
      done_pending   <= schedule_end;
      done_event     <= done_pending;
      write_shadow   <= {write_shadow[0], coupling_grant & coupling_write};
    end
  end

  // TOP PICK GENERATOR
  wire seed_write = host_write & (host_address[3:0] == 4'd8);

  always @(posedge clock) begin
    if (!reset_n) begin
      seed <= 32'd0;
    end else if (seed_write) begin
      seed <= host_write_data;
    end else if (slot_issue & carry_flip) begin
      seed <= seed_next;
    end
  end

  // COUNTS
  wire correction_issued = upd_valid & upd_remote & ~upd_sweep;

  always @(posedge clock) begin
    if (!reset_n) begin
      trial_count      <= 32'd0;
      flip_count       <= 32'd0;
      correction_count <= 32'd0;
    end else if (start & ~running) begin
      trial_count      <= 32'd0;
      flip_count       <= 32'd0;
      correction_count <= 32'd0;
    end else begin
      if (trial_started) begin
        trial_count <= trial_count + 32'd1;
      end
      if (flip_event) begin
        flip_count <= flip_count + 32'd1;
      end
      if (correction_issued) begin
        correction_count <= correction_count + 32'd1;
      end
    end
  end

  // HOST READ
  always @(posedge clock) begin
    if (!reset_n) begin
      read_data <= 32'd0;
    end else if (host_read) begin
      case (host_address[3:0])
        4'd7:    read_data <= trial_count;
        4'd8:    read_data <= seed;
        4'd9:    read_data <= flip_count;
        default: read_data <= correction_count;
      endcase
    end
  end

endmodule
