// Stall breaker: failed rows and columns of the last pass in each direction, and their crossing-bit flips.
module pcd_stall_breaker (
  input  logic       clk,                // sequencer region clock
  input  logic       reset,
  input  logic       frame_clear,
  input  logic       pass_clear,
  input  logic       column,             // direction of the pass
  input  logic       fail_valid,
  input  logic [4:0] fail_set,
  input  logic [7:0] fail_bits,          // bit e for codeword 8t + e
  input  logic       flip_start,
  input  logic       flip_advance,
  output logic [2:0] failed_rows,        // 0 to 4, 5 for more than four
  output logic [2:0] failed_columns,
  output logic [2:0] flip_bank,
  output logic [6:0] flip_address,       // tile address without the slot
  output logic [5:0] flip_bit,
  output logic       flip_last
);

  // The rules need a failed bitmap only while it holds at most four
  // codewords, so each bitmap is kept as a count and the first four indices.
  logic [1:0][2:0]      count;           // [direction]
  logic [1:0][3:0][7:0] index;           // [direction][entry]

  // FAILED CODEWORDS
  logic [2:0]      current;
  logic [3:0]      fail_total;
  logic [3:0]      sum;
  logic [3:0][7:0] appended;
  logic [3:0]      append;

  assign current = count[column];

  always_comb begin
    fail_total = '0;
    for (int engine = 0; engine < 8; engine++) begin
      fail_total = fail_total + 4'(fail_bits[engine]);
    end
  end

  assign sum = 4'(current) + fail_total;

  // Entry q takes the (q - count)-th failed engine of the set
  logic [3:0] seen;

  always_comb begin
    seen = '0;
    for (int entry = 0; entry < 4; entry++) begin
      append[entry] = 1'b0;
      appended[entry] = '0;
      seen = '0;
      for (int engine = 0; engine < 8; engine++) begin
        if (fail_bits[engine]) begin
          if (4'(current) + seen == 4'(entry)) begin
            append[entry] = 1'b1;
            appended[entry] = {fail_set, 3'(engine)};
          end
          seen = seen + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || frame_clear) begin
      count <= '0;
    end else if (pass_clear) begin
      count[column] <= '0;
    end else if (fail_valid) begin
      count[column] <= (sum > 4'd5) ? 3'd5 : sum[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (fail_valid) begin
      for (int entry = 0; entry < 4; entry++) begin
        if (append[entry]) begin
          index[column][entry] <= appended[entry];
        end
      end
    end
  end

  assign failed_rows = count[0];
  assign failed_columns = count[1];

  // CROSSING BITS
  logic [1:0] row_pointer;
  logic [1:0] column_pointer;
  logic       last_column;
  logic [7:0] row;
  logic [7:0] column_index;

  assign last_column = 3'(column_pointer) == failed_columns - 3'd1;
  assign flip_last = last_column && 3'(row_pointer) == failed_rows - 3'd1;

  always_ff @(posedge clk) begin
    if (flip_start) begin
      row_pointer <= '0;
      column_pointer <= '0;
    end else if (flip_advance) begin
      if (last_column) begin
        row_pointer <= row_pointer + 2'd1;
        column_pointer <= '0;
      end else begin
        column_pointer <= column_pointer + 2'd1;
      end
    end
  end

  // Bit (R, C) is in tile (R/8, C/8), bank (R/8 + C/8) mod 8, address {R/8, C/64}
  assign row = index[0][row_pointer];
  assign column_index = index[1][column_pointer];
  assign flip_bank = row[5:3] + column_index[5:3];
  assign flip_address = {row[7:3], column_index[7:6]};
  assign flip_bit = {row[2:0], column_index[2:0]};

endmodule
