// Coupling banks of a spin tile: eight macros, bank select and the row register.
module tile_coupling (
  input  wire         clock,
  input  wire         reset_n,
  input  wire         scan_en,

  input  wire         update_read,       // E0, all four macros of one bank
  input  wire         update_remote,
  input  wire [7:0]   update_row,

  input  wire         access_read,       // E0, one macro
  input  wire         access_remote,
  input  wire [7:0]   access_row,
  input  wire [1:0]   access_segment,

  input  wire         writeback,         // E2, merged word written at E3
  input  wire         writeback_remote,
  input  wire [7:0]   writeback_row,
  input  wire [1:0]   writeback_segment,
  input  wire         writeback_upper,
  input  wire [31:0]  writeback_data,

  output wire [255:0] row_data           // E2
);

  // MACRO ADDRESS AND WRITE WORD
  // A write-back never meets a read: the top keeps updates and accesses apart.
  wire [7:0] macro_address = writeback ? writeback_row : (access_read ? access_row : update_row);

  wire [63:0] old_word = row_data[64 * writeback_segment +: 64];
  wire [63:0] merged_word = writeback_upper ? {writeback_data, old_word[31:0]} : {old_word[63:32], writeback_data};

  // MACRO SELECTS
  wire [3:0] local_enable;
  wire [3:0] remote_enable;
  wire [3:0] local_write;
  wire [3:0] remote_write;
  wire [63:0] local_read_data [0:3];
  wire [63:0] remote_read_data [0:3];

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : gen_select
      wire access_hit = access_read & (access_segment == k);
      wire write_hit  = writeback & (writeback_segment == k);
      assign local_write[k]   = write_hit & ~writeback_remote;
      assign remote_write[k]  = write_hit & writeback_remote;
      assign local_enable[k]  = (update_read & ~update_remote) | (access_hit & ~access_remote) | local_write[k];
      assign remote_enable[k] = (update_read & update_remote) | (access_hit & access_remote) | remote_write[k];
    end
  endgenerate

  // LOCAL BANK (ROWS 0 TO 255)
  coupling_ram u_local_bank_0 (
    .clock        (clock),
    .chip_enable  (local_enable[0]),
    .write_enable (local_write[0]),
    .address      (macro_address),
    .write_data   (merged_word),
    .read_data    (local_read_data[0])
  );

  coupling_ram u_local_bank_1 (
    .clock        (clock),
    .chip_enable  (local_enable[1]),
    .write_enable (local_write[1]),
    .address      (macro_address),
    .write_data   (merged_word),
    .read_data    (local_read_data[1])
  );

  coupling_ram u_local_bank_2 (
    .clock        (clock),
    .chip_enable  (local_enable[2]),
    .write_enable (local_write[2]),
    .address      (macro_address),
    .write_data   (merged_word),
    .read_data    (local_read_data[2])
  );

  coupling_ram u_local_bank_3 (
    .clock        (clock),
    .chip_enable  (local_enable[3]),
    .write_enable (local_write[3]),
    .address      (macro_address),
    .write_data   (merged_word),
    .read_data    (local_read_data[3])
  );

  // REMOTE BANK (ROWS 256 TO 511)
  coupling_ram u_remote_bank_0 (
    .clock        (clock),
    .chip_enable  (remote_enable[0]),
    .write_enable (remote_write[0]),
    .address      (macro_address),
    .write_data   (merged_word),
    .read_data    (remote_read_data[0])
  );

  coupling_ram u_remote_bank_1 (
    .clock        (clock),
    .chip_enable  (remote_enable[1]),
    .write_enable (remote_write[1]),
    .address      (macro_address),
    .write_data   (merged_word),
    .read_data    (remote_read_data[1])
  );

  coupling_ram u_remote_bank_2 (
    .clock        (clock),
    .chip_enable  (remote_enable[2]),
    .write_enable (remote_write[2]),
    .address      (macro_address),
    .write_data   (merged_word),
    .read_data    (remote_read_data[2])
  );

  coupling_ram u_remote_bank_3 (
    .clock        (clock),
    .chip_enable  (remote_enable[3]),
    .write_enable (remote_write[3]),
    .address      (macro_address),
    .write_data   (merged_word),
    .read_data    (remote_read_data[3])
  );

  // READ FLAGS (E1)
  reg [3:0] segment_read;
  reg [3:0] segment_remote;

  always @(posedge clock) begin
    if (!reset_n) begin
      segment_read   <= 4'd0;
      segment_remote <= 4'd0;
    end else begin
      segment_read   <= (local_enable & ~local_write) | (remote_enable & ~remote_write);
      segment_remote <= remote_enable & ~remote_write;
    end
  end

  // ROW REGISTER (E2)
  // Each 64-bit segment is clocked only after its macro was read, so the
  // undefined output of an idle macro is never captured.
  generate
    for (k = 0; k < 4; k = k + 1) begin : gen_row
      wire        segment_clock;
      reg  [63:0] segment;
      wire [63:0] segment_data = segment_remote[k] ? remote_read_data[k] : local_read_data[k];

      clock_gate u_row_gate (
        .clock       (clock),
        .enable      (segment_read[k] | ~reset_n),
        .scan_enable (scan_en),
        .gated_clock (segment_clock)
      );

      always @(posedge segment_clock) begin
        if (!reset_n) begin
          segment <= 64'd0;
        end else begin
          segment <= segment_data;
        end
      end

      assign row_data[64 * k +: 64] = segment;
    end
  endgenerate

endmodule
