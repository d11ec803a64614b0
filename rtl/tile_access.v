// Host access to a spin tile: couplings, fields, spins, best spins and seeds.
module tile_access #(
  parameter SPINS_PER_TILE = 64
) (
  input  wire                         clock,
  input  wire                         reset_n,
  input  wire [1:0]                   tile_number,

  input  wire                         cfg_valid,
  input  wire                         cfg_write,
  input  wire [1:0]                   cfg_tile,
  input  wire [12:0]                  cfg_addr,
  input  wire [31:0]                  cfg_wdata,
  output reg                          rsp_valid,
  output reg  [31:0]                  rsp_data,

  input  wire [20*SPINS_PER_TILE-1:0] fields,
  input  wire [SPINS_PER_TILE-1:0]    spins,
  input  wire [SPINS_PER_TILE-1:0]    best_spins,
  input  wire [63:0]                  noise_state,
  input  wire [31:0]                  pick_state,
  input  wire [4*SPINS_PER_TILE-1:0]  row_data,

  output wire                         access_read,        // E0
  output wire                         access_remote,
  output wire [7:0]                   access_row,
  output wire [1:0]                   access_segment,

  output wire                         writeback,          // E2
  output wire                         writeback_remote,
  output wire [7:0]                   writeback_row,
  output wire [1:0]                   writeback_segment,
  output wire                         writeback_upper,
  output wire [31:0]                  writeback_data,

  output wire [SPINS_PER_TILE-1:0]    field_write,        // E0, registers written at E1
  output wire [1:0]                   spin_write,
  output wire [1:0]                   noise_seed_write,
  output wire                         pick_seed_write,
  output wire [31:0]                  write_data
);

  // INPUT REGISTERS (E0)
  reg        cfg_valid_reg;
  reg        cfg_write_reg;
  reg [1:0]  cfg_tile_reg;
  reg [12:0] cfg_addr_reg;
  reg [31:0] cfg_wdata_reg;

  always @(posedge clock) begin
    if (!reset_n) begin
      cfg_valid_reg <= 1'b0;
      cfg_write_reg <= 1'b0;
      cfg_tile_reg  <= 2'd0;
      cfg_addr_reg  <= 13'd0;
      cfg_wdata_reg <= 32'd0;
    end else begin
      cfg_valid_reg <= cfg_valid;
      cfg_write_reg <= cfg_write;
      cfg_tile_reg  <= cfg_tile;
      cfg_addr_reg  <= cfg_addr;
      cfg_wdata_reg <= cfg_wdata;
    end
  end

  // REQUEST DECODE
  wire hit = cfg_valid_reg & (cfg_tile_reg == tile_number);
  wire coupling_hit = hit & ~cfg_addr_reg[12];
  wire register_hit = hit & cfg_addr_reg[12];
  wire register_write = register_hit & cfg_write_reg;
  wire [6:0] register_index = cfg_addr_reg[6:0];

  // Coupling word w holds spins 8w to 8w+7, which is half w[0] of macro w[2:1].
  assign access_read    = coupling_hit;
  assign access_remote  = cfg_addr_reg[11];
  assign access_row     = cfg_addr_reg[10:3];
  assign access_segment = cfg_addr_reg[2:1];

  // REGISTER WRITES (E1)
  genvar n;
  generate
    for (n = 0; n < SPINS_PER_TILE; n = n + 1) begin : gen_field_write
      assign field_write[n] = register_write & (register_index == n);
    end
  endgenerate

  assign spin_write[0]       = register_write & (register_index == 7'd64);
  assign spin_write[1]       = register_write & (register_index == 7'd65);
  assign noise_seed_write[0] = register_write & (register_index == 7'd68);
  assign noise_seed_write[1] = register_write & (register_index == 7'd69);
  assign pick_seed_write     = register_write & (register_index == 7'd70);
  assign write_data          = cfg_wdata_reg;

  // ACCESS PIPELINE (E1 TO E3)
  reg        register_done_1;
  reg        register_read_1;
  reg [6:0]  register_index_1;
  reg        coupling_read_1;
  reg        coupling_write_1;
  reg [8:0]  coupling_row_1;
  reg [2:0]  coupling_word_1;
  reg [31:0] coupling_data_1;   // held until the write-back at E3
  reg        coupling_read_2;
  reg        coupling_write_2;
  reg [8:0]  coupling_row_2;
  reg [2:0]  coupling_word_2;
  reg        coupling_write_3;

  always @(posedge clock) begin
    if (!reset_n) begin
      register_done_1  <= 1'b0;
      register_read_1  <= 1'b0;
      register_index_1 <= 7'd0;
      coupling_read_1  <= 1'b0;
      coupling_write_1 <= 1'b0;
      coupling_row_1   <= 9'd0;
      coupling_word_1  <= 3'd0;
      coupling_data_1  <= 32'd0;
      coupling_read_2  <= 1'b0;
      coupling_write_2 <= 1'b0;
      coupling_row_2   <= 9'd0;
      coupling_word_2  <= 3'd0;
      coupling_write_3 <= 1'b0;
    end else begin
      register_done_1  <= register_hit;
      register_read_1  <= register_hit & ~cfg_write_reg;
      register_index_1 <= register_index;
      coupling_read_1  <= coupling_hit & ~cfg_write_reg;
      coupling_write_1 <= coupling_hit & cfg_write_reg;
      coupling_row_1   <= cfg_addr_reg[11:3];
      coupling_word_1  <= cfg_addr_reg[2:0];
      if (coupling_hit && cfg_write_reg) begin
        coupling_data_1 <= cfg_wdata_reg;
      end
      coupling_read_2  <= coupling_read_1;
      coupling_write_2 <= coupling_write_1;
      coupling_row_2   <= coupling_row_1;
      coupling_word_2  <= coupling_word_1;
      coupling_write_3 <= coupling_write_2;
    end
  end

  // WRITE-BACK OF THE MERGED WORD (E3)
  assign writeback         = coupling_write_2;
  assign writeback_remote  = coupling_row_2[8];
  assign writeback_row     = coupling_row_2[7:0];
  assign writeback_segment = coupling_word_2[2:1];
  assign writeback_upper   = coupling_word_2[0];
  assign writeback_data    = coupling_data_1;

  // REGISTER READ DATA
  wire [19:0] field_value = fields[20 * register_index_1[5:0] +: 20];
  reg  [31:0] register_value;

  always @(*) begin
    case (register_index_1)
      7'd64:   register_value = spins[31:0];
      7'd65:   register_value = spins[63:32];
      7'd66:   register_value = best_spins[31:0];
      7'd67:   register_value = best_spins[63:32];
      7'd68:   register_value = noise_state[31:0];
      7'd69:   register_value = noise_state[63:32];
      7'd70:   register_value = pick_state;
      default: register_value = register_index_1[6] ? 32'd0 : {{12{field_value[19]}}, field_value};
    endcase
  end

  wire [31:0] coupling_value = row_data[32 * coupling_word_2 +: 32];

  // RESPONSE REGISTERS
  // Register accesses answer at E2, coupling reads at E3, coupling writes at E4.
  always @(posedge clock) begin
    if (!reset_n) begin
      rsp_valid <= 1'b0;
      rsp_data  <= 32'd0;
    end else begin
      rsp_valid <= register_done_1 | coupling_read_2 | coupling_write_3;
      if (register_read_1) begin
        rsp_data <= register_value;
      end else if (coupling_read_2) begin
        rsp_data <= coupling_value;
      end else begin
        rsp_data <= 32'd0;
      end
    end
  end

endmodule
