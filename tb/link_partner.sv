`timescale 1ns/1ps

module link_partner (
  input  wire        link_clk,
  input  wire        link_rst_n,
  output reg         rx_valid,
  output reg  [31:0] rx_data,
  input  wire        rx_credit,
  input  wire        tx_valid,
  input  wire [31:0] tx_data,
  output reg         tx_credit
);

  localparam int DEPTH = 64;
  localparam int REMOTE_DIE = 3;
  localparam int UNMAPPED_DIE = 5;
  localparam int GRANT_NONE = 0;
  localparam int GRANT_FULL = 1;
  localparam int GRANT_CAPPED = 2;
  localparam int LOG_DEPTH = 16384;

  int errors = 0;
  int reset_cycles = 0;

  // SENDING TO THE DIE
  int credits = 0;                  // granted by the die, not yet used
  int credit_pulses = 0;
  int sent_beats = 0;
  int sent_mapped = 0;
  int dropped_beats = 0;
  bit send_enable = 0;
  int send_limit = DEPTH;           // beats in the die at most
  int beat_budget = -1;             // beats still to send, -1 without a limit
  bit mapped_traffic = 0;
  bit send_without_credit = 0;
  int next_remote = 0;
  bit sent_value [256];
  bit boundary_expect [256];
  int slot_of [256];
  bit [31:0] unmapped_state = 32'h1234_5678;
  logic [31:0] chosen_beats [$];    // sent ahead of other traffic

  // RECEIVING FROM THE DIE
  int grant_mode = GRANT_NONE;
  int grant_cap = 0;
  int grant_wait = 0;
  int die_credits = 0;              // granted to the die, not yet used
  int granted = 0;
  int received_beats = 0;
  int received_messages = 0;
  int die_number = 0;
  bit check_sequence = 0;
  bit gap_allowed = 0;
  int gaps = 0;
  int expect_count = 0;
  int expect_index = 0;
  logic [15:0] expect_message [4096];
  bit check_toggle = 0;
  bit spin_state [256];
  logic [15:0] received_log [LOG_DEPTH];

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL link partner at %0t ps: %s", $time, text);
  endtask

  function automatic logic [15:0] next_mapped();
    int spin;
    logic value;
    spin = next_remote;
    next_remote = (next_remote + 1) % 256;
    value = !sent_value[spin];
    sent_value[spin] = value;
    boundary_expect[slot_of[spin]] = value;
    sent_mapped++;
    return {1'b1, value, 1'b0, 5'(REMOTE_DIE), 8'(spin)};
  endfunction

  function automatic logic [15:0] next_unmapped();
    unmapped_state = unmapped_state ^ (unmapped_state << 13);
    unmapped_state = unmapped_state ^ (unmapped_state >> 17);
    unmapped_state = unmapped_state ^ (unmapped_state << 5);
    return {1'b1, unmapped_state[8], 1'b0, 5'(UNMAPPED_DIE), unmapped_state[7:0]};
  endfunction

  function automatic logic [31:0] next_beat();
    logic [15:0] first;
    logic [15:0] second;
    first = mapped_traffic ? next_mapped() : next_unmapped();
    second = mapped_traffic ? next_mapped() : next_unmapped();
    return {second, first};
  endfunction

  // Messages that a dropped beat would carry, kept out of the expected state.
  function automatic logic [31:0] stray_beat();
    logic [15:0] first;
    logic [15:0] second;
    first = {1'b1, !sent_value[next_remote], 1'b0, 5'(REMOTE_DIE), 8'(next_remote)};
    second = {1'b1, !sent_value[(next_remote + 1) % 256], 1'b0, 5'(REMOTE_DIE), 8'((next_remote + 1) % 256)};
    return {second, first};
  endfunction

  task automatic check_message(input logic [15:0] message);
    int found;
    if (received_messages < LOG_DEPTH)
      received_log[received_messages] = message;
    received_messages++;
    if (message[13] !== 1'b0)
      fail($sformatf("reserved bit set in message %h", message));
    if (message[12:8] != 5'(die_number))
      fail($sformatf("message %h carries die %0d, expected %0d", message, message[12:8], die_number));
    if (check_toggle) begin
      if (message[14] == spin_state[message[7:0]])
        fail($sformatf("spin %0d sent %0d twice in a row (lost or repeated flip)", message[7:0], message[14]));
      spin_state[message[7:0]] = message[14];
    end
    if (check_sequence) begin
      if (expect_index < expect_count && message == expect_message[expect_index]) begin
        expect_index++;
      end else if (gap_allowed) begin
        found = -1;
        for (int k = expect_index + 1; k < expect_count && found < 0; k++)
          if (expect_message[k] == message)
            found = k;
        if (found < 0)
          fail($sformatf("message %h after a link reset matches no later flip", message));
        else
          expect_index = found + 1;
        gap_allowed = 0;
        gaps++;
      end else begin
        fail($sformatf("message %h, expected flip %0d of %0d as %h", message, expect_index, expect_count,
                       expect_index < expect_count ? expect_message[expect_index] : 16'h0));
        expect_index++;
      end
    end
  endtask

  always @(posedge link_clk) begin
    rx_valid <= 1'b0;
    tx_credit <= 1'b0;
    if (!link_rst_n) begin
      // Both ends of the link reset together, so the partner forgets its credits too.
      reset_cycles++;
      credits = 0;
      die_credits = 0;
      granted = 0;
      grant_wait = 4;
      gap_allowed = 1;
      if (reset_cycles > 3 && rx_credit)
        fail("credit returned during link reset");
      if (reset_cycles > 3 && tx_valid)
        fail("beat sent during link reset");
    end else begin
      reset_cycles = 0;

      // credits from the die
      if (rx_credit) begin
        credits++;
        credit_pulses++;
        if (credits > DEPTH)
          fail($sformatf("die granted %0d credits, more than its %0d beats", credits, DEPTH));
      end

      // beats to the die
      if (send_without_credit) begin
        send_without_credit = 0;
        dropped_beats++;
        rx_valid <= 1'b1;
        rx_data <= stray_beat();
      end else if (chosen_beats.size() > 0 && credits > 0) begin
        credits--;
        sent_beats++;
        rx_valid <= 1'b1;
        rx_data <= chosen_beats.pop_front();
      end else if (send_enable && beat_budget != 0 && credits > 0 && DEPTH - credits < send_limit) begin
        credits--;
        sent_beats++;
        if (beat_budget > 0)
          beat_budget--;
        rx_valid <= 1'b1;
        rx_data <= next_beat();
      end

      // beats from the die
      if (tx_valid) begin
        received_beats++;
        if (die_credits == 0)
          fail("beat received without credit");
        else
          die_credits--;
        if (!tx_data[15])
          fail($sformatf("beat %h without message 0", tx_data));
        else
          check_message(tx_data[15:0]);
        if (tx_data[31])
          check_message(tx_data[31:16]);
      end

      // credits to the die
      if (grant_wait > 0)
        grant_wait--;
      else if ((grant_mode == GRANT_FULL && die_credits < DEPTH) ||
               (grant_mode == GRANT_CAPPED && granted < grant_cap && die_credits < DEPTH)) begin
        tx_credit <= 1'b1;
        die_credits++;
        granted++;
      end
    end
  end

endmodule
