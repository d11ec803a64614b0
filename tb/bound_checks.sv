`timescale 1ns/1ps

// A bind attaches nothing where the unit is not a module of its own, as in a flattened or
// synthesized design, so these checks run on the RTL alone.

// The packer's two-bit stage count would wrap on a push into a full stage. Only the
// arbiter's room rule keeps such a push away.
module transmit_stage_check (
  input wire       clock,
  input wire       reset_n,
  input wire       fifo_run,
  input wire       push,
  input wire [1:0] count_after_write
);

  // Flops start undefined, so nothing is judged before a reset has acted.
  bit reset_seen = 0;

  always @(posedge clock) begin
    if (!reset_n)
      reset_seen <= 1;
    else if (reset_seen && fifo_run && push && count_after_write >= 2'd2)
      $error("BENCH FAIL transmit stage: push into a full stage of %0d flips", count_after_write);
  end

endmodule

bind tx_packer transmit_stage_check u_stage_check (
  .clock             (clock),
  .reset_n           (reset_n),
  .fifo_run          (fifo_run),
  .push              (push),
  .count_after_write (count_after_write)
);

// A host write to a boundary word holds back the correction that would drain in its cycle,
// and the correction sets its bit in the next cycle.
module boundary_drain_check (
  input wire         clock,
  input wire         reset_n,
  input wire         boundary_write,
  input wire         drain_valid,
  input wire         drain_consume,
  input wire [7:0]   drain_slot,
  input wire         drain_value,
  input wire [255:0] boundary_bits
);

  bit reset_seen = 0;
  int wait_cycles = 0;
  logic [7:0] slot;
  logic value;

  initial bench_watch::boundary_watched = 1;

  always @(posedge clock) begin
    if (!reset_n) begin
      reset_seen <= 1;
      wait_cycles <= 0;
    end else if (reset_seen) begin
      if (boundary_write && drain_valid) begin
        bench_watch::boundary_meetings++;
        if (drain_consume)
          $error("BENCH FAIL boundary drain: slot %0d drained in the cycle of a host write", drain_slot);
        wait_cycles <= 2;
        slot <= drain_slot;
        value <= drain_value;
      end else if (wait_cycles > 0) begin
        wait_cycles <= wait_cycles - 1;
      end
      if (wait_cycles == 1 && boundary_bits[slot] !== value)
        $error("BENCH FAIL boundary drain: slot %0d is %0d after the held correction of %0d", slot,
               boundary_bits[slot], value);
    end
  end

endmodule

bind spin_state boundary_drain_check u_drain_check (
  .clock          (clock),
  .reset_n        (reset_n),
  .boundary_write (boundary_write),
  .drain_valid    (drain_valid),
  .drain_consume  (drain_consume),
  .drain_slot     (drain_slot),
  .drain_value    (drain_value),
  .boundary_bits  (boundary_bits)
);
