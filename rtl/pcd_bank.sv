// Bank port: registered macro inputs, read capture, transpose and write assembly around one bank.
module pcd_bank #(
  parameter int BANK = 0,
  parameter int ENGINES = 8
) (
  input  logic                    clk,                  // bank region clock, also the macro clock
  input  logic                    reset,
  input  logic                    command_read,         // every bank reads (decoder or egress)
  input  logic                    command_write,        // every bank writes engine data back
  input  logic                    command_flip_read,
  input  logic                    command_flip_write,
  input  logic [2:0]              command_flip_bank,
  input  logic [5:0]              command_flip_bit,
  input  logic [7:0]              command_address,
  input  logic                    command_column,
  input  logic                    command_half,         // codewords 4 to 7 of the set, four engines only
  input  logic                    ingress_slot,
  input  logic                    ingress_valid,
  input  logic [7:0]              ingress_address,
  input  logic [63:0]             ingress_data,
  input  logic [7:0][7:0]         write_bundles,        // by codeword of the set
  output logic [ENGINES-1:0][7:0] read_bundles,         // to each engine
  output logic [63:0]             read_word
);

  // ACCESS SELECT
  logic       flip_here;
  logic       ingress_write;
  logic       flip_read;
  logic       flip_write;
  logic       access_read;
  logic       access_write;
  logic [2:0] column_tile;
  logic [7:0] address;

  assign flip_here = command_flip_bank == 3'(BANK);
  assign ingress_write = ingress_slot && ingress_valid;
  assign flip_read = command_flip_read && flip_here;
  assign flip_write = command_flip_write && flip_here;
  assign access_read = command_read || flip_read;
  assign access_write = ingress_write || command_write || flip_write;

  // Column sets hold tile row 8k + ((b - t) mod 8) in bank b
  assign column_tile = 3'(BANK) - command_address[4:2];

  always_comb begin
    if (ingress_write) begin
      address = ingress_address;
    end else if (command_column) begin
      address = {command_address[7], command_address[1:0], column_tile, command_address[6:5]};
    end else begin
      address = command_address;
    end
  end

  // MACRO INPUTS
  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] macro_data;
  logic        macro_column;
  logic        macro_flip;
  logic [5:0]  flip_bit;
  logic        read_pending;
  logic        read_column;
  logic        flip_pending;
  logic        flip_word_held;
  logic [63:0] read_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
      macro_flip <= 1'b0;
      read_pending <= 1'b0;
      flip_pending <= 1'b0;
    end else begin
      macro_enable <= access_read || access_write;
      macro_write <= access_write;
      macro_flip <= flip_read;
      read_pending <= macro_enable && !macro_write;
      flip_pending <= macro_flip;
    end
  end

  always_ff @(posedge clk) begin
    if (access_read || access_write) begin
      macro_address <= address;
      macro_column <= command_column;
    end
  end

  always_ff @(posedge clk) begin
    if (macro_enable) begin
      read_column <= macro_column;
    end
  end

  always_ff @(posedge clk) begin
    if (flip_read) begin
      flip_bit <= command_flip_bit;
    end
  end

  pcd_sram u_sram (
    .clk          (clk),
    .chip_enable  (macro_enable),
    .write_enable (macro_write),
    .address      (macro_address),
    .write_data   (macro_data),
    .read_data    (read_data)
  );

  // READ CAPTURE
  logic [63:0] capture;
  logic        capture_column;

  always_ff @(posedge clk) begin
    if (read_pending) begin
      capture <= read_data;
      capture_column <= read_column;
    end
  end

  assign read_word = capture;

  if (ENGINES == 4) begin : g_half_select
    logic macro_half;
    logic read_half;
    logic capture_half;

    always_ff @(posedge clk) begin
      if (access_read || access_write) begin
        macro_half <= command_half;
      end
    end

    always_ff @(posedge clk) begin
      if (macro_enable) begin
        read_half <= macro_half;
      end
    end

    always_ff @(posedge clk) begin
      if (read_pending) begin
        capture_half <= read_half;
      end
    end

    // Engine e takes codeword e of the set in the first read and e + 4 in the second
    always_comb begin
      for (int engine = 0; engine < 4; engine++) begin
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          case ({capture_column, capture_half})
            2'b00: read_bundles[engine][bit_index] = capture[8 * engine + bit_index];
            2'b01: read_bundles[engine][bit_index] = capture[8 * (engine + 4) + bit_index];
            2'b10: read_bundles[engine][bit_index] = capture[8 * bit_index + engine];
            default: read_bundles[engine][bit_index] = capture[8 * bit_index + engine + 4];
          endcase
        end
      end
    end
  end else begin : g_full_select
    always_comb begin
      for (int engine = 0; engine < 8; engine++) begin
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          read_bundles[engine][bit_index] = capture_column ? capture[8 * bit_index + engine] : capture[8 * engine + bit_index];
        end
      end
    end
  end

  // WRITE ASSEMBLY
  logic [63:0] engine_word;
  logic [63:0] flip_mask;

  // Word bit 8x + y is bundle x bit y in row mode and bundle y bit x in column mode
  always_comb begin
    for (int x = 0; x < 8; x++) begin
      for (int y = 0; y < 8; y++) begin
        engine_word[8 * x + y] = command_column ? write_bundles[y][x] : write_bundles[x][y];
      end
    end
  end

  always_comb begin
    flip_mask = '0;
    flip_mask[flip_bit] = 1'b1;
  end

  // The write of a flip can come two edges after its read, so the flipped
  // word is taken straight from the macro output at the edge after the read.
  // An ingress write due next takes that edge instead, and the word is then
  // rebuilt from the capture register, which no read can have touched.
  always_ff @(posedge clk) begin
    if (ingress_write) begin
      macro_data <= ingress_data;
    end else if (command_write) begin
      macro_data <= engine_word;
    end else if (flip_pending) begin
      macro_data <= read_data ^ flip_mask;
    end else if (flip_write && !flip_word_held) begin
      macro_data <= capture ^ flip_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flip_word_held <= 1'b0;
    end else if (ingress_write || command_write) begin
      flip_word_held <= 1'b0;
    end else if (flip_pending) begin
      flip_word_held <= 1'b1;
    end
  end

endmodule
