// Multiplier over GF(2^8) with the field polynomial 0x11D, with an optional GF(2)-linear map on the product.
module pcd_gf_multiply #(
  parameter logic [63:0] OUTPUT_MAP = 64'h8040_2010_0804_0201   // row k in bits 8k+7:8k
) (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  // Output bit k over the partial products a[i] b[j]: row k of the map applied to x^(i+j)
  // reduced, so that the map costs no extra XOR levels
  function automatic logic [511:0] build_masks();
    logic [119:0] reduced;
    logic [511:0] masks;
    logic [7:0]   element;
    element = 8'h01;
    for (int n = 0; n < 15; n++) begin
      reduced[8 * n +: 8] = element;
      element = {element[6:0], 1'b0} ^ (element[7] ? 8'h1D : 8'h00);
    end
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          masks[64 * k + 8 * i + j] = ^(reduced[8 * (i + j) +: 8] & OUTPUT_MAP[8 * k +: 8]);
        end
      end
    end
    return masks;
  endfunction

  localparam logic [511:0] MASKS = build_masks();

  logic [63:0] partial;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        partial[8 * i + j] = a[i] & b[j];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      product[k] = ^(partial & MASKS[64 * k +: 64]);
    end
  end

endmodule
