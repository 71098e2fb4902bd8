// Syndrome contribution of one 64-bit segment, sum of data[q] alpha^(POWER (64 index + q)).
module pcd_gf_segment_sum #(
  parameter int POWER = 1
) (
  input  logic [63:0] data,
  input  logic [1:0]  index,
  output logic [7:0]  sum
);

  function automatic logic [2039:0] build_powers();
    logic [2039:0] powers;
    logic [7:0]    element;
    element = 8'h01;
    for (int exponent = 0; exponent < 255; exponent++) begin
      powers[8 * exponent +: 8] = element;
      element = {element[6:0], 1'b0} ^ (element[7] ? 8'h1D : 8'h00);
    end
    return powers;
  endfunction

  // XOR tree masks: bit b of alpha^(POWER q)
  function automatic logic [511:0] build_tree_masks();
    logic [2039:0] powers;
    logic [511:0]  masks;
    powers = build_powers();
    for (int b = 0; b < 8; b++) begin
      for (int q = 0; q < 64; q++) begin
        masks[64 * b + q] = powers[8 * ((POWER * q) % 255) + b];
      end
    end
    return masks;
  endfunction

  // Segment offset masks: bit b of alpha^(64 POWER k) x^i, which is alpha^(64 POWER k + i)
  function automatic logic [255:0] build_offset_masks();
    logic [2039:0] powers;
    logic [255:0]  masks;
    powers = build_powers();
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 8; b++) begin
        for (int i = 0; i < 8; i++) begin
          masks[64 * k + 8 * b + i] = powers[8 * ((64 * POWER * k + i) % 255) + b];
        end
      end
    end
    return masks;
  endfunction

  localparam logic [511:0] TREE_MASKS = build_tree_masks();
  localparam logic [255:0] OFFSET_MASKS = build_offset_masks();

  logic [7:0]  local_sum;
  logic [31:0] offset_sum;

  // Segment tree
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      local_sum[b] = ^(data & TREE_MASKS[64 * b +: 64]);
    end
  end

  // Offset of each segment
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 8; b++) begin
        offset_sum[8 * k + b] = ^(local_sum & OFFSET_MASKS[64 * k + 8 * b +: 8]);
      end
    end
  end

  assign sum = offset_sum[8 * index +: 8];

endmodule
