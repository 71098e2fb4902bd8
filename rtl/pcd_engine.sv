// Bounded-distance decoder for extended BCH(256,239) codewords, with hold buffers for the codewords in flight.
module pcd_engine #(
  parameter int WAYS = 1,   // codewords per tag, 2 for the paired read port
  parameter int TAGS = 4
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               seg_valid,
  input  logic [1:0]         seg_tag,
  input  logic               seg_half,         // codeword of the tag, paired engines only
  input  logic [1:0]         seg_index,
  input  logic [63:0]        seg_data,
  output logic               result_valid,
  output logic [1:0]         result_tag,
  output logic [3:0]         result_changed,
  output logic               result_fail,
  output logic               result_clean,
  output logic [1:0]         result_flips,
  input  logic               out_request,
  input  logic [1:0]         out_tag,
  input  logic [1:0]         out_index,
  output logic [WAYS*64-1:0] out_data          // {codeword 1, codeword 0} segments when paired
);

  localparam int LATENCY = 3;   // edge taking segment 3 to result_valid

  // Rows of a linear solution y of y^2 + y = c, correct whenever Tr(c) = 0
  localparam logic [63:0] ROOT_MATRIX = 64'h1797_5E81_1E59_1500;   // row b in bits 8b+7:8b

  // Tr(c) is bit 5 of c for the field polynomial 0x11D
  localparam int TRACE_BIT = 5;

  // Hold buffer of a codeword: the tag, and the half when paired
  localparam int BUFFERS = TAGS * WAYS;
  localparam int BUFFER_BITS = (WAYS == 2) ? 3 : 2;

  logic [BUFFER_BITS-1:0] seg_buffer;

  if (WAYS == 2) begin : g_paired_buffer
    assign seg_buffer = {seg_tag, seg_half};
  end else begin : g_single_buffer
    assign seg_buffer = seg_tag;
  end

  // STAGE VALIDS
  logic [LATENCY:0] stage_valid;   // accumulator, solver stages 1 and 2, result
  logic             accum_valid;
  logic             solve_valid;
  logic             locate_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LATENCY-1:0], seg_valid && seg_index == 2'd3};
    end
  end

  assign accum_valid = stage_valid[0];
  assign solve_valid = stage_valid[1];
  assign locate_valid = stage_valid[2];
  assign result_valid = stage_valid[LATENCY];

  // HOLD BUFFERS
  logic [BUFFERS*256-1:0] hold;   // buffer b, segment k in bits 256b+64k+63:256b+64k

  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_hold_tag
    for (genvar segment = 0; segment < 4; segment++) begin : g_hold_segment
      always_ff @(posedge clk) begin
        if (seg_valid && seg_buffer == buffer && seg_index == segment) begin
          hold[256 * buffer + 64 * segment +: 64] <= seg_data;
        end
      end
    end
  end

  // SYNDROME ACCUMULATION
  logic [63:0] syndrome_data;
  logic [7:0]  segment_s1;
  logic [7:0]  segment_s3;
  logic        segment_parity;
  logic        first_segment;
  logic [7:0]  accum_s1;
  logic [7:0]  accum_s3;
  logic        accum_parity;
  logic [BUFFER_BITS-1:0] accum_tag;

  // Position 255 is the overall parity bit and enters p only
  assign syndrome_data = {seg_data[63] & (seg_index != 2'd3), seg_data[62:0]};

  pcd_gf_segment_sum #(
    .POWER (1)
  ) u_segment_s1 (
    .data  (syndrome_data),
    .index (seg_index),
    .sum   (segment_s1)
  );

  pcd_gf_segment_sum #(
    .POWER (3)
  ) u_segment_s3 (
    .data  (syndrome_data),
    .index (seg_index),
    .sum   (segment_s3)
  );

  assign segment_parity = ^seg_data;
  assign first_segment = (seg_index == 2'd0);

  always_ff @(posedge clk) begin
    if (seg_valid) begin
      accum_s1 <= segment_s1 ^ (first_segment ? 8'h00 : accum_s1);
      accum_s3 <= segment_s3 ^ (first_segment ? 8'h00 : accum_s3);
      accum_parity <= segment_parity ^ (!first_segment && accum_parity);
      accum_tag <= seg_buffer;
    end
  end

  // SOLVER STAGE 1: INVERSE CUBE
  logic [7:0] inverse_cube;
  logic [7:0] solve_s1;
  logic [7:0] solve_s3;
  logic [7:0] solve_inverse_cube;
  logic       solve_parity;
  logic [BUFFER_BITS-1:0] solve_tag;

  pcd_gf_inverse_cube u_inverse_cube (
    .value        (accum_s1),
    .inverse_cube (inverse_cube)
  );

  always_ff @(posedge clk) begin
    if (accum_valid) begin
      solve_s1 <= accum_s1;
      solve_s3 <= accum_s3;
      solve_inverse_cube <= inverse_cube;
      solve_parity <= accum_parity;
      solve_tag <= accum_tag;
    end
  end

  // SOLVER STAGE 2: ROOTS AND ERROR LOCATORS
  logic [7:0] ratio;
  logic [7:0] quadratic;
  logic [7:0] root_of_ratio;
  logic [7:0] root;
  logic [7:0] locator_a;
  logic       s1_zero;
  logic       s3_zero;
  logic       single_error;
  logic       trace_one;
  logic       flip_a;
  logic       flip_b;
  logic       fail;
  logic [7:0] locate_a;
  logic [7:0] locate_b;
  logic       locate_flip_a;
  logic       locate_flip_b;
  logic       locate_fail;
  logic [BUFFER_BITS-1:0] locate_tag;

  pcd_gf_multiply u_ratio (
    .a       (solve_s3),
    .b       (solve_inverse_cube),
    .product (ratio)
  );

  assign quadratic = ratio ^ 8'h01;
  assign trace_one = quadratic[TRACE_BIT];

  // The matrix is applied inside the product, y = M (S3 / S1^3) + M 1
  pcd_gf_multiply #(
    .OUTPUT_MAP (ROOT_MATRIX)
  ) u_root (
    .a       (solve_s3),
    .b       (solve_inverse_cube),
    .product (root_of_ratio)
  );

  // The root with bit 0 set is taken, so that c = 0 gives y = 1 and X1 = S1
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      root[b] = root_of_ratio[b] ^ ROOT_MATRIX[8 * b];
    end
    root[0] = 1'b1;
  end

  pcd_gf_multiply u_locator (
    .a       (solve_s1),
    .b       (root),
    .product (locator_a)
  );

  // Decoding table
  assign s1_zero = (solve_s1 == 8'h00);
  assign s3_zero = (solve_s3 == 8'h00);
  assign single_error = (quadratic == 8'h00);
  assign flip_a = !s1_zero && (single_error || (!solve_parity && !trace_one));
  assign flip_b = s1_zero ? (s3_zero && solve_parity) : (!solve_parity && (single_error || !trace_one));
  assign fail = s1_zero ? !s3_zero : (!single_error && (solve_parity || trace_one));

  // X2 = X1 + S1 is zero for a single error or S1 = 0, and log 0 reads as position 255
  always_ff @(posedge clk) begin
    if (solve_valid) begin
      locate_a <= locator_a;
      locate_b <= locator_a ^ solve_s1;
      locate_flip_a <= flip_a;
      locate_flip_b <= flip_b;
      locate_fail <= fail;
      locate_tag <= solve_tag;
    end
  end

  // SOLVER STAGE 3: POSITIONS AND RESULT
  logic [7:0]      position_a;
  logic [7:0]      position_b;
  logic [3:0]      changed;
  logic [BUFFERS-1:0][7:0] stored_position_a;
  logic [BUFFERS-1:0][7:0] stored_position_b;
  logic [BUFFERS-1:0]      stored_flip_a;
  logic [BUFFERS-1:0]      stored_flip_b;

  pcd_gf_log u_log_a (
    .value     (locate_a),
    .logarithm (position_a)
  );

  pcd_gf_log u_log_b (
    .value     (locate_b),
    .logarithm (position_b)
  );

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      changed[k] = (locate_flip_a && position_a[7:6] == 2'(k)) || (locate_flip_b && position_b[7:6] == 2'(k));
    end
  end

  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_store
    always_ff @(posedge clk) begin
      if (locate_valid && locate_tag == buffer) begin
        stored_position_a[buffer] <= position_a;
        stored_position_b[buffer] <= position_b;
        stored_flip_a[buffer] <= locate_flip_a;
        stored_flip_b[buffer] <= locate_flip_b;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (locate_valid) begin
      result_tag <= locate_tag[BUFFER_BITS-1 -: 2];
      result_changed <= changed;
      result_fail <= locate_fail;
      result_clean <= !(locate_flip_a || locate_flip_b || locate_fail);
      result_flips <= {1'b0, locate_flip_a} + {1'b0, locate_flip_b};
    end
  end

  // CORRECTED SEGMENT READ
  if (WAYS == 1) begin : g_single_read
    logic [7:0]  read_position_a;
    logic [7:0]  read_position_b;
    logic [63:0] read_mask_a;
    logic [63:0] read_mask_b;

    assign read_position_a = stored_position_a[out_tag];
    assign read_position_b = stored_position_b[out_tag];

    always_comb begin
      read_mask_a = '0;
      read_mask_b = '0;
      read_mask_a[read_position_a[5:0]] = stored_flip_a[out_tag] && read_position_a[7:6] == out_index;
      read_mask_b[read_position_b[5:0]] = stored_flip_b[out_tag] && read_position_b[7:6] == out_index;
    end

    always_ff @(posedge clk) begin
      if (out_request) begin
        out_data <= hold[64 * {out_tag, out_index} +: 64] ^ read_mask_a ^ read_mask_b;
      end
    end
  end else begin : g_paired_read
    logic [WAYS-1:0][63:0] corrected;

    // Segment k of both codewords of the tag, for one write of a whole group
    for (genvar way = 0; way < WAYS; way++) begin : g_way
      logic [2:0]  buffer;
      logic [7:0]  read_position_a;
      logic [7:0]  read_position_b;
      logic [63:0] read_mask_a;
      logic [63:0] read_mask_b;

      assign buffer = {out_tag, 1'(way)};
      assign read_position_a = stored_position_a[buffer];
      assign read_position_b = stored_position_b[buffer];

      always_comb begin
        read_mask_a = '0;
        read_mask_b = '0;
        read_mask_a[read_position_a[5:0]] = stored_flip_a[buffer] && read_position_a[7:6] == out_index;
        read_mask_b[read_position_b[5:0]] = stored_flip_b[buffer] && read_position_b[7:6] == out_index;
      end

      assign corrected[way] = hold[64 * {buffer, out_index} +: 64] ^ read_mask_a ^ read_mask_b;
    end

    always_ff @(posedge clk) begin
      if (out_request) begin
        out_data <= corrected;
      end
    end
  end

endmodule
