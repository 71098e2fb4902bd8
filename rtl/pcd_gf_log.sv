// Logarithm table over GF(2^8) to base alpha, with the log of zero read as 255.
module pcd_gf_log (
  input  logic [7:0] value,
  output logic [7:0] logarithm
);

  // Zero maps to 255 so that a missing locator points at the parity position
  function automatic logic [2047:0] build_table();
    logic [2047:0] entries;
    logic [7:0]    element;
    entries[7:0] = 8'd255;
    element = 8'h01;
    for (int exponent = 0; exponent < 255; exponent++) begin
      entries[8 * element +: 8] = 8'(exponent);
      element = {element[6:0], 1'b0} ^ (element[7] ? 8'h1D : 8'h00);
    end
    return entries;
  endfunction

  localparam logic [2047:0] TABLE = build_table();   // entry v in bits 8v+7:8v

  logic [7:0] node [511];   // binary tree, entry v at leaf 255 + v

  // Written as an explicit mux tree, so that synthesis keeps the table as logic in its
  // own stage rather than turning it into a ROM and moving the pipeline register across it
  for (genvar v = 0; v < 256; v++) begin : g_leaf
    assign node[255 + v] = TABLE[8 * v +: 8];
  end

  for (genvar depth = 0; depth < 8; depth++) begin : g_depth
    for (genvar n = (1 << depth) - 1; n < (2 << depth) - 1; n++) begin : g_node
      assign node[n] = value[7 - depth] ? node[2 * n + 2] : node[2 * n + 1];
    end
  end

  assign logarithm = node[0];

endmodule
